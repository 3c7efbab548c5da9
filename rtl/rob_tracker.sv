// Writeback tracker

module rob_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic [3:0]   chan_flush,

  // Cache writebacks
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [39:0]  wb_line,
  input  logic [127:0] wb_data,
  input  logic         wb_last,

  // Search and release
  input  logic [39:0]  search_line,
  output logic [15:0]  search_match,
  input  logic [15:0]  release_mask,

  // Channel queues
  input  logic [3:0]   beat_room,
  input  logic [3:0]   command_room,
  output logic         beat_valid,
  output logic [1:0]   beat_channel,
  output logic [127:0] beat_data,
  output logic [3:0]   write_command,
  output logic [39:0]  write_line,
  output logic [3:0]   write_entry,

  // WB_DROPPED register
  output logic [7:0]   dropped_gray
);

  localparam int PathDepth = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   channel;
    logic [3:0]   entry;
    logic         last;
  } beat_t;

  // Tracker entries
  logic [15:0]       entry_valid;
  logic [15:0][39:0] entry_line;
  logic [15:0][1:0]  entry_channel;
  logic              any_free;
  logic [3:0]        lowest_free;
  logic [15:0]       flushed;

  // Port register and the writeback in progress
  logic              port_valid;
  logic [39:0]       port_line;
  logic [127:0]      port_data;
  logic              port_last;
  logic              ready_q;
  logic [1:0]        beat_index;
  logic [1:0]        next_index;
  logic              first;
  logic [1:0]        port_channel;
  logic              drop;
  logic              allocate;
  logic [1:0]        current_channel;
  logic [3:0]        current_entry;
  logic              current_drop;

  // Writeback path buffer
  beat_t [PathDepth-1:0] path_q;
  beat_t             path_in;
  logic [PathDepth-1:0] path_drop;
  logic [1:0]        path_head;
  logic [1:0]        path_tail;
  logic [2:0]        path_count;
  logic [2:0]        path_count_next;
  logic              path_push;
  beat_t             head;
  logic              head_drop;
  logic              head_send;
  logic              path_pop;

  // Dropped writeback count
  logic [4:0]        dropped_new;
  logic [4:0]        dropped_new_q;
  logic [5:0]        dropped_pending;
  logic [7:0]        dropped_count;

  // Hash the line
  always_comb begin
    port_channel = '0;
    for (int i = 0; i < 20; i++) begin
      port_channel = port_channel ^ port_line[2 * i +: 2];
    end
  end

  // Search every valid entry
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      search_match[e] = entry_valid[e] && entry_line[e] == search_line;
      flushed[e]      = entry_valid[e] && chan_flush[entry_channel[e]];
    end
  end

  always_comb begin
    any_free    = !(&entry_valid);
    lowest_free = '0;
    for (int e = 15; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        lowest_free = 4'(e);
      end
    end
  end

  // Register the port
  assign wb_ready = ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wb_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_line <= wb_line;
    port_data <= wb_data;
    port_last <= wb_last;
  end

  // Allocate or drop at the first beat
  assign first     = beat_index == 2'd0;
  assign drop      = first ? chan_flush[port_channel] : (current_drop || chan_flush[current_channel]);
  assign allocate  = port_valid && first && !drop;
  assign path_push = port_valid && !drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index   <= '0;
      current_drop <= 1'b0;
    end else if (port_valid) begin
      beat_index   <= beat_index + 2'd1;
      current_drop <= drop;
    end else if (chan_flush[current_channel]) begin
      current_drop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && first) begin
      current_channel <= port_channel;
      current_entry   <= lowest_free;
    end
  end

  // Release entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid & ~release_mask & ~flushed;
      if (allocate) begin
        entry_valid[lowest_free] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_clk;
    logic [39:0] line_q;
    logic [1:0]  channel_q;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && lowest_free == 4'(e)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q    <= port_line;
      channel_q <= port_channel;
    end

    assign entry_line[e]    = line_q;
    assign entry_channel[e] = channel_q;
  end

  // Compute the port ready
  // A first beat takes its entry one cycle after its transfer and never waits, so
  // that a read accepted in the same cycle finds it. Ready therefore asks for a
  // free entry whenever one of the next two beats can be a first beat.
  assign next_index      = beat_index + 2'(port_valid);
  assign path_count_next = path_count + 3'(path_push) - 3'(path_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (next_index == 2'd1 || next_index == 2'd2 || any_free)
              && 4'(path_count_next) + 4'(ready_q) + 4'd1 <= 4'(PathDepth);
    end
  end

  // Move beats to the queues
  assign head      = path_q[path_head];
  assign head_drop = path_drop[path_head] || chan_flush[head.channel];
  assign head_send = path_count != 3'd0 && !head_drop && beat_room[head.channel]
                  && (!head.last || command_room[head.channel]);
  assign path_pop  = path_count != 3'd0 && (head_drop || head_send);

  assign beat_valid   = head_send;
  assign beat_channel = head.channel;
  assign beat_data    = head.data;
  assign write_line   = entry_line[head.entry];
  assign write_entry  = head.entry;

  always_comb begin
    write_command = '0;
    write_command[head.channel] = head_send && head.last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      path_head  <= '0;
      path_tail  <= '0;
      path_count <= '0;
    end else begin
      path_head  <= path_head + 2'(path_pop);
      path_tail  <= path_tail + 2'(path_push);
      path_count <= path_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PathDepth; i++) begin
      if (path_push && path_tail == 2'(i)) begin
        path_drop[i] <= 1'b0;
      end else if (chan_flush[path_q[i].channel]) begin
        path_drop[i] <= 1'b1;
      end
    end
  end

  assign path_in = '{
    data:    port_data,
    channel: first ? port_channel : current_channel,
    entry:   first ? lowest_free : current_entry,
    last:    beat_index == 2'd3
  };

  for (genvar i = 0; i < PathDepth; i++) begin : g_path
    logic  entry_clk;
    beat_t entry_q;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (path_push && path_tail == 2'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= path_in;
    end

    assign path_q[i] = entry_q;
  end

  // Count dropped writebacks
  // The count moves one step per cycle at most, so the Gray code that clk_ring
  // samples changes in one bit at a time.
  always_comb begin
    dropped_new = 5'(port_valid && first && drop);
    for (int e = 0; e < 16; e++) begin
      dropped_new = dropped_new + 5'(flushed[e] && !release_mask[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_new_q   <= '0;
      dropped_pending <= '0;
      dropped_count   <= '0;
      dropped_gray    <= '0;
    end else begin
      dropped_new_q   <= dropped_new;
      dropped_pending <= dropped_pending + 6'(dropped_new_q) - 6'(dropped_pending != '0);
      dropped_count   <= dropped_count + 8'(dropped_pending != '0);
      dropped_gray    <= dropped_count ^ (dropped_count >> 1);
    end
  end

  // Check entries and framing
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (allocate) begin
        assert (!entry_valid[lowest_free]);
      end
      if (port_valid) begin
        assert (port_last == (beat_index == 2'd3));
      end
      assert (!(path_push && !path_pop && path_count == 3'(PathDepth)));
      assert (6'(dropped_new_q) + dropped_pending < 6'd63);
    end
  end

endmodule
