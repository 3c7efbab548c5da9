// Completion unit

module rob_completion (
  input  logic              clk,
  input  logic              reset,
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

  // Head select
  logic [7:0]             ready;
  logic [7:0]             ready_above;
  logic [7:0]             grant_onehot;
  logic [2:0]             grant_stream;
  logic [6:0]             grant_tag;
  logic [2:0]             last_stream;
  logic                   grant;

  // Read-ahead slots, one line each while its halves are fetched
  logic [1:0]             slot_valid;
  logic [1:0][6:0]        slot_tag;
  logic [1:0][1:0]        slot_record;
  logic [1:0][1:0]        slot_done;
  logic [1:0][1:0]        slot_secured;
  logic [1:0]             slot_generation;
  logic [1:0]             slot_release;
  logic                   alloc_slot;
  logic                   slot_open;

  // Line records in grant order, until the first beat is sent
  logic [3:0][6:0]        record_tag;
  logic [3:0][2:0]        record_stream;
  logic [3:0][15:0]       record_host_tag;
  logic [3:0]             record_host_valid;
  logic [3:0]             record_error;
  logic [3:0]             record_error_known;
  logic [3:0]             record_single;
  logic [3:0]             record_single_known;
  logic [1:0]             record_write;
  logic [1:0]             record_read;
  logic [2:0]             record_count;
  logic                   output_slot;

  // Tag-table read pipeline
  logic                   host_tag_valid;
  logic [1:0]             host_tag_record;
  logic [1:0]             table_record;

  // Fetchers, one per half
  logic [1:0]             fetch_slot;
  logic [1:0][6:0]        fetch_tag;
  logic [1:0][1:0]        fetch_record;
  logic [1:0]             fetch_active;
  logic [1:0]             fetch_skip;
  logic [1:0]             fetch_written;
  logic [1:0][1:0]        fetch_bank;
  logic [1:0]             fetch_occupied;
  logic [1:0]             fetch_in_flight;
  logic [1:0]             snoop_hit;
  logic [1:0]             snoop_take;
  logic [1:0]             fetch_request;
  logic [1:0]             fetch_granted;
  logic [1:0]             fetch_resolve;
  logic [1:0]             fetch_lost;
  logic [1:0][255:0]      snoop_data;
  logic                   ready_before;
  logic [1:0]             leaving;

  // Bank reads in flight, port register stage then SRAM stage
  logic [1:0]             port_stage_valid;
  logic [1:0]             port_stage_slot;
  logic [1:0]             port_stage_upper;
  logic [1:0]             port_stage_generation;
  logic [1:0]             sram_stage_valid;
  logic [1:0]             sram_stage_slot;
  logic [1:0]             sram_stage_upper;
  logic [1:0]             sram_stage_generation;
  logic [1:0]             sram_current;
  logic [1:0][255:0]      sram_data;
  logic [1:0]             sram_drop;
  logic [1:0]             sram_land;

  // Half-line storage, indexed [half][slot]
  logic [1:0][1:0]        half_present;
  logic [1:0][1:0][255:0] half_data;
  logic [1:0][1:0]        half_load;
  logic [1:0][1:0]        half_clk;
  logic [1:0][255:0]      half_input;

  // Output register
  logic                   second_pending;
  logic                   second_slot;
  logic [6:0]             output_tag;
  logic                   advance;
  logic                   second_ready;
  logic                   first_ready;
  logic                   first_bypass;
  logic                   second_bypass;
  logic                   load_first;
  logic                   load_second;
  logic [1:0]             bypass;
  logic [1:0][1:0]        half_release;
  logic [255:0]           output_data;

  logic [7:0]             error_count;
  logic [7:0]             error_next;

  // Find the ready streams
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ready[s]       = head_valid[s] & tag_complete[head_tag[s]];
      ready_above[s] = ready[s] & (3'(s) > last_stream);
    end
  end

  // Pick the next ready stream after the last one granted
  always_comb begin
    grant_onehot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (ready[s]) begin
        grant_onehot = 8'(1 << s);
      end
    end
    if (|ready_above) begin
      grant_onehot = '0;
      for (int s = 7; s >= 0; s--) begin
        if (ready_above[s]) begin
          grant_onehot = 8'(1 << s);
        end
      end
    end
    grant_stream = '0;
    grant_tag    = '0;
    for (int s = 0; s < 8; s++) begin
      grant_stream = grant_stream | ({3{grant_onehot[s]}} & 3'(s));
      grant_tag    = grant_tag | ({7{grant_onehot[s]}} & head_tag[s]);
    end
  end

  // Grant when the next slot frees and a record is left
  assign slot_open  = ~slot_valid[alloc_slot] | slot_release[alloc_slot];
  assign grant      = (|ready) & slot_open & (record_count != 3'd4);
  assign pop_valid  = grant;
  assign pop_stream = grant_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_stream  <= 3'd7;
      alloc_slot   <= 1'b0;
      record_write <= '0;
    end else if (grant) begin
      last_stream  <= grant_stream;
      alloc_slot   <= ~alloc_slot;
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
    table_record    <= record_write;
    host_tag_record <= table_record;
  end

  // Release a slot once each half has landed or is read into a free half-line register
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sram_current[h] = (sram_stage_generation[h] == slot_generation[sram_stage_slot[h]]);
    end
    for (int s = 0; s < 2; s++) begin
      slot_release[s] = slot_valid[s];
      for (int h = 0; h < 2; h++) begin
        slot_release[s] = slot_release[s] &
                          (slot_secured[s][h] | (sram_land[h] & sram_current[h] & (sram_stage_slot[h] == 1'(s))));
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
          slot_valid[s]      <= 1'b1;
          slot_done[s]       <= '0;
          slot_secured[s]    <= '0;
          slot_generation[s] <= ~slot_generation[s];
        end else begin
          if (slot_release[s]) begin
            slot_valid[s] <= 1'b0;
          end
          for (int h = 0; h < 2; h++) begin
            if (fetch_resolve[h] && fetch_slot[h] == 1'(s)) begin
              slot_done[s][h] <= 1'b1;
            end else if (sram_drop[h] && sram_stage_slot[h] == 1'(s)) begin
              slot_done[s][h] <= 1'b0;
            end
            if ((fetch_active[h] && fetch_slot[h] == 1'(s) &&
                 (fetch_skip[h] || snoop_take[h] || (fetch_granted[h] && !fetch_occupied[h]))) ||
                (sram_land[h] && sram_current[h] && sram_stage_slot[h] == 1'(s))) begin
              slot_secured[s][h] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (grant && alloc_slot == 1'(s)) begin
        slot_tag[s]    <= grant_tag;
        slot_record[s] <= record_write;
      end
    end
  end

  // Update the line records
  always_ff @(posedge clk) begin
    if (reset) begin
      record_read         <= '0;
      record_count        <= '0;
      record_host_valid   <= '0;
      record_error_known  <= '0;
      record_single_known <= '0;
    end else begin
      if (load_first) begin
        record_read <= record_read + 2'd1;
      end
      if (grant && !load_first) begin
        record_count <= record_count + 3'd1;
      end else if (load_first && !grant) begin
        record_count <= record_count - 3'd1;
      end
      for (int r = 0; r < 4; r++) begin
        if (grant && record_write == 2'(r)) begin
          record_host_valid[r]   <= 1'b0;
          record_error_known[r]  <= 1'b0;
          record_single_known[r] <= 1'b0;
        end else begin
          if (host_tag_valid && host_tag_record == 2'(r)) begin
            record_host_valid[r] <= 1'b1;
          end
          if (fetch_active[0] && fetch_record[0] == 2'(r)) begin
            record_error_known[r] <= 1'b1;
          end
          if (fetch_active[1] && fetch_record[1] == 2'(r)) begin
            record_single_known[r] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (grant && record_write == 2'(r)) begin
        record_tag[r]    <= grant_tag;
        record_stream[r] <= grant_stream;
      end
      if (host_tag_valid && host_tag_record == 2'(r)) begin
        record_host_tag[r] <= tt_rdata[55:40];
      end
      if (fetch_active[0] && fetch_record[0] == 2'(r)) begin
        record_error[r] <= fetch_skip[0];
      end
      if (fetch_active[1] && fetch_record[1] == 2'(r)) begin
        record_single[r] <= fetch_skip[1];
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
    end
  end

  // Look up each fetcher's tag
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      fetch_tag[h]       = slot_tag[fetch_slot[h]];
      fetch_record[h]    = slot_record[fetch_slot[h]];
      fetch_active[h]    = slot_valid[fetch_slot[h]] & ~slot_done[fetch_slot[h]][h];
      fetch_written[h]   = half_written[h][fetch_tag[h]];
      fetch_bank[h]      = {fetch_tag[h][0], 1'(h)};
      fetch_in_flight[h] = (port_stage_valid[h] & (port_stage_slot[h] == fetch_slot[h])) |
                           (sram_stage_valid[h] & (sram_stage_slot[h] == fetch_slot[h]));
      fetch_occupied[h]  = half_present[h][fetch_slot[h]] | fetch_in_flight[h];
      snoop_hit[h]       = bank_ce[fetch_bank[h]] & bank_we[fetch_bank[h]] &
                           (bank_addr[fetch_bank[h]] == fetch_tag[h][6:1]);
      snoop_data[h]      = bank_wd[fetch_bank[h]];
    end
    fetch_skip[0] = tag_error[fetch_tag[0]];
    fetch_skip[1] = tag_single[fetch_tag[1]];
  end

  // Find the held halves that leave with the next line out
  assign leaving[0] = (output_slot == fetch_slot[0]);
  assign leaving[1] = second_pending ? (second_slot == fetch_slot[1]) : (output_slot == fetch_slot[1]);

  // Take a half from its port register, read it if written, else wait
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      snoop_take[h]    = fetch_active[h] & ~fetch_skip[h] & snoop_hit[h] & ~fetch_occupied[h] & ~sram_stage_valid[h];
      // Read into a half still held for the port only when that half belongs to the next line out
      // and the host is taking beats. A read that arrives before the old half leaves is dropped
      // and repeated.
      fetch_request[h] = fetch_active[h] & ~fetch_skip[h] & ~snoop_take[h] & fetch_written[h] &
                         (~fetch_occupied[h] | (ready_before & leaving[h]));
      fetch_granted[h] = fetch_request[h] & read_grant[fetch_bank[h]];
      fetch_resolve[h] = fetch_active[h] & (fetch_skip[h] | snoop_take[h] | fetch_granted[h]);
    end
    read_request = '0;
    read_row     = '0;
    read_retry   = '0;
    for (int h = 0; h < 2; h++) begin
      read_request[fetch_bank[h]] = fetch_request[h];
      read_row[fetch_bank[h]]     = fetch_tag[h][6:1];
      read_retry[fetch_bank[h]]   = fetch_lost[h];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_lost       <= '0;
      ready_before     <= 1'b0;
      port_stage_valid <= '0;
      sram_stage_valid <= '0;
    end else begin
      fetch_lost       <= fetch_request & ~fetch_granted;
      ready_before     <= host_cpl_ready;
      port_stage_valid <= fetch_granted;
      sram_stage_valid <= port_stage_valid;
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
    sram_stage_generation <= port_stage_generation;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sram_data[h] = bank_rd[{sram_stage_upper[h], 1'(h)}];
    end
  end

  // Choose the output beat
  assign output_slot   = record_read[0];
  assign advance       = ~host_cpl_valid | host_cpl_ready;
  assign second_bypass = sram_stage_valid[1] & (sram_stage_slot[1] == second_slot) & ~half_present[1][second_slot];
  assign second_ready  = second_pending & (half_present[1][second_slot] | second_bypass);
  assign first_bypass  = sram_stage_valid[0] & (sram_stage_slot[0] == output_slot) & ~half_present[0][output_slot];
  assign first_ready   = ~second_pending & (record_count != 3'd0) &
                         record_host_valid[record_read] & record_error_known[record_read] &
                         record_single_known[record_read] &
                         (record_error[record_read] | half_present[0][output_slot] | first_bypass);
  assign load_second   = advance & second_ready;
  assign load_first    = advance & first_ready;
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
        half_load[h][s] = (sram_land[h] & ~bypass[h] & (sram_stage_slot[h] == 1'(s))) |
                          (snoop_take[h] & (fetch_slot[h] == 1'(s)));
      end
      if (sram_stage_valid[h]) begin
        half_input[h] = sram_data[h];
      end else begin
        half_input[h] = snoop_data[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_present <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 2; s++) begin
          if (half_load[h][s]) begin
            half_present[h][s] <= 1'b1;
          end else if (half_release[h][s]) begin
            half_present[h][s] <= 1'b0;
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

  // Load the output register
  always_comb begin
    if (second_pending) begin
      if (second_bypass) begin
        output_data = sram_data[1];
      end else begin
        output_data = half_data[1][second_slot];
      end
    end else if (record_error[record_read]) begin
      output_data = '0;
    end else if (first_bypass) begin
      output_data = sram_data[0];
    end else begin
      output_data = half_data[0][output_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_cpl_valid <= 1'b0;
      second_pending <= 1'b0;
    end else if (advance) begin
      host_cpl_valid <= second_ready | first_ready;
      if (load_second) begin
        second_pending <= 1'b0;
      end else if (load_first) begin
        second_pending <= ~record_single[record_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      host_cpl_data  <= output_data;
      host_cpl_last  <= 1'b1;
      host_cpl_error <= 1'b0;
    end else if (load_first) begin
      host_cpl_data   <= output_data;
      host_cpl_last   <= record_single[record_read];
      host_cpl_error  <= record_error[record_read];
      host_cpl_tag    <= record_host_tag[record_read];
      host_cpl_stream <= record_stream[record_read];
      output_tag      <= record_tag[record_read];
      second_slot     <= output_slot;
    end
  end

  // Free the tag with its last beat
  assign free_valid = host_cpl_valid & host_cpl_ready & host_cpl_last;
  assign free_tag   = output_tag;
  assign free_error = host_cpl_error;

  // Count error completions in Gray code
  assign error_next = error_count + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_count <= '0;
      errors_gray <= '0;
    end else if (free_valid && host_cpl_error) begin
      error_count <= error_next;
      errors_gray <= error_next ^ (error_next >> 1);
    end
  end

  // Check that a stored half is never overwritten before it is sent
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 2; s++) begin
          assert (!(half_load[h][s] && half_present[h][s] && !half_release[h][s]));
        end
      end
    end
  end

endmodule
