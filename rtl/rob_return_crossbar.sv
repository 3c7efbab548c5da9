// Return crossbar

module rob_return_crossbar (
  input  logic              clk,
  input  logic              reset,
  input  logic              checks,
  input  logic              scan_enable,

  // Partition returns
  input  logic [3:0]        ret_valid,
  input  logic [3:0][6:0]   ret_tag,
  input  logic [3:0][1:0]   ret_beat,
  input  logic [3:0]        ret_last,
  input  logic [3:0][127:0] ret_data,
  input  logic [3:0]        chan_flush,

  // Line completion and return path status
  output logic [3:0]        line_done_valid,
  output logic [3:0][6:0]   line_done_tag,
  output logic [3:0]        ret_path_empty,

  // Tag acceptance
  input  logic              accept_valid,
  input  logic [6:0]        accept_tag,

  // Written halves, to the completion, indexed [half][tag]
  output logic [1:0][127:0] half_written,

  // Bank reads, from the completion
  input  logic [3:0]        read_request,
  input  logic [3:0][5:0]   read_row,
  input  logic [3:0]        read_retry,
  output logic [3:0]        read_grant,

  // Bank port registers, to the bank pins and the completion
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][5:0]   bank_addr,
  output logic [3:0][255:0] bank_wd
);

  // Capture registers
  logic [3:0]             capture_valid;
  logic [3:0][6:0]        capture_tag;
  logic [3:0][1:0]        capture_beat;
  logic [3:0]             capture_last;
  logic [3:0][127:0]      capture_data;

  // Half-line assembly
  logic [3:0]             assembly_valid;
  logic [3:0][127:0]      assembly_data;
  logic [3:0]             assembly_load;
  logic [3:0]             assembly_clk;

  // Return buffers, each entry with its bank in one-hot form
  logic [3:0][3:0]        entry_valid;
  logic [3:0][3:0]        entry_held;
  logic [3:0][3:0]        written_last;
  logic [3:0][3:0][6:0]   entry_tag;
  logic [3:0][3:0][3:0]   entry_bank;
  logic [3:0][3:0][255:0] entry_data;
  logic [3:0][3:0][3:0]   entry_older;
  logic [3:0][3:0]        entry_load;
  logic [3:0][3:0]        entry_clk;

  logic [3:0]             take;
  logic [3:0]             push;
  logic [3:0][255:0]      push_data;
  logic [3:0][3:0]        push_bank;
  logic [3:0]             buffer_full;
  logic [3:0]             buffer_low;
  logic [3:0][3:0]        lowest_free;

  // Bank ownership, one-hot by cycle, indexed [bank][partition]
  logic [3:0]             turn;
  logic [3:0][3:0]        owner;
  logic [3:0][3:0]        owner_next;

  // Entry of each partition that leaves in this cycle if its write wins, chosen in the cycle before
  logic [3:0][3:0]        leaving;
  logic [3:0][3:0]        leaving_data;
  logic [3:0]             has_leaving;
  logic [3:0][3:0]        next_match;
  logic [3:0][3:0]        next_oldest;
  logic [3:0]             next_push;
  logic [3:0][3:0]        leaving_next;
  logic [3:0][5:0]        candidate_row;
  logic [3:0][255:0]      candidate_data;

  // Bank arbitration
  logic [3:0]             write_candidate;
  logic [3:0]             owner_low;
  logic [3:0][5:0]        write_row;
  logic [3:0][255:0]      write_data;
  logic [3:0]             write_win;
  logic [3:0]             popped;
  logic [3:0][3:0]        written_entry;
  logic [3:0]             port_clk;

  logic [3:0][63:0]       written;

  // Capture every beat unless the channel is flushing
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= ret_valid & ~chan_flush;
    end
  end

  always_ff @(posedge clk) begin
    capture_tag  <= ret_tag;
    capture_beat <= ret_beat;
    capture_last <= ret_last;
    capture_data <= ret_data;
  end

  assign take            = capture_valid & ~chan_flush;
  assign line_done_valid = take & capture_last;
  assign line_done_tag   = capture_tag;

  // Hold an even beat until its odd beat comes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      assembly_load[k] = take[k] & ~capture_beat[k][0] & ~capture_last[k];
      push[k]          = take[k] & (capture_beat[k][0] | capture_last[k]);
      if (capture_beat[k][0]) begin
        push_data[k] = {capture_data[k], assembly_data[k]};
      end else begin
        push_data[k] = {128'd0, capture_data[k]};
      end
      push_bank[k] = 4'(1 << {capture_tag[k][0], capture_beat[k][1]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (chan_flush[k] || push[k]) begin
          assembly_valid[k] <= 1'b0;
        end else if (assembly_load[k]) begin
          assembly_valid[k] <= 1'b1;
        end
      end
    end
  end

  // Gate the assembly registers, loaded on even beats only
  for (genvar k = 0; k < 4; k++) begin : g_assembly
    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (assembly_load[k]),
      .test_enable (scan_enable),
      .gated_clk   (assembly_clk[k])
    );

    logic [127:0] data_q;

    always_ff @(posedge assembly_clk[k]) begin
      data_q <= capture_data[k];
    end

    assign assembly_data[k] = data_q;
  end

  // Rotate bank ownership every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 4'b0001;
    end else begin
      turn <= {turn[2:0], turn[3]};
    end
  end

  // Find the owners in this cycle and the next
  // In cycle c partition p owns bank (p + c) mod 4, so the owner of bank b is (b - c) mod 4.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        owner[b][p]      = turn[(b - p) & 3];
        owner_next[b][p] = turn[(b - p - 1) & 3];
      end
    end
  end

  // Choose the entry that leaves in the next cycle
  // Entries of the bank owned next are not touched by this cycle's write, which is to another bank,
  // so the choice is made from the present entries and the half-line that arrives now, and registered.
  // The write arbitration then starts from registers.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        next_match[p][i] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          next_match[p][i] = next_match[p][i] | (owner_next[b][p] & entry_bank[p][i][b]);
        end
        next_match[p][i] = next_match[p][i] & entry_held[p][i];
      end
      for (int i = 0; i < 4; i++) begin
        next_oldest[p][i] = next_match[p][i];
        for (int j = 0; j < 4; j++) begin
          if (j != i && next_match[p][j] && entry_older[p][j][i]) begin
            next_oldest[p][i] = 1'b0;
          end
        end
      end
      next_push[p] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        next_push[p] = next_push[p] | (owner_next[b][p] & push_bank[p][b]);
      end
      if (|next_match[p]) begin
        leaving_next[p] = next_oldest[p];
      end else if (next_push[p]) begin
        leaving_next[p] = entry_load[p];
      end else begin
        leaving_next[p] = '0;
      end
    end
  end

  // Keep a second copy of the choice for the wide data multiplexer, to keep its load off the arbitration
  always_ff @(posedge clk) begin
    if (reset) begin
      leaving      <= '0;
      leaving_data <= '0;
    end else begin
      leaving      <= leaving_next;
      leaving_data <= leaving_next;
    end
  end

  // Take each partition's leaving entry, then each bank's owner
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      has_leaving[p]    = |leaving[p];
      candidate_row[p]  = '0;
      candidate_data[p] = '0;
      for (int i = 0; i < 4; i++) begin
        candidate_row[p]  = candidate_row[p] | ({6{leaving[p][i]}} & entry_tag[p][i][6:1]);
        candidate_data[p] = candidate_data[p] | ({256{leaving_data[p][i]}} & entry_data[p][i]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      write_candidate[b] = |(owner[b] & has_leaving);
      owner_low[b]       = |(owner[b] & buffer_low);
      write_row[b]       = '0;
      write_data[b]      = '0;
      for (int p = 0; p < 4; p++) begin
        write_row[b]  = write_row[b] | ({6{owner[b][p]}} & candidate_row[p]);
        write_data[b] = write_data[b] | ({256{owner[b][p]}} & candidate_data[p]);
      end
    end
  end

  // Pick the entry for a new half-line
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      buffer_full[p] = &entry_held[p];
      // Let a retried read win over an owner holding two half-lines as well. With a limit of one, a read
      // could lose to several owners in turn and empty the completion port.
      buffer_low[p]  = ($countones(entry_held[p]) <= 2);
      lowest_free[p] = '0;
      for (int i = 3; i >= 0; i--) begin
        if (!entry_held[p][i]) begin
          lowest_free[p] = 4'(1 << i);
        end
      end
      // Reuse the entry that leaves in this cycle when the buffer is full
      if (buffer_full[p]) begin
        entry_load[p] = {4{push[p]}} & leaving[p];
      end else begin
        entry_load[p] = {4{push[p]}} & lowest_free[p];
      end
    end
  end

  // Arbitrate each bank between the owner write and a completion read
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_grant[b] = read_request[b] & (~write_candidate[b] | (read_retry[b] & owner_low[b]));
      write_win[b]  = write_candidate[b] & ~read_grant[b];
    end
    for (int p = 0; p < 4; p++) begin
      popped[p] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        popped[p] = popped[p] | (owner[b][p] & write_win[b]);
      end
      written_entry[p] = {4{popped[p]}} & leaving[p];
    end
  end

  // Free a written entry at the next edge
  // The write decision waits for the completion's read requests, so the entry's valid flag takes it one
  // cycle later, and every user sees the entry through the registered mask.
  assign entry_held = entry_valid & ~written_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= '0;
      written_last <= '0;
    end else begin
      entry_valid  <= entry_held | entry_load;
      written_last <= written_entry & ~entry_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (entry_load[p][i]) begin
          for (int j = 0; j < 4; j++) begin
            entry_older[p][i][j] <= 1'b0;
            entry_older[p][j][i] <= (j != i);
          end
        end
      end
    end
  end

  // Gate the buffer entries, each loaded once per half-line
  for (genvar p = 0; p < 4; p++) begin : g_partition
    for (genvar i = 0; i < 4; i++) begin : g_entry
      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[p][i]),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk[p][i])
      );

      logic [6:0]   tag_q;
      logic [3:0]   bank_q;
      logic [255:0] data_q;

      always_ff @(posedge entry_clk[p][i]) begin
        tag_q  <= capture_tag[p];
        bank_q <= push_bank[p];
        data_q <= push_data[p];
      end

      assign entry_tag[p][i]  = tag_q;
      assign entry_bank[p][i] = bank_q;
      assign entry_data[p][i] = data_q;
    end
  end

  // Report an empty return path from registers
  // The flag lags the path by a cycle, and a beat at the inputs clears it at once, so it never reports
  // a path empty that holds a beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_path_empty <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ret_path_empty[k] <= ~capture_valid[k] & ~assembly_valid[k] & ~|entry_held[k] & ~ret_valid[k];
      end
    end
  end

  // Load the bank port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_grant | write_win;
      bank_we <= write_win;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_grant[b]) begin
        bank_addr[b] <= read_row[b];
      end else begin
        bank_addr[b] <= write_row[b];
      end
    end
  end

  // Gate the port write data, loaded only when the owner has a write candidate.
  // The enable leaves out the read arbitration, which arrives late, because the SRAM ignores the data of a read.
  for (genvar b = 0; b < 4; b++) begin : g_port
    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_candidate[b]),
      .test_enable (scan_enable),
      .gated_clk   (port_clk[b])
    );

    logic [255:0] data_q;

    always_ff @(posedge port_clk[b]) begin
      data_q <= write_data[b];
    end

    assign bank_wd[b] = data_q;
  end

  // Mark a half written once its bank port register has held it
  // The flag is set from the port register in the cycle after the write is decided, because the
  // decision comes late. The completion takes the half from the port register in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 64; r++) begin
          if (bank_ce[b] && bank_we[b] && bank_addr[b] == 6'(r)) begin
            written[b][r] <= 1'b1;
          end else if (accept_valid && accept_tag[0] == b[1] && accept_tag[6:1] == 6'(r)) begin
            written[b][r] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int t = 0; t < 128; t++) begin
        half_written[h][t] = written[{t[0], 1'(h)}][t / 2];
      end
    end
  end

  // Check that no return buffer overflows
  always_ff @(posedge clk) begin
    if (checks && !reset) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(push[p] && buffer_full[p] && !popped[p]));
      end
    end
  end

endmodule
