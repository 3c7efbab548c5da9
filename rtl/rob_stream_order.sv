// Stream order lists

module rob_stream_order (
  input  logic            clk,
  input  logic            reset,
  input  logic            checks,

  // Tag acceptance
  input  logic            accept_valid,
  input  logic [6:0]      accept_tag,
  input  logic [2:0]      accept_stream,

  // Head pop, from the completion
  input  logic            pop_valid,
  input  logic [2:0]      pop_stream,

  // Stream heads, to the completion
  output logic [7:0]      head_valid,
  output logic [7:0][6:0] head_tag
);

  logic [127:0][6:0] link;
  logic [7:0][6:0]   tail;
  logic [7:0]        filled;

  // Second tag of each list, so that a pop moves it up without a link lookup
  logic [7:0][6:0]   next_tag;
  logic [7:0]        next_valid;

  // Heads loaded at the last edge, valid from the next
  logic [7:0]        refill;
  logic [7:0]        refill_head;
  logic [7:0]        arrived;

  // Successor lookup of a head that moved up, in four quarters of the links
  logic [3:0][6:0]   refill_key;
  logic [3:0][15:0]  refill_low;
  logic [3:0][1:0]   refill_high;
  logic [3:0][6:0]   refill_part;
  logic [6:0]        refill_next;
  logic              refill_single;
  logic [7:0]        next_last;

  logic              append_valid;
  logic [6:0]        append_tag;
  logic [2:0]        append_stream;
  logic [7:0]        append;
  logic [6:0]        link_target;
  logic [15:0]       target_low;
  logic [7:0]        target_high;
  logic [7:0]        pop;
  logic [7:0]        direct;
  logic [7:0]        move;
  logic [7:0][6:0]   head_reg;

  // Register each accepted tag before it joins its list
  // The acceptance registers of the request side load many gates there, so the lists take the tag one
  // cycle later from registers of their own, with the stream also decoded for the list control.
  always_ff @(posedge clk) begin
    if (reset) begin
      append_valid <= 1'b0;
      append       <= '0;
    end else begin
      append_valid <= accept_valid;
      for (int s = 0; s < 8; s++) begin
        append[s] <= accept_valid & (accept_stream == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    append_tag    <= accept_tag;
    append_stream <= accept_stream;
    target_low    <= 16'(1) << link_target[3:0];
    target_high   <= 8'(1) << link_target[6:4];
  end

  // Find the tail that the registered tag is linked behind, decoded in two groups
  // An append to the same stream in the cycle before has not reached the tail register yet, so its tag
  // is taken directly.
  assign link_target = (append_valid && append_stream == accept_stream) ? append_tag : tail[accept_stream];

  // Decode the pops
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pop[s] = pop_valid & (pop_stream == 3'(s));
    end
  end

  // Look up the successor of the head that moved up at the last edge
  // Each quarter of the links decodes a register copy of the moved tag of its own, so that every
  // select line drives a few gates.
  always_comb begin
    refill_next   = '0;
    refill_single = 1'b0;
    for (int s = 0; s < 8; s++) begin
      refill_single = refill_single | (refill[s] & next_last[s]);
    end
    for (int q = 0; q < 4; q++) begin
      refill_low[q]  = 16'(1) << refill_key[q][3:0];
      refill_high[q] = {refill_key[q][6:4] == 3'(2 * q + 1), refill_key[q][6:4] == 3'(2 * q)};
      refill_part[q] = '0;
      for (int g = 0; g < 2; g++) begin
        for (int l = 0; l < 16; l++) begin
          refill_part[q] = refill_part[q] | ({7{refill_high[q][g] & refill_low[q][l]}} & link[32 * q + 16 * g + l]);
        end
      end
      refill_next = refill_next | refill_part[q];
    end
  end

  // Find what an append does: load an empty head, set the second tag or extend the links
  // A list with one tag takes the new tag as its second directly, also in the cycle in which its
  // head's successor is looked up, because the link written in that cycle is not yet readable, and
  // also when its head is popped in the same cycle, which then moves the new tag up.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      direct[s] = append[s] & filled[s] & (refill[s] ? refill_single : ~next_valid[s]);
      move[s]   = pop[s] & (next_valid[s] | direct[s]);
    end
  end

  // Link every new tag behind its list's tail
  // A list with one tag gets a link too, which nothing reads, and the write stays independent of
  // the pop.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 128; t++) begin
      if (append_valid && filled[append_stream] && target_high[t / 16] && target_low[t % 16]) begin
        link[t] <= append_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (append[s]) begin
        tail[s] <= append_tag;
      end
    end
  end

  // Show the second tag as the head from a pop until its successor is looked up
  // The head register takes it at the end of that cycle and follows the accepted tag while the list is
  // empty, so no register enable waits for the pop.
  // A copy of the refill flags drives the head multiplexers, apart from the list control.
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_head <= '0;
    end else begin
      refill_head <= move;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (refill_head[s]) begin
        head_reg[s] <= next_tag[s];
      end else if (!filled[s]) begin
        head_reg[s] <= append_tag;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      head_tag[s] = refill_head[s] ? next_tag[s] : head_reg[s];
    end
  end

  // Raise a head's valid one cycle after the head is loaded
  // The completion decodes the heads into registers, so every head must be stable for a cycle before
  // it is valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      filled     <= '0;
      refill     <= '0;
      arrived    <= '0;
      next_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (pop[s]) begin
          head_valid[s] <= 1'b0;
        end else if (refill[s] || arrived[s]) begin
          head_valid[s] <= 1'b1;
        end
        filled[s]  <= append[s] | (filled[s] & ~(pop[s] & ~next_valid[s]));
        refill[s]  <= move[s];
        arrived[s] <= append[s] & ~filled[s];
        if (direct[s]) begin
          next_valid[s] <= 1'b1;
        end else if (refill[s]) begin
          next_valid[s] <= ~refill_single;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (direct[s]) begin
        next_tag[s] <= append_tag;
      end else if (refill[s]) begin
        next_tag[s] <= refill_next;
      end
    end
  end

  // Note whether a list's second tag is its tail
  // In the cycle after a pop the moved tag is still the second tag, and a tag appended at the pop
  // has already replaced the tail.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_last[s] = (next_tag[s] == tail[s]);
    end
  end

  // Register the moved tag for its successor lookup, one copy for each quarter of the links
  always_ff @(posedge clk) begin
    refill_key <= {4{next_tag[pop_stream]}};
  end

  // Check the pops and the lookups
  always_ff @(posedge clk) begin
    if (checks && !reset) begin
      if (pop_valid) begin
        assert (head_valid[pop_stream]);
      end
      assert ($onehot0(refill));
      for (int s = 0; s < 8; s++) begin
        assert (!(head_valid[s] && !filled[s]));
      end
    end
  end

endmodule
