// Scan shift bench

module scan_shift_tb #(
  parameter int CHAINS = 20
) ();

  localparam int Window = 256;
  localparam int MaxLength = 16384;
  localparam real HalfPeriod = 5.0;

  logic              scan_clk;
  logic              scan_mode;
  logic              scan_enable;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int inversions [CHAINS];
  bit driven [CHAINS][MaxLength + Window];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int transitions [CHAINS];
  logic previous [CHAINS];

  // Hold the functional clocks low and the reset pins high, which shift mode ignores
  if (CHAINS == 4) begin : g_channel
    rob_channel dut (
      .clk_port    (1'b0),
      .clk_mc      (1'b0),
      .clk_ring    (1'b0),
      .scan_clk    (scan_clk),
      .rst_port_n  (1'b1),
      .rst_mc_n    (1'b1),
      .rst_ring_n  (1'b1),
      .scan_mode   (scan_mode),
      .scan_enable (scan_enable),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_top
    rob_top dut (
      .clk_port    (1'b0),
      .clk_mc0     (1'b0),
      .clk_mc1     (1'b0),
      .clk_mc2     (1'b0),
      .clk_mc3     (1'b0),
      .clk_ring    (1'b0),
      .scan_clk    (scan_clk),
      .rst_port_n  (1'b1),
      .rst_mc0_n   (1'b1),
      .rst_mc1_n   (1'b1),
      .rst_mc2_n   (1'b1),
      .rst_mc3_n   (1'b1),
      .rst_ring_n  (1'b1),
      .scan_mode   (scan_mode),
      .scan_enable (scan_enable),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  initial begin
    string path;
    int file;
    int chain;
    int length;
    int inverted;
    int count;
    int longest;
    int seed;
    int failed;
    bit [31:0] state [CHAINS];

    scan_clk    = 1'b0;
    scan_mode   = 1'b1;
    scan_enable = 1'b1;
    scan_in     = '0;

    // Read each chain's length and inversions
    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "scan_shift: no +expect=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      lengths[index] = -1;
    end
    count = 0;
    while ($fscanf(file, "chain %d length %d inversions %d\n", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || lengths[chain] != -1 || length < 1 || length > MaxLength || inverted < 0) begin
        $fatal(1, "scan_shift: bad line for chain %0d in %s", chain, path);
      end
      lengths[chain] = length;
      inversions[chain] = inverted;
      count++;
    end
    if (!$feof(file) || count != CHAINS) begin
      $fatal(1, "scan_shift: %s gives %0d of %0d chains", path, count, CHAINS);
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      longest = (lengths[index] > longest) ? lengths[index] : longest;
    end

    // Seed one pattern generator a chain
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int index = 0; index < CHAINS; index++) begin
      state[index] = 32'h9e3779b9 * (seed + 1) + 32'h01000193 * (index + 1);
      if (state[index] == 0) begin
        state[index] = 32'h1;
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d cycles, seed %0d", CHAINS, longest, longest + Window, seed);

    // Shift: drive scan_in at the falling edge, read scan_out at the next falling edge
    for (int cycle = 0; cycle < longest + Window; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        state[index] = {state[index][30:0], state[index][31] ^ state[index][21] ^ state[index][1] ^ state[index][0]};
        driven[index][cycle] = state[index][0];
        scan_in[index] = state[index][0];
      end
      #HalfPeriod scan_clk = 1'b1;
      #HalfPeriod scan_clk = 1'b0;

      // Compare each chain inside its window, after exactly its length in cycles
      for (int index = 0; index < CHAINS; index++) begin
        int shifted;
        logic expected;
        shifted = cycle + 1 - lengths[index];
        if (shifted < 0 || shifted >= Window) begin
          continue;
        end
        expected = driven[index][shifted] ^ inversions[index][0];
        if (scan_out[index] === expected) begin
          matched[index]++;
        end else begin
          if (mismatched[index] < 3) begin
            $display("scan_shift: chain %0d cycle %0d gives %b, expected %b", index, cycle + 1, scan_out[index], expected);
          end
          mismatched[index]++;
        end
        if (shifted > 0 && scan_out[index] !== previous[index]) begin
          transitions[index]++;
        end
        previous[index] = scan_out[index];
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, longest + Window);
      end
    end

    // Judge each chain
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (mismatched[index] > 0 || matched[index] != Window || transitions[index] == 0) begin
        failed++;
      end
      $display("scan_shift: chain %0d, %0d flops, %0d inversions, %0d of %0d bits right, %0d transitions",
               index, lengths[index], inversions[index], matched[index], Window, transitions[index]);
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("scan_shift: %0d chains failed", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
