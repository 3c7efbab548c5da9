// Return buffer occupancy of the return crossbar

module return_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        ret_valid,
  input  logic [3:0][6:0]   ret_tag,
  input  logic [3:0][1:0]   ret_beat,
  input  logic [3:0]        ret_last,
  input  logic [3:0][127:0] ret_data,
  input  logic              accept_valid,
  input  logic [6:0]        accept_tag,
  input  logic [3:0]        read_request,
  input  logic [3:0][5:0]   read_row,
  input  logic [3:0]        read_retry
);

  rob_return_crossbar u_crossbar (
    .clk             (clk),
    .reset           (reset),
    .checks          (1'b0),
    .scan_enable     (1'b0),
    .ret_valid       (ret_valid),
    .ret_tag         (ret_tag),
    .ret_beat        (ret_beat),
    .ret_last        (ret_last),
    .ret_data        (ret_data),
    .chan_flush      (4'd0),
    .line_done_valid (),
    .line_done_tag   (),
    .ret_path_empty  (),
    .accept_valid    (accept_valid),
    .accept_tag      (accept_tag),
    .half_written    (),
    .read_request    (read_request),
    .read_row        (read_row),
    .read_retry      (read_retry),
    .read_grant      (),
    .bank_ce         (),
    .bank_we         (),
    .bank_addr       (),
    .bank_wd         ()
  );

  // Start from the reset, which stays off afterwards
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (reset == !started);
  end

  // Leave the banks to the writes (RETURN_NO_READS)
`ifdef RETURN_NO_READS
  always_comb begin
    assume (read_request == 4'd0);
  end
`endif

  // Check that the bank rotation is one-hot (RETURN_INVARIANTS)
`ifdef RETURN_INVARIANTS
  always_comb begin
    if (started) begin
      assert ($countones(u_crossbar.turn) == 1);
    end
  end
`endif

  // Steer one partition to a reuse (RETURN_REUSE_TRACE)
  // Partition 0 returns four lines with even tags, so that every half-line goes
  // to bank 0 or 1, and retried reads win bank 0 whenever partition 0 owns it
  // with at most two half-lines held. Two half-lines for bank 0 then wait while
  // a third line arrives, and the buffer is full when the next line starts.
`ifdef RETURN_REUSE_TRACE
  logic [4:0] cycle;

  always_ff @(posedge clk) begin
    if (!started) begin
      cycle <= 5'd0;
    end else if (cycle != 5'd31) begin
      cycle <= cycle + 5'd1;
    end
  end

  always_comb begin
    if (started) begin
      assume (ret_valid[3:1] == 3'd0);
      assume (ret_valid[0] == ((cycle >= 5'd8 && cycle <= 5'd15) || (cycle >= 5'd18 && cycle <= 5'd23)));
      assume (!ret_tag[0][0]);
      assume (read_request == ((cycle == 5'd12 || cycle == 5'd16 || cycle == 5'd20) ? 4'b0001 : 4'b0000));
      assume (read_retry[0]);
    end
  end
`endif

  // Keep each partition's beats in line order
  // A line's beats come as 0, 1, 2, 3 with the last flag on beat 3, one line
  // at a time and with one tag. An atomic's old value is one beat 0 with the
  // last flag, between lines (RETURN_ATOMICS).
  logic [3:0][1:0] expected;
  logic [3:0][6:0] line_tag;

  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic atomic_beat;
    assign atomic_beat = ret_beat[k] == 2'd0 && ret_last[k];

    always_comb begin
      if (started && ret_valid[k]) begin
`ifdef RETURN_ATOMICS
        assume ((expected[k] == 2'd0 && atomic_beat)
                || (ret_beat[k] == expected[k] && ret_last[k] == (ret_beat[k] == 2'd3)));
`else
        assume (ret_beat[k] == expected[k] && ret_last[k] == (ret_beat[k] == 2'd3));
`endif
        if (expected[k] != 2'd0) begin
          assume (ret_tag[k] == line_tag[k]);
        end
      end
    end

    // Keep the partition's return rate
    // Beats leave the return crossing at most at the clk_mc rate, give or take
    // one clk_port cycle of synchronizer phase, so no five of them fall in five
    // consecutive cycles (RETURN_RATE).
    logic [3:0] recent;

    always_ff @(posedge clk) begin
      recent <= started ? {recent[2:0], ret_valid[k]} : 4'd0;
    end

`ifdef RETURN_RATE
    always_comb begin
      if (started && ret_valid[k]) begin
        assume (recent != 4'b1111);
      end
    end
`endif

    // Pace the beats by clk_mc edges (RETURN_CLOCKS)
    // The phase of clk_mc against clk_port is free at the start and then
    // advances by the ratio of the periods (941 to 1250 ps). A beat written at
    // a clk_mc edge may leave the crossing two clk_port cycles later at the
    // earliest, one beat a cycle.
    logic [10:0] phase;
    logic [1:0]  ticks;
    logic [3:0]  credit;
    logic        tick;
    logic [10:0] phase_next;

    always_comb begin
      phase_next = phase + 11'd941;
      tick = phase_next >= 11'd1250;
      if (tick) begin
        phase_next = phase_next - 11'd1250;
      end
    end

    always_ff @(posedge clk) begin
      if (!started) begin
        ticks  <= 2'd0;
        credit <= 4'd0;
      end else begin
        phase  <= phase_next;
        ticks  <= {ticks[0], tick};
        credit <= credit + 4'(ticks[1]) - 4'(ret_valid[k]);
      end
    end

`ifdef RETURN_CLOCKS
    always_comb begin
      assume (phase < 11'd1250);
      if (started && ret_valid[k]) begin
        assume (credit != 4'd0);
      end
    end
`endif

    always_ff @(posedge clk) begin
      if (!started) begin
        expected[k] <= 2'd0;
      end else if (ret_valid[k] && !(atomic_beat && expected[k] == 2'd0)) begin
        expected[k] <= ret_beat[k] + 2'd1;
        line_tag[k] <= ret_tag[k];
      end
    end

    // Check the crossbar's invariants for k-induction (RETURN_INVARIANTS)
`ifdef RETURN_INVARIANTS
    logic [3:0] owned_bank;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        owned_bank[b] = u_crossbar.owner[b][k];
      end
    end

    always_comb begin
      if (started) begin
        assert (u_crossbar.capture_valid[k] == recent[0]);
        if (u_crossbar.capture_valid[k]) begin
          assert (expected[k] == u_crossbar.capture_beat[k] + 2'd1);
          assert (u_crossbar.capture_last[k] == (u_crossbar.capture_beat[k] == 2'd3));
          assert (u_crossbar.assembly_valid[k] == u_crossbar.capture_beat[k][0]);
        end else begin
          assert (u_crossbar.assembly_valid[k] == expected[k][0]);
        end
        assert ((u_crossbar.leaving[k] & ~u_crossbar.entry_held[k]) == 4'd0);
        assert ($countones(u_crossbar.leaving[k]) <= 1);
        assert (u_crossbar.leaving_data[k] == u_crossbar.leaving[k]);
        assert ((u_crossbar.written_last[k] & ~u_crossbar.entry_valid[k]) == 4'd0);
        for (int i = 0; i < 4; i++) begin
          if (u_crossbar.entry_held[k][i]) begin
            assert ($countones(u_crossbar.entry_bank[k][i]) == 1);
            assert (!u_crossbar.entry_older[k][i][i]);
            for (int j = 0; j < 4; j++) begin
              if (j != i && u_crossbar.entry_held[k][j]) begin
                assert (u_crossbar.entry_older[k][i][j] != u_crossbar.entry_older[k][j][i]);
              end
            end
          end
          if (u_crossbar.leaving[k][i]) begin
            assert (u_crossbar.entry_bank[k][i] == owned_bank);
          end
        end
      end
    end
`endif

    // No partition fills its buffer, or with RETURN_REUSE, no half-line
    // arrives at a full buffer
    always_comb begin
      if (started) begin
`ifdef RETURN_REUSE
        assert (!(&u_crossbar.entry_held[k] && u_crossbar.push[k]));
`else
        assert (!(&u_crossbar.entry_held[k]));
`endif
      end
    end
  end

endmodule
