// Stream order lists

module rob_stream_order (
  input  logic            clk,
  input  logic            reset,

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
  logic [7:0][7:0]   count;
  logic [7:0][7:0]   remaining;

  logic              advance_valid;
  logic [2:0]        advance_stream;
  logic [6:0]        advance_tag;
  logic [6:0]        advance_next;

  logic [7:0]        append;
  logic [7:0]        pop;
  logic [7:0]        advance;

  // Decode the per-stream events
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      append[s]  = accept_valid & (accept_stream == 3'(s));
      pop[s]     = pop_valid & (pop_stream == 3'(s));
      advance[s] = advance_valid & (advance_stream == 3'(s));
    end
  end

  assign advance_next = link[advance_tag];

  // Count the tags of each stream, taking a pop off in the cycle after it
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      remaining[s] = count[s] - 8'(advance[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        count[s] <= remaining[s] + 8'(append[s]);
      end
    end
  end

  // Link the new tag behind the tail
  always_ff @(posedge clk) begin
    for (int t = 0; t < 128; t++) begin
      if (accept_valid && remaining[accept_stream] != 8'd0 && tail[accept_stream] == 7'(t)) begin
        link[t] <= accept_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (append[s]) begin
        tail[s] <= accept_tag;
      end
    end
  end

  // Follow the link one cycle after a pop
  always_ff @(posedge clk) begin
    if (reset) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    advance_stream <= pop_stream;
    advance_tag    <= head_tag[pop_stream];
  end

  // Load each head from an append to an empty list or from the link
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (pop[s]) begin
          head_valid[s] <= 1'b0;
        end else if (append[s] && remaining[s] == 8'd0) begin
          head_valid[s] <= 1'b1;
        end else if (advance[s] && remaining[s] != 8'd0) begin
          head_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (append[s] && remaining[s] == 8'd0) begin
        head_tag[s] <= accept_tag;
      end else if (advance[s] && remaining[s] != 8'd0) begin
        head_tag[s] <= advance_next;
      end
    end
  end

  // Check the pops and the list sizes
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (pop_valid) begin
        assert (head_valid[pop_stream]);
      end
      for (int s = 0; s < 8; s++) begin
        assert (count[s] <= 8'd128);
      end
    end
  end

endmodule
