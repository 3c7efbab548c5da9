// Completion unit

module rob_completion (
  input  logic              clk,
  input  logic              reset,
  input  logic              checks,
  input  logic              scan_enable,

  // Tag state
  input  logic [127:0]      tag_complete,
  input  logic [127:0]      tag_error,
  input  logic [127:0]      tag_single,

  // Stream heads and pop
  input  logic [7:0]        head_valid,
  input  logic [7:0][6:0]   head_tag,
  output logic              pop_valid,
  output logic [2:0]        pop_stream,

  // Written halves, indexed [half][tag]
  input  logic [1:0][127:0] half_written,

  // Bank reads
  output logic [3:0]        read_request,
  output logic [3:0][5:0]   read_row,
  output logic [3:0]        read_retry,
  input  logic [3:0]        read_grant,

  // Bank port registers and read data
  input  logic [3:0]        bank_ce,
  input  logic [3:0]        bank_we,
  input  logic [3:0][5:0]   bank_addr,
  input  logic [3:0][255:0] bank_wd,
  input  logic [3:0][255:0] bank_rd,

  // Tag table read, of which only the host tag is used
  output logic              tt_cpl_read,
  output logic [6:0]        tt_cpl_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       tt_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Host completions
  output logic              host_cpl_valid,
  input  logic              host_cpl_ready,
  output logic [255:0]      host_cpl_data,
  output logic [15:0]       host_cpl_tag,
  output logic [2:0]        host_cpl_stream,
  output logic              host_cpl_last,
  output logic              host_cpl_error,

  // Tag release
  output logic              free_valid,
  output logic [6:0]        free_tag,
  output logic              free_error,

  // ERRORS register
  output logic [7:0]        errors_gray
);

  // Head select, with the heads decoded in two groups one cycle after they are loaded
  logic [7:0][7:0]        head_high;
  logic [7:0][15:0]       head_low;
  logic [7:0]             ready;
  logic [7:0][7:0]        ahead;
  logic [27:0]            order;
  logic [127:0]           line_settled;
  logic [7:0]             head_settled;
  logic [7:0]             settled;
  logic [7:0]             ready_onehot;
  logic [7:0]             settled_onehot;
  logic [7:0]             grant_onehot;
  logic [2:0]             grant_stream;
  logic [6:0]             grant_tag;
  logic [15:0]            grant_low;
  logic                   record_room;
  logic                   grant;

  // Read-ahead slots, one line each while its halves are fetched
  logic [1:0]             slot_valid;
  logic [1:0][6:0]        slot_tag;
  logic [1:0][2:0]        slot_stream;
  logic [1:0][7:0]        slot_high;
  logic [1:0][15:0]       slot_low;
  logic [1:0][15:0]       slot_low_skip;
  logic [1:0][1:0]        slot_done;
  logic [1:0][1:0]        slot_secured;
  logic [1:0]             slot_generation;
  logic [1:0]             slot_release;
  logic [1:0][1:0]        slot_landing;
  logic [1:0][1:0]        slot_arrival;
  logic [1:0]             slot_clk;
  logic [1:0][1:0]        slot_written;
  logic [1:0][1:0]        slot_skip;
  logic                   alloc_slot;
  logic                   slot_open;

  // Line records in grant order, until the first beat is sent
  logic [3:0][6:0]        record_tag;
  logic [3:0][2:0]        record_stream;
  logic [3:0][15:0]       record_host_tag;
  logic [3:0]             record_host_valid;
  logic [3:0]             record_error;
  logic [3:0]             record_single;
  logic [1:0]             record_write;
  logic [1:0]             record_next;
  logic [1:0]             record_read;
  logic [2:0]             record_count;
  logic                   output_slot;

  // Tag-table read pipeline
  logic                   host_tag_valid;
  logic [1:0]             host_tag_record;
  logic [1:0]             table_record;

  // Fetchers, one per half, and their work on each slot, indexed [slot][half]
  logic [1:0]             fetch_slot;
  logic [1:0][6:0]        fetch_tag;
  logic [1:0]             fetch_request;
  logic [1:0]             fetch_granted;
  logic [1:0]             fetch_lost;
  logic [1:0][255:0]      snoop_data;
  logic [1:0][1:0]        serve;
  logic [1:0][1:0]        slot_active;
  logic [1:0][1:0]        slot_occupied;
  logic [1:0][1:0]        slot_snoop;
  logic [1:0][3:0]        slot_hit;
  logic [1:0]             slot_upper;
  logic [1:0][1:0]        slot_leaving;
  logic [1:0][1:0]        slot_take;
  logic [1:0][1:0]        slot_request;
  logic [1:0][1:0]        slot_granted;
  logic [1:0][1:0]        slot_resolve;

  // Bank reads in flight, port register stage then SRAM stage
  logic [1:0]             port_stage_valid;
  logic [1:0]             port_stage_slot;
  logic [1:0]             port_stage_upper;
  logic [1:0]             port_stage_generation;
  logic [1:0]             sram_stage_valid;
  logic [1:0]             sram_stage_slot;
  logic [1:0]             sram_stage_upper;
  logic [1:0][255:0]      sram_data;
  logic [1:0]             sram_drop;
  logic [1:0]             sram_land;

  // Half-line storage, indexed [half][slot]
  logic [1:0][1:0]        half_present;
  logic [1:0][1:0][255:0] half_data;
  logic [1:0][1:0]        half_load;
  logic [1:0][1:0]        half_clk;
  logic [1:0][255:0]      half_input;

  // Beat producer
  logic                   second_pending;
  logic                   second_slot;
  logic [15:0]            line_host_tag;
  logic [2:0]             line_stream;
  logic [6:0]             line_tag;
  logic                   space;
  logic                   push;
  logic                   second_ready;
  logic                   first_ready;
  logic                   first_bypass;
  logic                   second_bypass;
  logic                   load_first;
  logic                   load_second;
  logic [1:0]             bypass;
  logic [1:0][1:0]        half_release;
  logic [255:0]           output_data;
  logic                   beat_last;
  logic                   beat_error;
  logic [15:0]            beat_host_tag;
  logic [2:0]             beat_stream;
  logic [6:0]             beat_tag;

  // Copies of control registers that select the wide data, so that the data multiplexers load them alone
  logic [1:0]             data_read;
  logic                   data_pending;
  logic                   data_second_slot;
  logic [1:0][1:0]        data_present;
  logic [1:0]             data_upper;
  logic [1:0]             data_sram_valid;
  logic [1:0]             fetch_upper;

  // Output buffer, port register then skid register
  logic                   port_load;
  logic [6:0]             output_tag;
  logic                   skid_valid;
  logic [255:0]           skid_data;
  logic                   skid_last;
  logic                   skid_error;
  logic [15:0]            skid_host_tag;
  logic [2:0]             skid_stream;
  logic [6:0]             skid_tag;

  logic                   error_taken;
  logic [7:0]             error_count;
  logic [7:0]             error_next;

  // Look up a per-tag flag through a tag decoded in two groups
  function automatic logic pick(input logic [127:0] flags, input logic [7:0] high, input logic [15:0] low);
    logic [7:0] group;
    for (int g = 0; g < 8; g++) begin
      group[g] = |(flags[16*g +: 16] & low);
    end
    return |(group & high);
  endfunction

  // Decode the heads
  // A head is loaded one cycle before it becomes valid, so the decoded copy is current whenever the
  // head is valid, and the complete flag lookup starts from one-hot registers.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      head_high[s] <= 8'(1) << head_tag[s][6:4];
      head_low[s]  <= 16'(1) << head_tag[s][3:0];
    end
  end

  // Find the ready streams
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ready[s] = head_valid[s] & pick(tag_complete, head_high[s], head_low[s]);
    end
  end

  // Rank each pair of streams in the order that starts after a granted stream
  // Flag s * (s - 1) / 2 + j, for j below s, is set when j goes ahead of s.
  function automatic logic [27:0] rank(input logic [2:0] last);
    for (int s = 1; s < 8; s++) begin
      for (int j = 0; j < s; j++) begin
        rank[s * (s - 1) / 2 + j] = (3'(j) - last - 3'd1) < (3'(s) - last - 3'd1);
      end
    end
  endfunction

  // Keep the round-robin order in registers, one flag for each pair of streams, so that the pick does
  // not wait for a pointer decode
  always_ff @(posedge clk) begin
    if (reset) begin
      order <= rank(3'd7);
    end else if (tt_cpl_read) begin
      order <= rank(slot_stream[~alloc_slot]);
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < s) begin
          ahead[s][j] = order[s * (s - 1) / 2 + j];
        end else if (j > s) begin
          ahead[s][j] = ~order[j * (j - 1) / 2 + s];
        end else begin
          ahead[s][j] = 1'b0;
        end
      end
    end
  end

  // Mark the lines whose halves are all in their banks, or that need no fetch
  always_comb begin
    for (int t = 0; t < 128; t++) begin
      line_settled[t] = tag_error[t] | (half_written[0][t] & (half_written[1][t] | tag_single[t]));
    end
  end

  // Look up each shown head with its decoded copy
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      head_settled[s] <= line_settled[head_tag[s]];
    end
  end

  // Pick the first ready stream in that order, streams with a settled head first
  // A line still in a return buffer can wait several turns for its bank and would hold a read-ahead slot
  // all that time. Both picks are made side by side, so only the final select is added to the grant.
  always_comb begin
    settled = ready & head_settled;
    for (int s = 0; s < 8; s++) begin
      ready_onehot[s]   = ready[s] & ~|(ready & ahead[s]);
      settled_onehot[s] = settled[s] & ~|(settled & ahead[s]);
    end
    grant_onehot = (|settled) ? settled_onehot : ready_onehot;
    grant_stream = '0;
    grant_tag    = '0;
    grant_low    = '0;
    for (int s = 0; s < 8; s++) begin
      grant_stream = grant_stream | ({3{grant_onehot[s]}} & 3'(s));
      grant_tag    = grant_tag | ({7{grant_onehot[s]}} & head_tag[s]);
      grant_low    = grant_low | ({16{grant_onehot[s]}} & head_low[s]);
    end
  end

  // Grant when the next slot frees and a record is left
  // The records and the round-robin pointer take a grant in the cycle after it, from the registered
  // grant, so that the grant itself drives the slot choice, the tag-table read and the pop alone.
  assign record_next = record_write + 2'(tt_cpl_read);
  assign slot_open   = ~slot_valid[alloc_slot] | slot_release[alloc_slot];
  assign record_room = (record_count + 3'(tt_cpl_read)) < 3'd4;
  assign grant       = (|ready) & slot_open & record_room;
  assign pop_valid   = grant;
  assign pop_stream  = grant_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= 1'b0;
    end else if (grant) begin
      alloc_slot <= ~alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write <= '0;
    end else if (tt_cpl_read) begin
      record_write <= record_write + 2'd1;
    end
  end

  // Read the host tag in the cycle after the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      tt_cpl_read    <= 1'b0;
      host_tag_valid <= 1'b0;
    end else begin
      tt_cpl_read    <= grant;
      host_tag_valid <= tt_cpl_read;
    end
  end

  always_ff @(posedge clk) begin
    tt_cpl_addr     <= grant_tag;
    table_record    <= record_next;
    host_tag_record <= table_record;
  end

  // Release a slot once each half is secured or lands in a free half-line register
  // A read that lands in a half register as its old half leaves releases the slot one cycle later. Leaving
  // that case out keeps the release, and with it the grant, free of the output logic.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        slot_landing[s][h] = slot_arrival[s][h] & ~half_present[h][s];
      end
      slot_release[s] = slot_valid[s] & (&(slot_secured[s] | slot_landing[s]));
    end
  end

  // Mark the reads that reach the SRAM stage for the slot's present line, one cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_arrival <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int h = 0; h < 2; h++) begin
          slot_arrival[s][h] <= port_stage_valid[h] & (port_stage_slot[h] == 1'(s)) &
                                (port_stage_generation[h] == slot_generation[s]) &
                                ~slot_release[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid      <= '0;
      slot_done       <= '0;
      slot_secured    <= '0;
      slot_generation <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (grant && alloc_slot == 1'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_valid[s] <= 1'b0;
        end
        // Clear a slot's flags and start its next generation at its release, which leaves the grant
        // to set the valid flag alone
        if (slot_release[s]) begin
          slot_done[s]       <= '0;
          slot_secured[s]    <= '0;
          slot_generation[s] <= ~slot_generation[s];
        end else begin
          for (int h = 0; h < 2; h++) begin
            if (slot_resolve[s][h]) begin
              slot_done[s][h] <= 1'b1;
            end else if (sram_drop[h] && sram_stage_slot[h] == 1'(s)) begin
              slot_done[s][h] <= 1'b0;
            end
            if ((serve[s][h] && slot_active[s][h] &&
                 (slot_skip[s][h] || slot_take[s][h] || (slot_granted[s][h] && !slot_occupied[s][h]))) ||
                (sram_land[h] && slot_arrival[s][h])) begin
              slot_secured[s][h] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Load the next slot with the picked head in every cycle in which it is open
  // Only the slot's valid flag waits for the grant. The slot registers sit behind a clock gate, which
  // keeps the late open signal off their enables. The skip lookups have a copy of the low group of
  // their own to halve its load, and the bank requests a copy of the bank bit.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [6:0]  tag_q;
    logic        upper_q;
    logic        bank_q;
    logic [2:0]  stream_q;
    logic [15:0] low_q;
    logic [15:0] low_skip_q;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open & (alloc_slot == 1'(s))),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      tag_q      <= grant_tag;
      upper_q    <= grant_tag[0];
      bank_q     <= grant_tag[0];
      stream_q   <= grant_stream;
      low_q      <= grant_low;
      low_skip_q <= grant_low;
    end

    assign slot_tag[s]      = tag_q;
    assign data_upper[s]    = upper_q;
    assign slot_upper[s]    = bank_q;
    assign slot_stream[s]   = stream_q;
    assign slot_low[s]      = low_q;
    assign slot_low_skip[s] = low_skip_q;
  end

  // Update the line records
  always_ff @(posedge clk) begin
    if (reset) begin
      record_read       <= '0;
      data_read         <= '0;
      record_count      <= '0;
      record_host_valid <= '0;
    end else begin
      if (load_first) begin
        record_read <= record_read + 2'd1;
        data_read   <= record_read + 2'd1;
      end
      record_count <= record_count + 3'(tt_cpl_read) - 3'(load_first);
      for (int r = 0; r < 4; r++) begin
        if (host_tag_valid && host_tag_record == 2'(r)) begin
          record_host_valid[r] <= 1'b1;
        end else if (load_first && record_read == 2'(r)) begin
          record_host_valid[r] <= 1'b0;
        end
      end
    end
  end

  // Copy the granted line into its record from the slot, in the cycle after the grant
  // The error and single flags of a complete tag no longer change, so they are taken from the slot's
  // lookups in that cycle too.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (tt_cpl_read && table_record == 2'(r)) begin
        record_tag[r]    <= slot_tag[~alloc_slot];
        record_stream[r] <= slot_stream[~alloc_slot];
        record_error[r]  <= slot_skip[~alloc_slot][0];
        record_single[r] <= slot_skip[~alloc_slot][1];
      end
      if (host_tag_valid && host_tag_record == 2'(r)) begin
        record_host_tag[r] <= tt_rdata[55:40];
      end
    end
  end

  // Serve the older slot first, then the newer one
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (slot_valid[alloc_slot] && !slot_done[alloc_slot][h]) begin
        fetch_slot[h] = alloc_slot;
      end else begin
        fetch_slot[h] = ~alloc_slot;
      end
      for (int s = 0; s < 2; s++) begin
        serve[s][h] = (fetch_slot[h] == 1'(s));
      end
    end
  end

  // Look up the tags of both slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_high[s] = 8'(1) << slot_tag[s][6:4];
      for (int h = 0; h < 2; h++) begin
        slot_written[s][h] = pick(half_written[h], slot_high[s], slot_low[s]);
      end
      slot_skip[s][0] = pick(tag_error, slot_high[s], slot_low_skip[s]);
      slot_skip[s][1] = pick(tag_single, slot_high[s], slot_low_skip[s]);
    end
  end

  // Work out each half of each slot from registers, and let the fetcher's slot act
  // Every term below comes from a slot's own registers, and the fetcher's choice of slot is applied
  // last, so that the bank requests do not wait for a multiplexed tag.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        slot_active[s][h]   = slot_valid[s] & ~slot_done[s][h];
        slot_occupied[s][h] = half_present[h][s] |
                              (port_stage_valid[h] & (port_stage_slot[h] == 1'(s))) |
                              (sram_stage_valid[h] & (sram_stage_slot[h] == 1'(s)));
      end
      // Compare the row with every bank port register, then pick the slot's bank
      for (int b = 0; b < 4; b++) begin
        slot_hit[s][b] = bank_ce[b] & bank_we[b] & (bank_addr[b] == slot_tag[s][6:1]);
      end
      for (int h = 0; h < 2; h++) begin
        slot_snoop[s][h] = slot_tag[s][0] ? slot_hit[s][2 + h] : slot_hit[s][h];
      end
      slot_leaving[s][0] = (output_slot == 1'(s));
      slot_leaving[s][1] = second_pending ? (second_slot == 1'(s)) : (output_slot == 1'(s));
      for (int h = 0; h < 2; h++) begin
        slot_take[s][h]    = serve[s][h] & slot_active[s][h] & ~slot_skip[s][h] & slot_snoop[s][h] &
                             ~slot_occupied[s][h] & ~sram_stage_valid[h];
        // Read into a half still held for the port only when that half belongs to the next line out
        // and the output buffer has room. A read that arrives before the old half leaves is dropped
        // and repeated. A half in its port register counts as written, because the bank takes it at
        // the edge that loads the read.
        slot_request[s][h] = serve[s][h] & slot_active[s][h] & ~slot_skip[s][h] & ~slot_take[s][h] &
                             (slot_written[s][h] | slot_snoop[s][h]) &
                             (~slot_occupied[s][h] | (space & slot_leaving[s][h]));
      end
    end
  end

  // Build the bank read requests
  always_comb begin
    read_request = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        read_request[b] = read_request[b] | (slot_request[s][b % 2] & (slot_upper[s] == b[1]));
      end
      read_row[b]   = fetch_tag[b % 2][6:1];
      read_retry[b] = fetch_lost[b % 2] & (slot_upper[fetch_slot[b % 2]] == b[1]);
    end
  end

  // Collect the fetchers' results
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        slot_granted[s][h] = slot_request[s][h] & read_grant[{slot_upper[s], 1'(h)}];
        slot_resolve[s][h] = serve[s][h] & slot_active[s][h] &
                             (slot_skip[s][h] | slot_take[s][h] | slot_granted[s][h]);
      end
    end
    for (int h = 0; h < 2; h++) begin
      fetch_tag[h]      = slot_tag[fetch_slot[h]];
      fetch_request[h]  = slot_request[0][h] | slot_request[1][h];
      fetch_granted[h]  = slot_granted[0][h] | slot_granted[1][h];
      fetch_upper[h]    = data_upper[fetch_slot[h]];
      snoop_data[h]     = bank_wd[{fetch_upper[h], 1'(h)}];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_lost       <= '0;
      port_stage_valid <= '0;
      sram_stage_valid <= '0;
      data_sram_valid  <= '0;
    end else begin
      fetch_lost       <= fetch_request & ~fetch_granted;
      port_stage_valid <= fetch_granted;
      sram_stage_valid <= port_stage_valid;
      data_sram_valid  <= port_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      port_stage_slot[h]       <= fetch_slot[h];
      port_stage_upper[h]      <= fetch_tag[h][0];
      port_stage_generation[h] <= slot_generation[fetch_slot[h]];
    end
    sram_stage_slot       <= port_stage_slot;
    sram_stage_upper      <= port_stage_upper;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sram_data[h] = bank_rd[{sram_stage_upper[h], 1'(h)}];
    end
  end

  // Choose the next beat, pushed while the skid register is free
  assign output_slot   = record_read[0];
  assign space         = ~skid_valid;
  assign second_bypass = sram_stage_valid[1] & (sram_stage_slot[1] == second_slot) & ~half_present[1][second_slot];
  assign second_ready  = second_pending & (half_present[1][second_slot] | second_bypass);
  assign first_bypass  = sram_stage_valid[0] & (sram_stage_slot[0] == output_slot) & ~half_present[0][output_slot];
  assign first_ready   = ~second_pending & (record_count != 3'd0) & record_host_valid[record_read] &
                         (record_error[record_read] | half_present[0][output_slot] | first_bypass);
  assign load_second   = space & second_ready;
  assign load_first    = space & first_ready;
  assign push          = load_second | load_first;
  assign bypass        = {load_second & second_bypass, load_first & first_bypass & ~record_error[record_read]};

  always_comb begin
    half_release = '0;
    if (load_second) begin
      half_release[1][second_slot] = 1'b1;
    end
    if (load_first && !record_error[record_read]) begin
      half_release[0][output_slot] = 1'b1;
    end
  end

  // Store halves that arrive before the port takes them
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sram_drop[h] = sram_stage_valid[h] & ~bypass[h] & half_present[h][sram_stage_slot[h]] &
                     ~half_release[h][sram_stage_slot[h]];
      sram_land[h] = sram_stage_valid[h] & ~sram_drop[h];
      for (int s = 0; s < 2; s++) begin
        half_load[h][s] = (sram_land[h] & ~bypass[h] & (sram_stage_slot[h] == 1'(s))) | slot_take[s][h];
      end
      if (data_sram_valid[h]) begin
        half_input[h] = sram_data[h];
      end else begin
        half_input[h] = snoop_data[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_present <= '0;
      data_present <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 2; s++) begin
          if (half_load[h][s]) begin
            half_present[h][s] <= 1'b1;
            data_present[h][s] <= 1'b1;
          end else if (half_release[h][s]) begin
            half_present[h][s] <= 1'b0;
            data_present[h][s] <= 1'b0;
          end
        end
      end
    end
  end

  // Gate the half-line storage, loaded once per line
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic [255:0] data_q;

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (half_load[h][s]),
        .test_enable (scan_enable),
        .gated_clk   (half_clk[h][s])
      );

      always_ff @(posedge half_clk[h][s]) begin
        data_q <= half_input[h];
      end

      assign half_data[h][s] = data_q;
    end
  end

  // Build the beat
  // A pushed half comes from its half-line register if that holds it, and else from the SRAM, so the
  // data is chosen from the copies without the bypass terms.
  always_comb begin
    if (data_pending) begin
      if (data_present[1][data_second_slot]) begin
        output_data = half_data[1][data_second_slot];
      end else begin
        output_data = sram_data[1];
      end
    end else if (record_error[data_read]) begin
      output_data = '0;
    end else if (data_present[0][data_read[0]]) begin
      output_data = half_data[0][data_read[0]];
    end else begin
      output_data = sram_data[0];
    end
  end

  always_comb begin
    if (data_pending) begin
      beat_last     = 1'b1;
      beat_error    = 1'b0;
      beat_host_tag = line_host_tag;
      beat_stream   = line_stream;
      beat_tag      = line_tag;
    end else begin
      beat_last     = record_single[data_read];
      beat_error    = record_error[data_read];
      beat_host_tag = record_host_tag[data_read];
      beat_stream   = record_stream[data_read];
      beat_tag      = record_tag[data_read];
    end
  end

  // Keep the line of a pending second beat
  // The line registers follow the read record until a first beat leaves, which holds them for the second.
  always_ff @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
      data_pending   <= 1'b0;
    end else if (load_second) begin
      second_pending <= 1'b0;
      data_pending   <= 1'b0;
    end else if (load_first) begin
      second_pending <= ~record_single[record_read];
      data_pending   <= ~record_single[record_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!second_pending) begin
      second_slot      <= output_slot;
      data_second_slot <= output_slot;
    end
    if (!data_pending) begin
      line_host_tag <= record_host_tag[data_read];
      line_stream   <= record_stream[data_read];
      line_tag      <= record_tag[data_read];
    end
  end

  // Move beats through the output buffer
  // Only the port register's load depends on host_cpl_ready. The push decision uses the registered
  // state of the skid register alone, because the input arrives late in the cycle.
  assign port_load = ~host_cpl_valid | host_cpl_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_cpl_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else if (port_load) begin
      host_cpl_valid <= skid_valid | push;
      skid_valid     <= 1'b0;
    end else if (push) begin
      skid_valid     <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data     <= output_data;
      skid_last     <= beat_last;
      skid_error    <= beat_error;
      skid_host_tag <= beat_host_tag;
      skid_stream   <= beat_stream;
      skid_tag      <= beat_tag;
    end
  end

  // Load the port register
  // The control flags load only with a beat, so that they are known from the
  // first cycle after reset without a reset term behind the late host_cpl_ready.
  always_ff @(posedge clk) begin
    if (port_load) begin
      if (skid_valid) begin
        host_cpl_data   <= skid_data;
        host_cpl_last   <= skid_last;
        host_cpl_error  <= skid_error;
        host_cpl_tag    <= skid_host_tag;
        host_cpl_stream <= skid_stream;
        output_tag      <= skid_tag;
      end else begin
        host_cpl_data   <= output_data;
        host_cpl_last   <= push & beat_last;
        host_cpl_error  <= push & beat_error;
        host_cpl_tag    <= beat_host_tag;
        host_cpl_stream <= beat_stream;
        output_tag      <= beat_tag;
      end
    end
  end

  // Free the tag in the cycle after its last beat is taken
  // The free is registered, which keeps host_cpl_ready off the tag state's update logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= host_cpl_valid & host_cpl_ready & host_cpl_last;
    end
  end

  always_ff @(posedge clk) begin
    free_tag   <= output_tag;
    free_error <= host_cpl_error;
  end

  // Count the error completions taken by the host, in Gray code
  assign error_next = error_count + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_taken <= 1'b0;
    end else begin
      error_taken <= host_cpl_valid & host_cpl_ready & host_cpl_last & host_cpl_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_count <= '0;
      errors_gray <= '0;
    end else if (error_taken) begin
      error_count <= error_next;
      errors_gray <= error_next ^ (error_next >> 1);
    end
  end

  // Check that a stored half is never overwritten before it is sent
  always_ff @(posedge clk) begin
    if (checks && !reset) begin
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 2; s++) begin
          assert (!(half_load[h][s] && half_present[h][s] && !half_release[h][s]));
        end
      end
    end
  end

endmodule
