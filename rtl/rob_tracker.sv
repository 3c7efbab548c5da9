// Writeback tracker

module rob_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         checks,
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
  input  logic         search_all,
  output logic [15:0]  search_match,
  input  logic [15:0]  ack_mask,
  output logic [15:0]  entry_held,
  output logic [15:0]  entry_due,
  input  logic [15:0]  release_mask,

  // Channel queues
  input  logic [3:0]   beat_room,
  input  logic [3:0]   command_room,
  output logic         beat_valid,
  output logic [1:0]   beat_channel,
  output logic [127:0] beat_data,
  output logic [3:0]   write_command,
  output logic [3:0]   write_claim,
  output logic [3:0]   write_route,
  output logic [39:0]  write_line,
  output logic [3:0]   write_entry,

  // WB_DROPPED register
  output logic [7:0]   dropped_gray
);

  // Size the writeback path
  // Three beats keep the port at one beat per cycle: the ready register lets two
  // more beats in after the path reports it full, while one beat leaves for the
  // queues in every cycle.
  localparam int PathDepth = 3;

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

  // Order of the entries of one line
  logic [15:0]       entry_tail;
  logic [15:0]       entry_follows;
  logic [15:0][3:0]  entry_before;
  logic [15:0]       entry_acked;
  logic [15:0]       line_tail;
  logic [15:0]       line_tail_q;
  logic [15:0]       found_tail;
  logic [3:0]        tail_index;
  logic [15:0]       taken;
  logic [15:0]       taken_q;

  // Port register and the writeback in progress
  logic              port_valid;
  logic [39:0]       port_line;
  logic [127:0]      port_data;
  logic              port_last;
  logic [1:0][1:0]   wb_fold;
  logic [1:0][1:0]   port_fold;
  logic              ready_q;
  logic              path_room;
  logic [1:0]        beat_index;
  logic [1:0]        next_index;
  logic              first;
  logic [1:0]        port_channel;
  logic              drop;
  logic [3:0]        drop_select;
  logic              allocate;
  logic [1:0]        current_channel;
  logic [3:0]        current_entry;
  logic              current_drop;

  // Writeback path buffer
  beat_t [PathDepth-1:0] path_q;
  beat_t             path_in;
  logic [PathDepth-1:0] path_drop;
  logic [1:0]        path_head;
  logic [3:0][PathDepth-1:0] data_head;
  logic [1:0]        path_tail;
  logic [2:0]        path_count;
  logic              path_push;
  beat_t             head;
  logic [1:0]        head_channel;
  logic [3:0]        head_lane;
  logic [3:0]        head_entry;
  logic              head_last;
  logic              head_flushed;
  logic              head_clk;
  logic [15:0]       head_select;
  logic              next_valid;
  logic              next_last;
  logic [1:0]        next_channel;
  logic [1:0]        path_second;
  logic [1:0]        second_channel;
  logic [3:0]        second_entry;
  logic              second_last;
  logic              head_drop;
  logic              head_send;
  logic              path_pop;

  // Dropped writeback count
  logic [16:0]       dropped_flags;
  logic [4:0]        dropped_new;
  logic [4:0]        dropped_new_q;
  logic [5:0]        dropped_pending;
  logic [7:0]        dropped_count;

  // Step a path pointer
  function automatic logic [1:0] advance(input logic [1:0] pointer, input logic step);
    if (!step) begin
      return pointer;
    end
    return pointer == 2'(PathDepth - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Hash the line across the port register
  // Two halves of the fold are taken from the input and registered beside the
  // line, because the allocation, drop and ready decisions behind the register
  // have no time for the whole fold.
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      wb_fold[f] = '0;
      for (int i = 0; i < 10; i++) begin
        wb_fold[f] = wb_fold[f] ^ wb_line[20 * f + 2 * i +: 2];
      end
    end
  end

  assign port_channel = port_fold[0] ^ port_fold[1];

  // Search the valid entries
  // A read is given only the youngest entry of its line, because the entries of
  // one line are released in their allocation order. An atomic is given all.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      search_match[e] = entry_valid[e] && (search_all || entry_tail[e]) && entry_line[e] == search_line;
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
    port_line    <= wb_line;
    port_fold    <= wb_fold;
    port_data    <= wb_data;
    port_last    <= wb_last;
  end

  // Allocate or drop at the first beat
  assign first       = beat_index == 2'd0;
  assign drop_select = first ? 4'd1 << port_channel : 4'd1 << current_channel;
  assign drop        = |(chan_flush & drop_select) || (!first && current_drop);
  assign allocate    = port_valid && first && !drop;
  assign path_push   = port_valid && !drop;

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

  // Chain the entries of each line
  // A new entry follows the youngest valid entry of its line. An entry that
  // follows another is held until the other is released, even when its own
  // acknowledge comes first, so that the release of the youngest entry of a line
  // means every older one is released.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      taken[e]     = allocate && lowest_free == 4'(e);
      line_tail[e] = entry_valid[e] && entry_tail[e] && entry_line[e] == port_line;
    end
  end

  // The line search is registered, so a new entry joins the chain one cycle
  // after it is taken, and reads do not find it in that cycle. Such a read was
  // accepted before the writeback's first beat, because S1 is at least three
  // cycles behind the request port.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= '0;
    end else begin
      taken_q <= taken;
    end
    line_tail_q <= line_tail;
  end

  always_comb begin
    found_tail = line_tail_q & entry_valid & ~release_mask;
    tail_index = '0;
    for (int e = 0; e < 16; e++) begin
      if (line_tail_q[e]) begin
        tail_index = tail_index | 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (taken[e]) begin
        entry_tail[e]    <= 1'b0;
        entry_follows[e] <= 1'b0;
      end else if (taken_q[e]) begin
        entry_tail[e]    <= 1'b1;
        entry_follows[e] <= |found_tail;
        entry_before[e]  <= tail_index;
      end else begin
        entry_tail[e]    <= entry_tail[e] && !(|taken_q && line_tail_q[e]);
        entry_follows[e] <= entry_follows[e] && !release_mask[entry_before[e]];
      end
    end
  end

  // Keep early acknowledges of held entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_acked <= '0;
    end else begin
      entry_acked <= entry_follows & (entry_acked | ack_mask) & ~flushed & ~taken;
    end
  end

  assign entry_held = entry_valid & entry_follows;
  assign entry_due  = entry_acked & ~entry_follows;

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

  // The room test is taken for each push and pop case from registers, and the late
  // push and pop only select among them.
  always_comb begin
    if (path_push && !path_pop) begin
      path_room = 4'(path_count) + 4'(ready_q) + 4'd2 <= 4'(PathDepth);
    end else if (path_pop && !path_push) begin
      path_room = 4'(path_count) + 4'(ready_q) <= 4'(PathDepth);
    end else begin
      path_room = 4'(path_count) + 4'(ready_q) + 4'd1 <= 4'(PathDepth);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (next_index == 2'd1 || next_index == 2'd2 || any_free) && path_room;
    end
  end

  // Move beats to the queues
  assign head      = path_q[path_head];
  assign head_drop = head_flushed;
  assign head_send = path_count != 3'd0 && !head_drop
                  && |(head_lane & beat_room & (command_room | {4{!head_last}}));
  assign path_pop  = path_count != 3'd0 && (head_drop || head_send);

  assign beat_valid   = head_send;
  assign beat_channel = head_channel;
  // Select the data with one-hot copies of the head pointer
  // Each copy drives the selection of a quarter of the beat, because one pointer
  // would drive all 128 bits.
  always_comb begin
    beat_data = '0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < PathDepth; i++) begin
        beat_data[32 * q +: 32] = beat_data[32 * q +: 32] | (path_q[i].data[32 * q +: 32] & {32{data_head[q][i]}});
      end
    end
  end
  always_comb begin
    write_line = '0;
    for (int e = 0; e < 16; e++) begin
      write_line = write_line | (entry_line[e] & {40{head_select[e]}});
    end
  end
  assign write_entry  = head_entry;

  always_comb begin
    write_command = '0;
    write_command[head_channel] = head_send && head_last;
  end

  // Claim the command queue
  // A last beat at the head claims its channel's command queue whether or not it
  // moves, so that stage S2 can yield from registers alone. The claim is formed
  // for the next head and registered, once for S2 and once as the select of the
  // command queue inputs, because each has a wide load. A last beat that is
  // dropped at the port still claims for one cycle, which only holds S2.
  always_comb begin
    if (path_count != 3'd0 && !path_pop) begin
      next_valid   = 1'b1;
      next_last    = head_last;
      next_channel = head_channel;
    end else if (path_count > 3'd1) begin
      next_valid   = 1'b1;
      next_last    = second_last;
      next_channel = second_channel;
    end else begin
      next_valid   = port_valid;
      next_last    = path_in.last;
      next_channel = path_in.channel;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_claim <= '0;
      write_route <= '0;
    end else begin
      write_claim <= '0;
      write_route <= '0;
      write_claim[next_channel] <= next_valid && next_last;
      write_route[next_channel] <= next_valid && next_last;
    end
  end

  // Keep the head's routing fields in registers
  // They copy the head entry's fields and drop flag, and are loaded from
  // the second entry or the incoming beat when the head moves, so that the queue
  // decisions start at registers and not at the wide head multiplexer. A beat of
  // a channel whose flush starts in this cycle may still move, because the
  // channel's queues clear in the same cycle.
  assign second_channel = path_q[path_second].channel;
  assign second_entry   = path_q[path_second].entry;
  assign second_last    = path_q[path_second].last;

  rob_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (path_count == 3'd0 || path_pop),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (path_count > 3'd1) begin
      head_channel <= second_channel;
      head_lane    <= 4'd1 << second_channel;
      head_entry   <= second_entry;
      head_select  <= 16'd1 << second_entry;
      head_last    <= second_last;
    end else begin
      head_channel <= path_in.channel;
      head_lane    <= 4'd1 << path_in.channel;
      head_entry   <= path_in.entry;
      head_select  <= 16'd1 << path_in.entry;
      head_last    <= path_in.last;
    end
  end

  always_ff @(posedge clk) begin
    if (path_count != 3'd0 && !path_pop) begin
      head_flushed <= head_flushed || chan_flush[head_channel];
    end else if (path_count > 3'd1) begin
      head_flushed <= path_drop[path_second] || chan_flush[second_channel];
    end else begin
      head_flushed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      path_head   <= '0;
      for (int q = 0; q < 4; q++) begin
        data_head[q] <= PathDepth'(1);
      end
      path_second <= 2'd1;
      path_tail   <= '0;
      path_count  <= '0;
    end else begin
      path_head   <= advance(path_head, path_pop);
      if (path_pop) begin
        for (int q = 0; q < 4; q++) begin
          data_head[q] <= {data_head[q][PathDepth-2:0], data_head[q][PathDepth-1]};
        end
      end
      path_second <= advance(path_second, path_pop);
      path_tail   <= advance(path_tail, path_push);
      if (path_push && !path_pop) begin
        path_count <= path_count + 3'd1;
      end else if (path_pop && !path_push) begin
        path_count <= path_count - 3'd1;
      end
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
  // The drops of a cycle are kept as flags and summed over two cycles. The count
  // moves one step per cycle at most, so the Gray code that clk_ring samples
  // changes in one bit at a time.
  always_comb begin
    dropped_new = '0;
    for (int e = 0; e < 17; e++) begin
      dropped_new = dropped_new + 5'(dropped_flags[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_flags   <= '0;
      dropped_new_q   <= '0;
      dropped_pending <= '0;
      dropped_count   <= '0;
      dropped_gray    <= '0;
    end else begin
      dropped_flags   <= {port_valid && first && drop, flushed & ~release_mask & ~entry_acked};
      dropped_new_q   <= dropped_new;
      dropped_pending <= dropped_pending + 6'(dropped_new_q) - 6'(dropped_pending != '0);
      dropped_count   <= dropped_count + 8'(dropped_pending != '0);
      dropped_gray    <= dropped_count ^ (dropped_count >> 1);
    end
  end

  // Check entries and framing
  always_ff @(posedge clk) begin
    if (checks && !reset) begin
      if (allocate) begin
        assert (!entry_valid[lowest_free]);
      end
      if (port_valid) begin
        assert (port_last == (beat_index == 2'd3));
      end
      assert (!(path_push && !path_pop && path_count == 3'(PathDepth)));
      assert ((write_command & ~write_claim) == '0);
      assert ((write_claim & (write_claim - 4'd1)) == '0);
      if (path_count != 3'd0 && head_last) begin
        assert (write_claim == 4'd1 << head_channel);
      end
      if (path_count != 3'd0) begin
        assert (head_channel == head.channel && head_entry == head.entry && head_last == head.last);
        assert (head_flushed == path_drop[path_head]);
        assert (beat_data == head.data);
        assert (head_select == 16'd1 << head_entry);
        assert (head_lane == 4'd1 << head_channel);
      end
      assert (6'(dropped_new_q) + dropped_pending < 6'd63);
      assert ((line_tail & (line_tail - 16'd1)) == '0);
      assert ((release_mask & entry_valid & entry_follows) == '0);
      assert ((entry_acked & ~entry_valid) == '0);
    end
  end

endmodule
