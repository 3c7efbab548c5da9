// Tag state and search pipeline

module rob_tag_state (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        chan_flush,

  // Acceptance record
  input  logic              accept_valid,
  input  logic [6:0]        accept_tag,
  input  logic [1:0]        accept_channel,
  input  logic              accept_reserved,
  input  logic              accept_atomic,

  // Return side
  input  logic [3:0]        line_done_valid,
  input  logic [3:0][6:0]   line_done_tag,
  input  logic              free_valid,
  input  logic [6:0]        free_tag,
  input  logic [3:0]        ret_path_empty,

  // Partition boundary registers
  input  logic [3:0]        wack_valid,
  input  logic [3:0][3:0]   wack_entry,
  input  logic [3:0]        ret_idle,

  // Per-tag flags
  output logic [127:0]      tag_complete,
  output logic [127:0]      tag_error,
  output logic [127:0]      tag_single,
  output logic [127:0]      tag_free,
  output logic [127:0]      tag_redispatch,
  output logic [15:0]       release_mask,

  // New requests
  input  logic              new_valid,
  input  logic [6:0]        new_tag,
  input  logic [39:0]       new_line,
  input  logic [1:0]        new_channel,
  input  logic              new_atomic,
  output logic              new_take,

  // Re-dispatched reads
  input  logic              again_valid,
  input  logic [6:0]        again_tag,
  input  logic [39:0]       again_line,
  input  logic [1:0]        again_channel,
  output logic              again_take,
  input  logic              pick_valid,
  input  logic [6:0]        pick_tag,

  // Tracker search
  output logic [39:0]       search_line,
  input  logic [15:0]       search_match,
  output logic              search_atomic,

  // Command queues
  input  logic [3:0]        command_room,
  input  logic [3:0]        write_command,
  input  logic [3:0]        operand_busy,
  output logic              command_valid,
  output logic [1:0]        command_channel,
  output logic              command_atomic,
  output logic [39:0]       command_line,
  output logic [6:0]        command_tag
);

  typedef struct packed {
    logic [6:0]  tag;
    logic [39:0] line;
    logic [1:0]  channel;
    logic        atomic;
  } request_t;

  // Per-tag state
  logic [127:0]      allocated;
  logic [127:0][1:0] channel;
  logic [127:0]      single;
  logic [127:0]      complete;
  logic [127:0]      error;
  logic [127:0]      parked;
  logic [127:0][3:0] wait_entry;
  logic [127:0]      redispatch;
  logic [127:0]      held;

  logic [15:0]       release_q;
  logic [15:0]       release_next;
  logic [3:0]        held_release;

  // Search pipeline
  request_t          s1_q;
  logic              s1_valid;
  logic              s1_out;
  logic              s1_load;
  request_t          s1_source;
  request_t          s2_q;
  logic              s2_valid;
  logic [15:0]       s2_flags;
  logic              s2_out;
  logic [15:0]       flags_now;
  logic              flagged;
  logic              park;
  logic [3:0]        park_entry;
  logic              push;
  logic              s2_free;

  logic [127:0]      accept_hit;
  logic [127:0]      free_hit;
  logic [127:0]      done_hit;
  logic [127:0]      park_hit;
  logic [127:0]      pick_hit;

  // Decode tags
  function automatic logic [127:0] decode(input logic [6:0] tag, input logic enable);
    logic [7:0]   high;
    logic [15:0]  low;
    logic [127:0] hit;
    high = 8'(enable) << tag[6:4];
    low  = 16'd1 << tag[3:0];
    for (int t = 0; t < 128; t++) begin
      hit[t] = high[t / 16] & low[t % 16];
    end
    return hit;
  endfunction

  always_comb begin
    accept_hit = decode(accept_tag, accept_valid);
    free_hit   = decode(free_tag, free_valid);
    park_hit   = decode(s2_q.tag, park);
    pick_hit   = decode(pick_tag, pick_valid);
    done_hit   = '0;
    for (int k = 0; k < 4; k++) begin
      done_hit = done_hit | decode(line_done_tag[k], line_done_valid[k]);
    end
  end

  assign tag_complete   = complete;
  assign tag_error      = error;
  assign tag_single     = single;
  assign tag_free       = ~allocated & ~held;
  assign tag_redispatch = redispatch;
  assign release_mask   = release_q;

  // Form the release mask
  // Acknowledges of a flushing channel are dropped, because the flush releases
  // that channel's entries itself and an entry may be reused right after.
  always_comb begin
    release_next = '0;
    for (int k = 0; k < 4; k++) begin
      if (wack_valid[k] && !chan_flush[k]) begin
        release_next[wack_entry[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= '0;
    end else begin
      release_q <= release_next;
    end
  end

  // Release held tags
  assign held_release = ~chan_flush & ret_idle & ret_path_empty;

  // Load stage S1
  assign s1_out     = s1_valid && !chan_flush[s1_q.channel];
  assign s1_load    = !s1_out || s2_free;
  assign again_take = again_valid && s1_load;
  assign new_take   = new_valid && !again_valid && s1_load;

  always_comb begin
    if (again_valid) begin
      s1_source = '{tag: again_tag, line: again_line, channel: again_channel, atomic: 1'b0};
    end else begin
      s1_source = '{tag: new_tag, line: new_line, channel: new_channel, atomic: new_atomic};
    end
  end

  assign search_line   = s1_q.line;
  assign search_atomic = (s1_valid && s1_q.atomic) || (s2_valid && s2_q.atomic);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= again_valid || new_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_q <= s1_source;
    end
  end

  // Decide in stage S2
  assign s2_out    = s2_valid && !chan_flush[s2_q.channel];
  assign flags_now = s2_flags & ~release_q;
  assign flagged   = |flags_now;
  assign park      = s2_out && !s2_q.atomic && flagged;
  assign push      = s2_out && !flagged && command_room[s2_q.channel] && !write_command[s2_q.channel]
                  && !(s2_q.atomic && operand_busy[s2_q.channel]);
  assign s2_free   = !s2_out || park || push;

  always_comb begin
    park_entry = '0;
    for (int e = 15; e >= 0; e--) begin
      if (flags_now[e]) begin
        park_entry = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s1_out;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_free) begin
      s2_q     <= s1_q;
      s2_flags <= search_match & ~release_q;
    end else begin
      s2_flags <= flags_now;
    end
  end

  assign command_valid   = push;
  assign command_channel = s2_q.channel;
  assign command_atomic  = s2_q.atomic;
  assign command_line    = s2_q.line;
  assign command_tag     = s2_q.tag;

  // Update every tag
  always_ff @(posedge clk) begin
    if (reset) begin
      allocated  <= '0;
      complete   <= '0;
      error      <= '0;
      single     <= '0;
      parked     <= '0;
      redispatch <= '0;
      held       <= '0;
    end else begin
      for (int t = 0; t < 128; t++) begin
        if (accept_hit[t]) begin
          allocated[t]  <= 1'b1;
          complete[t]   <= accept_reserved || chan_flush[accept_channel];
          error[t]      <= accept_reserved || chan_flush[accept_channel];
          single[t]     <= accept_reserved || accept_atomic || chan_flush[accept_channel];
          parked[t]     <= 1'b0;
          redispatch[t] <= 1'b0;
          held[t]       <= !accept_reserved && chan_flush[accept_channel];
        end else begin
          if (free_hit[t]) begin
            allocated[t] <= 1'b0;
          end
          if (done_hit[t]) begin
            complete[t] <= 1'b1;
          end
          if (park_hit[t]) begin
            parked[t] <= 1'b1;
          end
          if (parked[t] && release_q[wait_entry[t]]) begin
            parked[t]     <= 1'b0;
            redispatch[t] <= 1'b1;
          end
          if (pick_hit[t]) begin
            redispatch[t] <= 1'b0;
          end
          if (allocated[t] && !complete[t] && chan_flush[channel[t]]) begin
            complete[t]   <= 1'b1;
            error[t]      <= 1'b1;
            single[t]     <= 1'b1;
            parked[t]     <= 1'b0;
            redispatch[t] <= 1'b0;
            held[t]       <= 1'b1;
          end
          if (held_release[channel[t]]) begin
            held[t] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 128; t++) begin
      if (accept_hit[t]) begin
        channel[t] <= accept_channel;
      end
      if (park_hit[t]) begin
        wait_entry[t] <= park_entry;
      end
    end
  end

  // Check the tag updates
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (accept_valid) begin
        assert (tag_free[accept_tag]);
      end
      if (park) begin
        assert (allocated[s2_q.tag] && !complete[s2_q.tag] && !parked[s2_q.tag]);
      end
      if (free_valid) begin
        assert (allocated[free_tag] && complete[free_tag]);
      end
      assert (!(again_take && !again_valid));
    end
  end

endmodule
