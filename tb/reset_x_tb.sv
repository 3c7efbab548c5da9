// Four-state reset check of a netlist

`timescale 1ns/1ps

module reset_x_tb #(
  parameter string LEVEL = "rob_top"
);

  // Minimum reset lengths of the interface page
  localparam real PortResetNs = 10.0;
  localparam real ChannelResetNs = 10.0;
  localparam real RingResetNs = 40.0;

  // Clocks run this long with every flop unknown before the resets fall
  localparam real StartNs = 50.3;

  // A synchronizer releases at most three cycles of its clock after its pin rises,
  // so the checks start three ring cycles after the last pin
  localparam real SettleNs = 30.0;
  localparam real CheckNs = 600.0;

  // Clocks and resets
  logic       clk_port = 1'b0;
  logic [3:0] clk_mc = '0;
  logic       clk_ring = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_port_n = 1'b1;
  logic [3:0] rst_mc_n = '1;
  logic       rst_ring_n = 1'b1;

  // Run the port clock at 0.941 ns
  always begin
    #0.470 clk_port = 1'b1;
    #0.471 clk_port = 1'b0;
  end

  // Run the other clocks at their periods, offset so that no two edges meet
  initial begin
    #0.13 forever #0.625 clk_mc[0] = ~clk_mc[0];
  end

  initial begin
    #0.29 forever #0.625 clk_mc[1] = ~clk_mc[1];
  end

  initial begin
    #0.41 forever #0.625 clk_mc[2] = ~clk_mc[2];
  end

  initial begin
    #0.57 forever #0.625 clk_mc[3] = ~clk_mc[3];
  end

  initial begin
    #0.33 forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #0.71 forever #5.0 scan_clk = ~scan_clk;
  end

  // Check state
  string patterns [$];
  bit    checked [string];
  bit    skipped [string];
  int    unknown_samples [string];
  real   first_unknown_ns [string];
  int    unknown_before = 0;
  bit    armed = 1'b0;
  bit    before_reset = 1'b0;
  int    samples = 0;

  // Match a name against a pattern with '*' wildcards
  function automatic bit name_matches(string pattern, string name);
    int p;
    int n;
    int star_p;
    int star_n;
    p = 0;
    n = 0;
    star_p = -1;
    star_n = 0;
    while (n < name.len()) begin
      if (p < pattern.len() && pattern[p] != "*" && pattern[p] == name[n]) begin
        p++;
        n++;
      end else if (p < pattern.len() && pattern[p] == "*") begin
        star_p = p;
        star_n = n;
        p++;
      end else if (star_p >= 0) begin
        p = star_p + 1;
        star_n++;
        n = star_n;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*")
      p++;
    return p == pattern.len();
  endfunction

  function automatic bit is_control(string name);
    foreach (patterns[i])
      if (name_matches(patterns[i], name))
        return 1'b1;
    return 1'b0;
  endfunction

  // Record one output at one sample
  function automatic void probe(string name, bit unknown);
    if (!is_control(name)) begin
      skipped[name] = 1'b1;
      return;
    end
    checked[name] = 1'b1;
    if (before_reset && unknown)
      unknown_before++;
    if (!armed)
      return;
    if (unknown) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown_ns[name] = $realtime;
        $display("reset-x: %s is X or Z at %0.3f ns", name, $realtime);
      end
      unknown_samples[name]++;
    end
  endfunction

  // Level under test
  if (LEVEL == "rob_top") begin : g_top
    wire        host_req_ready;
    wire        host_cpl_valid;
    wire [255:0] host_cpl_data;
    wire [15:0] host_cpl_tag;
    wire [2:0]  host_cpl_stream;
    wire        host_cpl_last;
    wire        host_cpl_error;
    wire        wb_ready;
    wire [19:0] scan_out;
    wire        mc_cmd_valid [4];
    wire        mc_cmd_write [4];
    wire [39:0] mc_cmd_line [4];
    wire [7:0]  mc_cmd_id [4];
    wire        mc_wdata_valid [4];
    wire [127:0] mc_wdata_data [4];
    wire [15:0] mc_wdata_mask [4];
    wire        mc_wdata_last [4];
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;

    rob_top dut (
      .clk_port         (clk_port),
      .clk_mc0          (clk_mc[0]),
      .clk_mc1          (clk_mc[1]),
      .clk_mc2          (clk_mc[2]),
      .clk_mc3          (clk_mc[3]),
      .clk_ring         (clk_ring),
      .scan_clk         (scan_clk),
      .rst_port_n       (rst_port_n),
      .rst_mc0_n        (rst_mc_n[0]),
      .rst_mc1_n        (rst_mc_n[1]),
      .rst_mc2_n        (rst_mc_n[2]),
      .rst_mc3_n        (rst_mc_n[3]),
      .rst_ring_n       (rst_ring_n),
      .scan_mode        (1'b0),
      .scan_enable      (1'b0),
      .scan_in          (20'd0),
      .scan_out         (scan_out),
      .host_req_valid   (1'b0),
      .host_req_ready   (host_req_ready),
      .host_req_opcode  (4'd0),
      .host_req_addr    (46'd0),
      .host_req_tag     (16'd0),
      .host_req_stream  (3'd0),
      .host_req_operand (64'd0),
      .host_cpl_valid   (host_cpl_valid),
      .host_cpl_ready   (1'b1),
      .host_cpl_data    (host_cpl_data),
      .host_cpl_tag     (host_cpl_tag),
      .host_cpl_stream  (host_cpl_stream),
      .host_cpl_last    (host_cpl_last),
      .host_cpl_error   (host_cpl_error),
      .wb_valid         (1'b0),
      .wb_ready         (wb_ready),
      .wb_line          (40'd0),
      .wb_data          (128'd0),
      .wb_last          (1'b0),
      .mc0_cmd_valid    (mc_cmd_valid[0]),
      .mc0_cmd_ready    (1'b1),
      .mc0_cmd_write    (mc_cmd_write[0]),
      .mc0_cmd_line     (mc_cmd_line[0]),
      .mc0_cmd_id       (mc_cmd_id[0]),
      .mc0_wdata_valid  (mc_wdata_valid[0]),
      .mc0_wdata_ready  (1'b1),
      .mc0_wdata_data   (mc_wdata_data[0]),
      .mc0_wdata_mask   (mc_wdata_mask[0]),
      .mc0_wdata_last   (mc_wdata_last[0]),
      .mc0_rdata_valid  (1'b0),
      .mc0_rdata_data   (128'd0),
      .mc0_rdata_id     (8'd0),
      .mc0_rdata_last   (1'b0),
      .mc0_wack_valid   (1'b0),
      .mc0_wack_id      (8'd0),
      .mc1_cmd_valid    (mc_cmd_valid[1]),
      .mc1_cmd_ready    (1'b1),
      .mc1_cmd_write    (mc_cmd_write[1]),
      .mc1_cmd_line     (mc_cmd_line[1]),
      .mc1_cmd_id       (mc_cmd_id[1]),
      .mc1_wdata_valid  (mc_wdata_valid[1]),
      .mc1_wdata_ready  (1'b1),
      .mc1_wdata_data   (mc_wdata_data[1]),
      .mc1_wdata_mask   (mc_wdata_mask[1]),
      .mc1_wdata_last   (mc_wdata_last[1]),
      .mc1_rdata_valid  (1'b0),
      .mc1_rdata_data   (128'd0),
      .mc1_rdata_id     (8'd0),
      .mc1_rdata_last   (1'b0),
      .mc1_wack_valid   (1'b0),
      .mc1_wack_id      (8'd0),
      .mc2_cmd_valid    (mc_cmd_valid[2]),
      .mc2_cmd_ready    (1'b1),
      .mc2_cmd_write    (mc_cmd_write[2]),
      .mc2_cmd_line     (mc_cmd_line[2]),
      .mc2_cmd_id       (mc_cmd_id[2]),
      .mc2_wdata_valid  (mc_wdata_valid[2]),
      .mc2_wdata_ready  (1'b1),
      .mc2_wdata_data   (mc_wdata_data[2]),
      .mc2_wdata_mask   (mc_wdata_mask[2]),
      .mc2_wdata_last   (mc_wdata_last[2]),
      .mc2_rdata_valid  (1'b0),
      .mc2_rdata_data   (128'd0),
      .mc2_rdata_id     (8'd0),
      .mc2_rdata_last   (1'b0),
      .mc2_wack_valid   (1'b0),
      .mc2_wack_id      (8'd0),
      .mc3_cmd_valid    (mc_cmd_valid[3]),
      .mc3_cmd_ready    (1'b1),
      .mc3_cmd_write    (mc_cmd_write[3]),
      .mc3_cmd_line     (mc_cmd_line[3]),
      .mc3_cmd_id       (mc_cmd_id[3]),
      .mc3_wdata_valid  (mc_wdata_valid[3]),
      .mc3_wdata_ready  (1'b1),
      .mc3_wdata_data   (mc_wdata_data[3]),
      .mc3_wdata_mask   (mc_wdata_mask[3]),
      .mc3_wdata_last   (mc_wdata_last[3]),
      .mc3_rdata_valid  (1'b0),
      .mc3_rdata_data   (128'd0),
      .mc3_rdata_id     (8'd0),
      .mc3_rdata_last   (1'b0),
      .mc3_wack_valid   (1'b0),
      .mc3_wack_id      (8'd0),
      .ring_in_valid    (1'b0),
      .ring_in_data     (8'd0),
      .ring_out_valid   (ring_out_valid),
      .ring_out_data    (ring_out_data)
    );

    // Control outputs: every valid, ready, last and error, and the ring's valid
    initial begin
      patterns = '{"*_valid", "*_ready", "*_last", "*_error"};
    end

    // Sample every output between port clock edges
    always @(negedge clk_port) begin
      probe("host_req_ready", $isunknown(host_req_ready));
      probe("host_cpl_valid", $isunknown(host_cpl_valid));
      probe("host_cpl_data", $isunknown(host_cpl_data));
      probe("host_cpl_tag", $isunknown(host_cpl_tag));
      probe("host_cpl_stream", $isunknown(host_cpl_stream));
      probe("host_cpl_last", $isunknown(host_cpl_last));
      probe("host_cpl_error", $isunknown(host_cpl_error));
      probe("wb_ready", $isunknown(wb_ready));
      probe("scan_out", $isunknown(scan_out));
      for (int k = 0; k < 4; k++) begin
        probe($sformatf("mc%0d_cmd_valid", k), $isunknown(mc_cmd_valid[k]));
        probe($sformatf("mc%0d_cmd_write", k), $isunknown(mc_cmd_write[k]));
        probe($sformatf("mc%0d_cmd_line", k), $isunknown(mc_cmd_line[k]));
        probe($sformatf("mc%0d_cmd_id", k), $isunknown(mc_cmd_id[k]));
        probe($sformatf("mc%0d_wdata_valid", k), $isunknown(mc_wdata_valid[k]));
        probe($sformatf("mc%0d_wdata_data", k), $isunknown(mc_wdata_data[k]));
        probe($sformatf("mc%0d_wdata_mask", k), $isunknown(mc_wdata_mask[k]));
        probe($sformatf("mc%0d_wdata_last", k), $isunknown(mc_wdata_last[k]));
      end
      probe("ring_out_valid", $isunknown(ring_out_valid));
      probe("ring_out_data", $isunknown(ring_out_data));
      if (armed)
        samples++;
    end
  end else begin : g_channel
    wire        top_cmd_credit;
    wire        top_wdata_credit;
    wire        top_ret_valid;
    wire [6:0]  top_ret_tag;
    wire [1:0]  top_ret_beat;
    wire        top_ret_last;
    wire [127:0] top_ret_data;
    wire        top_wack_valid;
    wire [3:0]  top_wack_entry;
    wire        top_ret_idle;
    wire [3:0]  scan_out;
    wire        mc_cmd_valid;
    wire        mc_cmd_write;
    wire [39:0] mc_cmd_line;
    wire [7:0]  mc_cmd_id;
    wire        mc_wdata_valid;
    wire [127:0] mc_wdata_data;
    wire [15:0] mc_wdata_mask;
    wire        mc_wdata_last;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;

    rob_channel dut (
      .clk_port         (clk_port),
      .clk_mc           (clk_mc[0]),
      .clk_ring         (clk_ring),
      .scan_clk         (scan_clk),
      .rst_port_n       (rst_port_n),
      .rst_mc_n         (rst_mc_n[0]),
      .rst_ring_n       (rst_ring_n),
      .scan_mode        (1'b0),
      .scan_enable      (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out),
      .top_cmd_valid    (1'b0),
      .top_cmd_kind     (2'd0),
      .top_cmd_line     (40'd0),
      .top_cmd_tag      (7'd0),
      .top_cmd_op       (4'd0),
      .top_cmd_word     (3'd0),
      .top_cmd_operand  (128'd0),
      .top_cmd_credit   (top_cmd_credit),
      .top_wdata_valid  (1'b0),
      .top_wdata_data   (128'd0),
      .top_wdata_credit (top_wdata_credit),
      .top_ret_valid    (top_ret_valid),
      .top_ret_tag      (top_ret_tag),
      .top_ret_beat     (top_ret_beat),
      .top_ret_last     (top_ret_last),
      .top_ret_data     (top_ret_data),
      .top_wack_valid   (top_wack_valid),
      .top_wack_entry   (top_wack_entry),
      .top_ret_idle     (top_ret_idle),
      .mc_cmd_valid     (mc_cmd_valid),
      .mc_cmd_ready     (1'b1),
      .mc_cmd_write     (mc_cmd_write),
      .mc_cmd_line      (mc_cmd_line),
      .mc_cmd_id        (mc_cmd_id),
      .mc_wdata_valid   (mc_wdata_valid),
      .mc_wdata_ready   (1'b1),
      .mc_wdata_data    (mc_wdata_data),
      .mc_wdata_mask    (mc_wdata_mask),
      .mc_wdata_last    (mc_wdata_last),
      .mc_rdata_valid   (1'b0),
      .mc_rdata_data    (128'd0),
      .mc_rdata_id      (8'd0),
      .mc_rdata_last    (1'b0),
      .mc_wack_valid    (1'b0),
      .mc_wack_id       (8'd0),
      .ring_in_valid    (1'b0),
      .ring_in_data     (8'd0),
      .ring_out_valid   (ring_out_valid),
      .ring_out_data    (ring_out_data)
    );

    // Control outputs: the top and controller sides' valids, readies and
    // credits, the return path's idle flag, and the ring outputs
    initial begin
      patterns = '{"top_*_valid", "top_*_ready", "top_*_credit", "top_*_idle", "mc_*_valid", "mc_*_ready",
                   "ring_out_*"};
    end

    // Sample every output between port clock edges
    always @(negedge clk_port) begin
      probe("top_cmd_credit", $isunknown(top_cmd_credit));
      probe("top_wdata_credit", $isunknown(top_wdata_credit));
      probe("top_ret_valid", $isunknown(top_ret_valid));
      probe("top_ret_tag", $isunknown(top_ret_tag));
      probe("top_ret_beat", $isunknown(top_ret_beat));
      probe("top_ret_last", $isunknown(top_ret_last));
      probe("top_ret_data", $isunknown(top_ret_data));
      probe("top_wack_valid", $isunknown(top_wack_valid));
      probe("top_wack_entry", $isunknown(top_wack_entry));
      probe("top_ret_idle", $isunknown(top_ret_idle));
      probe("scan_out", $isunknown(scan_out));
      probe("mc_cmd_valid", $isunknown(mc_cmd_valid));
      probe("mc_cmd_write", $isunknown(mc_cmd_write));
      probe("mc_cmd_line", $isunknown(mc_cmd_line));
      probe("mc_cmd_id", $isunknown(mc_cmd_id));
      probe("mc_wdata_valid", $isunknown(mc_wdata_valid));
      probe("mc_wdata_data", $isunknown(mc_wdata_data));
      probe("mc_wdata_mask", $isunknown(mc_wdata_mask));
      probe("mc_wdata_last", $isunknown(mc_wdata_last));
      probe("ring_out_valid", $isunknown(ring_out_valid));
      probe("ring_out_data", $isunknown(ring_out_data));
      if (armed)
        samples++;
    end
  end

  // Print a set of names on one line
  function automatic string joined(bit names [string]);
    string text;
    text = "";
    foreach (names[name])
      text = {text, " ", name};
    return text;
  endfunction

  // Sequence
  initial begin
    real progress_ns;
    int  failed;

    if (LEVEL != "rob_top" && LEVEL != "rob_channel")
      $fatal(1, "reset-x: unknown level %s", LEVEL);
    $display("reset-x: %s netlist, clocks running, every flop unknown", LEVEL);

    // Run the clocks with the resets high
    #(StartNs - 1.0);
    before_reset = 1'b1;
    #1.0;
    before_reset = 1'b0;
    $display("reset-x: %0d unknown output samples just before reset", unknown_before);

    // Assert every reset at its minimum length
    $display("reset-x: resets low at %0.3f ns: port %0.1f ns, channels %0.1f ns, ring %0.1f ns",
             $realtime, PortResetNs, ChannelResetNs, RingResetNs);
    fork
      begin
        rst_port_n = 1'b0;
        #(PortResetNs);
        rst_port_n = 1'b1;
      end
      begin
        rst_mc_n = '0;
        #(ChannelResetNs);
        rst_mc_n = '1;
      end
      begin
        rst_ring_n = 1'b0;
        #(RingResetNs);
        rst_ring_n = 1'b1;
      end
    join
    $display("reset-x: every reset released at %0.3f ns", $realtime);

    // Check from the settled release on
    #(SettleNs);
    armed = 1'b1;
    $display("reset-x: checks armed at %0.3f ns, patterns%s", $realtime, joined_patterns());
    progress_ns = 0.0;
    while (progress_ns < CheckNs) begin
      #100.0;
      progress_ns += 100.0;
      $display("reset-x: %0.0f ns checked, %0d samples, %0d outputs unknown", progress_ns, samples,
               unknown_samples.num());
    end
    armed = 1'b0;

    // Report
    $display("reset-x: checked (%0d):%s", checked.num(), joined(checked));
    $display("reset-x: not control outputs (%0d):%s", skipped.num(), joined(skipped));
    failed = 0;
    if (checked.num() == 0) begin
      $display("reset-x: no output matched the patterns");
      failed++;
    end
    if (unknown_before == 0) begin
      $display("reset-x: no control output was unknown before reset, so the start was not unknown");
      failed++;
    end
    foreach (unknown_samples[name]) begin
      $display("reset-x: %s unknown in %0d samples after reset, first at %0.3f ns", name, unknown_samples[name],
               first_unknown_ns[name]);
      failed++;
    end
    if (failed > 0) begin
      $error("reset-x: %s failed", LEVEL);
      $display("RESET-X FAIL");
    end else begin
      $display("reset-x: %s passed, %0d control outputs known in every sample", LEVEL, checked.num());
      $display("RESET-X PASS");
    end
    $finish;
  end

  function automatic string joined_patterns();
    string text;
    text = "";
    foreach (patterns[i])
      text = {text, " ", patterns[i]};
    return text;
  endfunction

endmodule
