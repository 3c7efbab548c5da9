// Reorder buffer top-level testbench

`timescale 1ns/1ps

module rob_top_tb;

  import rob_ref_pkg::*;
  import rob_mc_pkg::*;

  // Clocks and resets
  logic         clk_port = 1'b0;
  logic [3:0]   clk_mc = '0;
  logic         clk_ring = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_port_n = 1'b0;
  logic [3:0]   rst_mc_n = '0;
  logic         rst_ring_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  // Host requests and completions
  logic         host_req_valid = 1'b0;
  wire          host_req_ready;
  logic [3:0]   host_req_opcode = '0;
  logic [45:0]  host_req_addr = '0;
  logic [15:0]  host_req_tag = '0;
  logic [2:0]   host_req_stream = '0;
  logic [63:0]  host_req_operand = '0;
  wire          host_cpl_valid;
  logic         host_cpl_ready = 1'b0;
  wire  [255:0] host_cpl_data;
  wire  [15:0]  host_cpl_tag;
  wire  [2:0]   host_cpl_stream;
  wire          host_cpl_last;
  wire          host_cpl_error;

  // Cache writebacks
  logic         wb_valid = 1'b0;
  wire          wb_ready;
  logic [39:0]  wb_line = '0;
  logic [127:0] wb_data = '0;
  logic         wb_last = 1'b0;

  // Channels
  wire          mc_cmd_valid [4];
  wire          mc_cmd_ready [4];
  wire          mc_cmd_write [4];
  wire  [39:0]  mc_cmd_line [4];
  wire  [7:0]   mc_cmd_id [4];
  wire          mc_wdata_valid [4];
  wire          mc_wdata_ready [4];
  wire  [127:0] mc_wdata_data [4];
  wire  [15:0]  mc_wdata_mask [4];
  wire          mc_wdata_last [4];
  wire          mc_rdata_valid [4];
  wire  [127:0] mc_rdata_data [4];
  wire  [7:0]   mc_rdata_id [4];
  wire          mc_rdata_last [4];
  wire          mc_wack_valid [4];
  wire  [7:0]   mc_wack_id [4];

  // Configuration ring
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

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
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_opcode  (host_req_opcode),
    .host_req_addr    (host_req_addr),
    .host_req_tag     (host_req_tag),
    .host_req_stream  (host_req_stream),
    .host_req_operand (host_req_operand),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (host_cpl_ready),
    .host_cpl_data    (host_cpl_data),
    .host_cpl_tag     (host_cpl_tag),
    .host_cpl_stream  (host_cpl_stream),
    .host_cpl_last    (host_cpl_last),
    .host_cpl_error   (host_cpl_error),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_line          (wb_line),
    .wb_data          (wb_data),
    .wb_last          (wb_last),
    .mc0_cmd_valid    (mc_cmd_valid[0]),
    .mc0_cmd_ready    (mc_cmd_ready[0]),
    .mc0_cmd_write    (mc_cmd_write[0]),
    .mc0_cmd_line     (mc_cmd_line[0]),
    .mc0_cmd_id       (mc_cmd_id[0]),
    .mc0_wdata_valid  (mc_wdata_valid[0]),
    .mc0_wdata_ready  (mc_wdata_ready[0]),
    .mc0_wdata_data   (mc_wdata_data[0]),
    .mc0_wdata_mask   (mc_wdata_mask[0]),
    .mc0_wdata_last   (mc_wdata_last[0]),
    .mc0_rdata_valid  (mc_rdata_valid[0]),
    .mc0_rdata_data   (mc_rdata_data[0]),
    .mc0_rdata_id     (mc_rdata_id[0]),
    .mc0_rdata_last   (mc_rdata_last[0]),
    .mc0_wack_valid   (mc_wack_valid[0]),
    .mc0_wack_id      (mc_wack_id[0]),
    .mc1_cmd_valid    (mc_cmd_valid[1]),
    .mc1_cmd_ready    (mc_cmd_ready[1]),
    .mc1_cmd_write    (mc_cmd_write[1]),
    .mc1_cmd_line     (mc_cmd_line[1]),
    .mc1_cmd_id       (mc_cmd_id[1]),
    .mc1_wdata_valid  (mc_wdata_valid[1]),
    .mc1_wdata_ready  (mc_wdata_ready[1]),
    .mc1_wdata_data   (mc_wdata_data[1]),
    .mc1_wdata_mask   (mc_wdata_mask[1]),
    .mc1_wdata_last   (mc_wdata_last[1]),
    .mc1_rdata_valid  (mc_rdata_valid[1]),
    .mc1_rdata_data   (mc_rdata_data[1]),
    .mc1_rdata_id     (mc_rdata_id[1]),
    .mc1_rdata_last   (mc_rdata_last[1]),
    .mc1_wack_valid   (mc_wack_valid[1]),
    .mc1_wack_id      (mc_wack_id[1]),
    .mc2_cmd_valid    (mc_cmd_valid[2]),
    .mc2_cmd_ready    (mc_cmd_ready[2]),
    .mc2_cmd_write    (mc_cmd_write[2]),
    .mc2_cmd_line     (mc_cmd_line[2]),
    .mc2_cmd_id       (mc_cmd_id[2]),
    .mc2_wdata_valid  (mc_wdata_valid[2]),
    .mc2_wdata_ready  (mc_wdata_ready[2]),
    .mc2_wdata_data   (mc_wdata_data[2]),
    .mc2_wdata_mask   (mc_wdata_mask[2]),
    .mc2_wdata_last   (mc_wdata_last[2]),
    .mc2_rdata_valid  (mc_rdata_valid[2]),
    .mc2_rdata_data   (mc_rdata_data[2]),
    .mc2_rdata_id     (mc_rdata_id[2]),
    .mc2_rdata_last   (mc_rdata_last[2]),
    .mc2_wack_valid   (mc_wack_valid[2]),
    .mc2_wack_id      (mc_wack_id[2]),
    .mc3_cmd_valid    (mc_cmd_valid[3]),
    .mc3_cmd_ready    (mc_cmd_ready[3]),
    .mc3_cmd_write    (mc_cmd_write[3]),
    .mc3_cmd_line     (mc_cmd_line[3]),
    .mc3_cmd_id       (mc_cmd_id[3]),
    .mc3_wdata_valid  (mc_wdata_valid[3]),
    .mc3_wdata_ready  (mc_wdata_ready[3]),
    .mc3_wdata_data   (mc_wdata_data[3]),
    .mc3_wdata_mask   (mc_wdata_mask[3]),
    .mc3_wdata_last   (mc_wdata_last[3]),
    .mc3_rdata_valid  (mc_rdata_valid[3]),
    .mc3_rdata_data   (mc_rdata_data[3]),
    .mc3_rdata_id     (mc_rdata_id[3]),
    .mc3_rdata_last   (mc_rdata_last[3]),
    .mc3_wack_valid   (mc_wack_valid[3]),
    .mc3_wack_id      (mc_wack_id[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  for (genvar k = 0; k < 4; k++) begin : g_controller
    rob_mc_model #(.CHANNEL(k)) u_controller (
      .clk         (clk_mc[k]),
      .rst_n       (rst_mc_n[k]),
      .cmd_valid   (mc_cmd_valid[k]),
      .cmd_ready   (mc_cmd_ready[k]),
      .cmd_write   (mc_cmd_write[k]),
      .cmd_line    (mc_cmd_line[k]),
      .cmd_id      (mc_cmd_id[k]),
      .wdata_valid (mc_wdata_valid[k]),
      .wdata_ready (mc_wdata_ready[k]),
      .wdata_data  (mc_wdata_data[k]),
      .wdata_mask  (mc_wdata_mask[k]),
      .wdata_last  (mc_wdata_last[k]),
      .rdata_valid (mc_rdata_valid[k]),
      .rdata_data  (mc_rdata_data[k]),
      .rdata_id    (mc_rdata_id[k]),
      .rdata_last  (mc_rdata_last[k]),
      .wack_valid  (mc_wack_valid[k]),
      .wack_id     (mc_wack_id[k])
    );
  end

  // ------------------------------------------------------------------
  // Bench state

  rob_model model = null;
  string    test_name = "workload";
  int       seed = 1;
  bit       bench_live = 1'b0;
  bit       shifting = 1'b0;
  longint   watchdog_ns = 60000;

  // Each throughput start of the workload run takes about 21 us
  localparam longint WORKLOAD_WATCHDOG_NS = 200000;

  typedef struct {
    int        opcode;
    bit [45:0] addr;
    bit [15:0] tag;
    int        stream;
    bit [63:0] operand;
    bit [63:0] swap;
  } host_req_t;

  host_req_t  host_queue[$];
  host_req_t  host_driven = '{default: 0};
  bit         host_driven_first_half = 1'b0;
  bit         host_offering = 1'b0;
  bit         cas_second = 1'b0;
  int         host_rate_pct = 100;
  request_rec last_request = null;
  request_rec recent_requests[$];

  // completion ready: random percentage, or bursts of ready and not ready
  int         cpl_ready_pct = 100;
  int         cpl_burst_on = 0;
  int         cpl_burst_off = 0;
  int         cpl_burst_count = 0;

  bit         cpl_prev_valid = 1'b0;
  bit         cpl_prev_ready = 1'b0;
  bit [255:0] cpl_prev_data = '0;
  bit [15:0]  cpl_prev_tag = '0;
  bit [2:0]   cpl_prev_stream = '0;
  bit         cpl_prev_last = 1'b0;
  bit         cpl_prev_error = 1'b0;
  longint     cycles_all_tags = 0;

  typedef struct {
    line_t      line;
    line_data_t data;
  } wb_item_t;

  wb_item_t   wb_queue[$];
  wb_item_t   wb_driven = '{default: 0};
  int         wb_driven_beat = 0;
  int         wb_beat = 0;
  bit         wb_offering = 1'b0;
  int         wb_rate_pct = 100;
  int         wb_gap_pct = 0;

  // reset windows seen by the monitors
  bit         port_reset_low = 1'b1;
  bit         port_effect_done = 1'b0;
  longint     port_fall_edge = -1;
  longint     port_rise_edge = -1000;
  bit         ring_reset_low = 1'b1;
  longint     ring_fall_edge = -1;
  longint     ring_rise_edge = -1000;

  // ring
  typedef struct {
    bit [7:0] bytes [3];
  } ring_packet_t;

  typedef struct {
    bit [7:0] value;
    int       span;
    bit       optional;
  } ring_expect_t;

  ring_packet_t ring_queue[$];
  ring_packet_t ring_current = '{default: 0};
  int           ring_next_byte = -1;
  int           ring_idle_count = 0;
  ring_expect_t ring_expect[longint];
  bit [7:0]     ring_scratch [5] = '{default: 0};
  int           ring_packets_checked = 0;

  line_t        hot_lines[$];

  // Longest stall sweep
  localparam int STALL_SWEEP_MAX = 40;

  // Reads in the throughput window
  localparam longint THROUGHPUT_WINDOW = 10000;
  localparam int     THROUGHPUT_WARM_UP = 1000;

  // Throughput starts with streams drawn at random, after the one with streams in turn
  localparam int THROUGHPUT_RANDOM_STARTS = 5;

  // clk_mc cycles from a read command to its first read beat in the throughput phase
  localparam int THROUGHPUT_READ_LATENCY_MIN = 8;
  localparam int THROUGHPUT_READ_LATENCY_MAX = 16;

  // Isolated reads answered 1 to 3 clk_mc cycles after their command
  localparam int HEAD_READS = 120;

  // ------------------------------------------------------------------
  // Clocks

  task automatic wait_until(longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now)
      #((time_ps - now) / 1000.0);
  endtask

  task automatic run_port_clock();
    longint index;
    index = 0;
    forever begin
      wait_until(port_edge_time(index));
      clk_port = 1'b1;
      wait_until(port_edge_time(index) + port_period_ps / 2);
      clk_port = 1'b0;
      index++;
    end
  endtask

  task automatic run_mc_clock(int channel);
    longint index;
    index = 0;
    forever begin
      wait_until(mc_edge_time(channel, index));
      clk_mc[channel] = 1'b1;
      wait_until(mc_offset_ps[channel] + index * MC_PERIOD_PS + MC_PERIOD_PS / 2);
      clk_mc[channel] = 1'b0;
      index++;
    end
  endtask

  task automatic run_ring_clock();
    longint index;
    index = 0;
    forever begin
      wait_until(ring_offset_ps + index * RING_PERIOD_PS);
      clk_ring = 1'b1;
      wait_until(ring_offset_ps + index * RING_PERIOD_PS + RING_PERIOD_PS / 2);
      clk_ring = 1'b0;
      index++;
    end
  endtask

  function automatic longint port_edge_now();
    return port_edge_at(now_ps());
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_port);
  endtask

  // ------------------------------------------------------------------
  // Random values

  function automatic line_t any_line();
    return {8'($urandom), 32'($urandom)};
  endfunction

  function automatic line_t random_line(int channel);
    return line_on_channel(any_line(), channel);
  endfunction

  function automatic line_data_t random_data();
    line_data_t data;
    data = '0;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit [15:0] random_tag();
    if ($urandom_range(3, 0) == 0)
      return 16'($urandom_range(7, 0));
    return 16'($urandom);
  endfunction

  function automatic bit [63:0] edge_operand();
    case ($urandom_range(9, 0))
      0: return 64'h0;
      1: return 64'h1;
      2: return 64'hffff_ffff_ffff_ffff;
      3: return 64'h7fff_ffff_ffff_ffff;
      4: return 64'h8000_0000_0000_0000;
      5: return 64'($urandom_range(255, 0));
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Host request driver

  function automatic void send_request(int opcode, line_t line, int word, int stream,
                                       bit [63:0] operand = 0, bit [63:0] swap = 0);
    host_req_t r;
    r.opcode = opcode;
    r.addr = {line, 3'(word), 3'($urandom_range(7, 0))};
    r.tag = random_tag();
    r.stream = stream;
    r.operand = operand;
    r.swap = swap;
    host_queue.push_back(r);
  endfunction

  function automatic void send_read(line_t line, int stream);
    send_request(OP_READ, line, $urandom_range(7, 0), stream);
  endfunction

  function automatic void host_flush();
    host_queue.delete();
    host_offering = 1'b0;
    cas_second = 1'b0;
  endfunction

  function automatic bit port_blocked(longint port_edge);
    return port_reset_low && port_edge > port_fall_edge + PORT_RESET_SYNC;
  endfunction

  always @(posedge clk_port) begin
    longint port_edge;
    port_edge = port_edge_now();
    if (bench_live) begin
      if (port_reset_low && !port_effect_done && port_edge > port_fall_edge + PORT_RESET_SYNC) begin
        model.port_reset_effect();
        port_effect_done = 1'b1;
        host_flush();
        wb_flush();
      end
      if (host_req_valid && host_req_ready) begin
        if (port_blocked(port_edge))
          bench_fail("request accepted while the port reset is in effect");
        if (host_driven.opcode == OP_CAS && host_driven_first_half) begin
          if (host_offering)
            cas_second = 1'b1;
        end else begin
          last_request = model.accept_request(host_driven.opcode, host_driven.addr, host_driven.tag,
                                              host_driven.stream, host_driven.operand, host_driven.swap, port_edge);
          recent_requests.push_back(last_request);
          if (recent_requests.size() > 64)
            void'(recent_requests.pop_front());
          if (host_offering) begin
            void'(host_queue.pop_front());
            host_offering = 1'b0;
            cas_second = 1'b0;
          end
        end
      end
      if (!host_offering && host_queue.size() > 0 && $urandom_range(99, 0) < host_rate_pct) begin
        host_offering = 1'b1;
        cas_second = 1'b0;
      end
      if (host_offering) begin
        host_driven = host_queue[0];
        host_driven_first_half = (host_driven.opcode == OP_CAS) && !cas_second;
        host_req_valid <= 1'b1;
        host_req_opcode <= 4'(host_driven.opcode);
        host_req_addr <= host_driven.addr;
        host_req_tag <= host_driven.tag;
        host_req_stream <= 3'(host_driven.stream);
        host_req_operand <= host_driven_first_half ? host_driven.operand
                          : (host_driven.opcode == OP_CAS ? host_driven.swap : host_driven.operand);
      end else begin
        host_req_valid <= 1'b0;
        host_req_opcode <= 4'($urandom);
        host_req_addr <= {14'($urandom), $urandom};
      end
      if (model.outstanding >= 128)
        cycles_all_tags++;
    end
  end

  // ------------------------------------------------------------------
  // Completion port

  always @(posedge clk_port) begin
    longint port_edge;
    port_edge = port_edge_now();
    if (bench_live && !shifting) begin
      if (port_blocked(port_edge) && host_cpl_valid && host_cpl_ready)
        bench_fail("completion beat taken while the port reset is in effect");
      if (cpl_prev_valid && !cpl_prev_ready && !port_reset_low && port_edge > port_rise_edge + 1) begin
        if (!host_cpl_valid)
          bench_fail("host_cpl_valid dropped while host_cpl_ready was low");
        else if (host_cpl_data != cpl_prev_data || host_cpl_tag != cpl_prev_tag ||
                 host_cpl_stream != cpl_prev_stream || host_cpl_last != cpl_prev_last ||
                 host_cpl_error != cpl_prev_error)
          bench_fail("completion outputs changed while host_cpl_ready was low");
      end
      if (!port_blocked(port_edge))
        model.observe_completion(port_edge, host_cpl_valid, host_cpl_ready, host_cpl_data, host_cpl_tag,
                                 int'(host_cpl_stream), host_cpl_last, host_cpl_error);
      cpl_prev_valid = host_cpl_valid;
      cpl_prev_ready = host_cpl_ready;
      cpl_prev_data = host_cpl_data;
      cpl_prev_tag = host_cpl_tag;
      cpl_prev_stream = host_cpl_stream;
      cpl_prev_last = host_cpl_last;
      cpl_prev_error = host_cpl_error;
      if (cpl_burst_on > 0) begin
        cpl_burst_count++;
        if (cpl_burst_count >= cpl_burst_on + cpl_burst_off)
          cpl_burst_count = 0;
        host_cpl_ready <= (cpl_burst_count < cpl_burst_on);
      end else begin
        host_cpl_ready <= ($urandom_range(99, 0) < cpl_ready_pct);
      end
    end
  end

  // ------------------------------------------------------------------
  // Writeback driver

  function automatic void send_writeback(line_t line, line_data_t data);
    wb_item_t w;
    w.line = line;
    w.data = data;
    wb_queue.push_back(w);
  endfunction

  function automatic void wb_flush();
    wb_queue.delete();
    wb_offering = 1'b0;
    wb_beat = 0;
  endfunction

  always @(posedge clk_port) begin
    longint port_edge;
    port_edge = port_edge_now();
    if (bench_live) begin
      if (wb_valid && wb_ready) begin
        if (port_blocked(port_edge))
          bench_fail("writeback beat accepted while the port reset is in effect");
        if (wb_driven_beat == 0)
          void'(model.accept_writeback(wb_driven.line, wb_driven.data, port_edge));
        if (wb_offering) begin
          wb_offering = 1'b0;
          wb_beat++;
          if (wb_beat == 4) begin
            void'(wb_queue.pop_front());
            wb_beat = 0;
          end
        end
      end
      if (!wb_offering && wb_queue.size() > 0) begin
        if (wb_beat == 0 ? ($urandom_range(99, 0) < wb_rate_pct) : ($urandom_range(99, 0) >= wb_gap_pct))
          wb_offering = 1'b1;
      end
      if (wb_offering) begin
        wb_driven = wb_queue[0];
        wb_driven_beat = wb_beat;
        wb_valid <= 1'b1;
        wb_line <= wb_driven.line;
        wb_data <= wb_driven.data[128*wb_beat +: 128];
        wb_last <= (wb_beat == 3);
      end else begin
        wb_valid <= 1'b0;
        wb_last <= 1'($urandom);
      end
    end
  end

  // ------------------------------------------------------------------
  // Configuration ring

  function automatic void ring_expected_read(int node, bit [7:0] address, output bit [7:0] value,
                                             output int span);
    value = 8'h00;
    span = 0;
    if (node == 0) begin
      case (address)
        8'h00: value = 8'hb7;
        8'h01: value = ring_scratch[0];
        8'h02: begin
          value = 8'(model.wb_dropped_low);
          span = model.wb_dropped_high - model.wb_dropped_low;
        end
        8'h03: value = 8'(model.errors_taken);
        default: value = 8'h00;
      endcase
    end else begin
      mc_controller c;
      c = controllers[node - 1];
      case (address)
        8'h00: value = 8'hc5;
        8'h01: value = ring_scratch[node];
        8'h02: begin
          value = 8'(c.dropped_low);
          span = c.dropped_high - c.dropped_low;
        end
        8'h03: begin
          value = 8'(c.atomic_acked);
          span = c.atomic_reads - c.atomic_acked;
        end
        default: value = 8'h00;
      endcase
    end
  endfunction

  function automatic void ring_launch(longint ring_edge, bit optional);
    ring_expect_t x [3];
    bit           write;
    bit           done;
    int           hop;
    for (int i = 0; i < 3; i++) begin
      x[i].value = ring_current.bytes[i];
      x[i].span = 0;
      x[i].optional = optional;
    end
    write = ring_current.bytes[0][7];
    done = ring_current.bytes[0][6];
    hop = int'(ring_current.bytes[0][5:3]);
    if (!done) begin
      if (hop >= 5) begin
        x[0].value[5:3] = 3'(hop - 5);
      end else begin
        x[0].value[6] = 1'b1;
        x[0].value[5:3] = 3'b000;
        if (write) begin
          if (ring_current.bytes[1] == 8'h01 && !optional)
            ring_scratch[hop] = ring_current.bytes[2];
        end else begin
          bit [7:0] value;
          int span;
          ring_expected_read(hop, ring_current.bytes[1], value, span);
          x[2].value = value;
          x[2].span = span;
        end
      end
    end
    for (int i = 0; i < 3; i++)
      ring_expect[ring_edge + 6 + i] = x[i];
  endfunction

  function automatic void ring_send(bit write, int hop, bit [7:0] address, bit [7:0] data,
                                    bit done = 1'b0);
    ring_packet_t p;
    p.bytes[0] = {write, done, 3'(hop), 3'b000};
    p.bytes[1] = address;
    p.bytes[2] = data;
    ring_queue.push_back(p);
  endfunction

  always @(posedge clk_ring) begin
    longint ring_edge;
    ring_edge = ring_edge_at(now_ps());
    if (bench_live && !shifting) begin
      // check the byte leaving the ring
      if (ring_expect.exists(ring_edge)) begin
        ring_expect_t x;
        x = ring_expect[ring_edge];
        ring_expect.delete(ring_edge);
        if (!x.optional) begin
          if (!ring_out_valid)
            bench_fail($sformatf("ring byte expected at ring edge %0d is missing", ring_edge));
          else if (x.span >= 256)
            ;
          else if (8'(ring_out_data - x.value) > 8'(x.span) || (x.span == 0 && ring_out_data != x.value))
            bench_fail($sformatf("ring byte %h at ring edge %0d, expected %h (range %0d)",
                                 ring_out_data, ring_edge, x.value, x.span));
          ring_packets_checked++;
        end
      end else if (ring_out_valid) begin
        if (!(ring_edge > ring_fall_edge && ring_edge <= ring_fall_edge + 4))
          bench_fail($sformatf("unexpected ring byte %h at ring edge %0d", ring_out_data, ring_edge));
      end
      if (ring_reset_low && ring_edge > ring_fall_edge + 4 && ring_out_valid)
        bench_fail("ring_out_valid high while the ring reset is in effect");

      // drive the next byte
      if (ring_next_byte < 0 && ring_queue.size() > 0 && ring_idle_count >= 1) begin
        ring_current = ring_queue.pop_front();
        ring_next_byte = 0;
        if (!ring_reset_low)
          ring_launch(ring_edge, ring_edge <= ring_rise_edge + 17);
      end
      if (ring_next_byte >= 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_current.bytes[ring_next_byte];
        ring_idle_count = 0;
        ring_next_byte++;
        if (ring_next_byte == 3)
          ring_next_byte = -1;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'($urandom);
        ring_idle_count++;
      end
    end
  end

  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while (ring_queue.size() > 0 || ring_next_byte >= 0 || ring_expect.size() > 0) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 2000)
        bench_fail("ring traffic did not finish");
    end
  endtask

  // Read every counter of every node; call only with traffic stopped
  task automatic ring_read_counters();
    bench_note($sformatf("reading counters: WB_DROPPED %0d to %0d, ERRORS %0d", model.wb_dropped_low,
                         model.wb_dropped_high, model.errors_taken));
    for (int k = 0; k < 4; k++)
      bench_note($sformatf("  channel %0d: DROPPED %0d to %0d, ATOMICS %0d to %0d", k, controllers[k].dropped_low,
                           controllers[k].dropped_high, controllers[k].atomic_acked, controllers[k].atomic_reads));
    for (int node = 0; node < 5; node++) begin
      ring_send(1'b0, node, 8'h02, 8'h00);
      ring_send(1'b0, node, 8'h03, 8'h00);
    end
    ring_wait_idle();
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic port_reset(real length_ns);
    longint t;
    t = now_ps();
    rst_port_n = 1'b0;
    port_reset_low = 1'b1;
    port_effect_done = 1'b0;
    port_fall_edge = port_edge_at(t);
    for (int k = 0; k < 4; k++)
      controllers[k].port_reset_fall(t);
    host_flush();
    wb_flush();
    #(length_ns);
    t = now_ps();
    rst_port_n = 1'b1;
    port_reset_low = 1'b0;
    port_rise_edge = port_edge_at(t) + 1;
    for (int k = 0; k < 4; k++)
      controllers[k].port_reset_rise(t);
    bench_note($sformatf("port reset %0.3f ns, port edges %0d to %0d", length_ns, port_fall_edge, port_rise_edge));
    fork
      check_ready_after_port_reset(port_rise_edge);
    join_none
  endtask

  // Ports may refuse transfers for at most 16 cycles after the pin rises
  task automatic check_ready_after_port_reset(longint rise_edge);
    bit request_seen;
    bit writeback_seen;
    request_seen = 1'b0;
    writeback_seen = 1'b0;
    wait_until(port_edge_time(rise_edge) + 10);
    while (port_edge_now() < rise_edge + 17) begin
      @(posedge clk_port);
      if (!rst_port_n || port_rise_edge != rise_edge)
        return;
      request_seen |= host_req_ready;
      writeback_seen |= wb_ready;
    end
    if (!request_seen)
      bench_fail("host_req_ready not seen high within 16 cycles after the port reset ended");
    if (!writeback_seen)
      bench_fail("wb_ready not seen high within 16 cycles after the port reset ended");
  endtask

  task automatic channel_reset(int channel, real length_ns);
    rst_mc_n[channel] = 1'b0;
    model.channel_reset_fall(channel, now_ps());
    #(length_ns);
    rst_mc_n[channel] = 1'b1;
    model.channel_reset_rise(channel, now_ps());
    bench_note($sformatf("channel %0d reset %0.3f ns", channel, length_ns));
  endtask

  task automatic ring_reset(real length_ns);
    longint ring_edge;
    ring_edge = ring_edge_at(now_ps());
    rst_ring_n = 1'b0;
    ring_reset_low = 1'b1;
    ring_fall_edge = ring_edge;
    begin
      longint due[$];
      foreach (ring_expect[e])
        due.push_back(e);
      foreach (due[i]) begin
        if (due[i] > ring_edge + 4)
          ring_expect.delete(due[i]);
        else if (due[i] > ring_edge)
          ring_expect[due[i]].optional = 1'b1;
      end
    end
    for (int i = 0; i < 5; i++)
      ring_scratch[i] = 8'h00;
    #(length_ns);
    rst_ring_n = 1'b1;
    ring_reset_low = 1'b0;
    ring_rise_edge = ring_edge_at(now_ps()) + 1;
    bench_note($sformatf("ring reset %0.3f ns", length_ns));
  endtask

  // All resets together, each at its own length
  task automatic all_resets(real port_ns, real channel_ns, real ring_ns);
    fork
      port_reset(port_ns);
      channel_reset(0, channel_ns);
      channel_reset(1, channel_ns);
      channel_reset(2, channel_ns);
      channel_reset(3, channel_ns);
      ring_reset(ring_ns);
    join
  endtask

  // ------------------------------------------------------------------
  // Controls and waits

  function automatic void set_controllers(int cmd_pct, int wdata_pct, int read_min, int read_max,
                                          int ack_min, int ack_max, int gap);
    for (int k = 0; k < 4; k++) begin
      controllers[k].cmd_ready_pct = cmd_pct;
      controllers[k].wdata_ready_pct = wdata_pct;
      controllers[k].read_latency_min = read_min;
      controllers[k].read_latency_max = read_max;
      controllers[k].ack_latency_min = ack_min;
      controllers[k].ack_latency_max = ack_max;
      controllers[k].gap_pct = gap;
    end
  endfunction

  function automatic void hold_all(bit reads, bit acks);
    for (int k = 0; k < 4; k++) begin
      controllers[k].hold_reads = reads;
      controllers[k].hold_acks = acks;
    end
  endfunction

  function automatic void release_all(longint at_ps);
    for (int k = 0; k < 4; k++) begin
      controllers[k].hold_reads = 0;
      controllers[k].hold_acks = 0;
      controllers[k].hold_odd_tags = 0;
      controllers[k].release_reads(at_ps);
      controllers[k].release_acks(at_ps);
    end
  endfunction

  function automatic bit quiet();
    if (host_queue.size() != 0 || host_offering || wb_queue.size() != 0 || wb_offering || wb_beat != 0)
      return 0;
    if (model.outstanding != 0 || model.open_writebacks != 0)
      return 0;
    for (int k = 0; k < 4; k++)
      if (!controllers[k].idle())
        return 0;
    return !host_cpl_valid;
  endfunction

  function automatic void dump_state();
    bench_note($sformatf("state: host queue %0d offering %0d ready %0d, writeback queue %0d beat %0d ready %0d, outstanding %0d, open writebacks %0d",
                         host_queue.size(), host_offering, host_req_ready, wb_queue.size(), wb_beat, wb_ready,
                         model.outstanding, model.open_writebacks));
    for (int s = 0; s < 8; s++)
      if (model.streams[s].size() > 0)
        bench_note($sformatf("  stream %0d: %0d waiting, head %s itag %0d answered %0d", s, model.streams[s].size(),
                             model.streams[s][0].describe(), model.streams[s][0].itag, model.streams[s][0].answered));
    for (int k = 0; k < 4; k++)
      bench_note($sformatf("  channel %0d: %0d unanswered, %0d queued, %0d reads waiting, %0d acks waiting",
                           k, controllers[k].outstanding.size(), controllers[k].pending.size(),
                           controllers[k].read_pool.size(), controllers[k].ack_pool.size()));
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk_port);
      waited++;
      if (waited > limit) begin
        dump_state();
        bench_fail($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
      end
    end
  endtask

  task automatic wait_read_command(int channel, line_t line, output mc_command command);
    int waited;
    waited = 0;
    command = controllers[channel].find_read(line);
    while (command == null) begin
      @(posedge clk_mc[channel]);
      waited++;
      if (waited > 400)
        bench_fail($sformatf("read of line %h never reached channel %0d", line, channel));
      command = controllers[channel].find_read(line);
    end
  endtask

  task automatic wait_write_done(int channel, line_t line, output mc_command command);
    int waited;
    waited = 0;
    command = controllers[channel].find_ack(line);
    while (command == null) begin
      @(posedge clk_mc[channel]);
      waited++;
      if (waited > 400)
        bench_fail($sformatf("write of line %h never completed on channel %0d", line, channel));
      command = controllers[channel].find_ack(line);
    end
  endtask

  task automatic wait_outstanding(int count, int limit, string what);
    int waited;
    waited = 0;
    while (model.outstanding < count) begin
      @(posedge clk_port);
      waited++;
      if (waited > limit) begin
        dump_state();
        bench_fail($sformatf("%s: only %0d requests accepted, expected %0d", what, model.outstanding, count));
      end
    end
  endtask

  task automatic wait_accepted(int seq, int limit, string what);
    int waited;
    waited = 0;
    while (model.next_seq < seq) begin
      @(posedge clk_port);
      waited++;
      if (waited > limit) begin
        dump_state();
        bench_fail($sformatf("%s: request %0d not accepted within %0d cycles", what, seq, limit));
      end
    end
  endtask

  function automatic request_rec request_by_seq(int seq);
    foreach (recent_requests[i])
      if (recent_requests[i].seq == seq)
        return recent_requests[i];
    return null;
  endfunction

  // Controller edge whose beat reaches the top at a given clk_port edge, or -1
  function automatic longint mc_edge_for_arrival(int channel, longint arrival);
    longint first;
    first = mc_edge_at(channel, port_edge_time(arrival)) - 8;
    for (longint m = first; m < first + 10; m++)
      if (top_arrival_edge(channel, mc_edge_time(channel, m)) == arrival)
        return m;
    return -1;
  endfunction

  // Start streaming a held read at a controller edge, with its last beat taken four edges later
  function automatic void answer_at(int channel, mc_command command, longint mc_edge);
    command.ready_ps = mc_edge_time(channel, mc_edge);
  endfunction

  // ------------------------------------------------------------------
  // Random traffic

  typedef struct {
    int read_weight;
    int atomic_weight;
    int cas_weight;
    int reserved_weight;
    int wb_pct;
    int hot_pct;
    int queue_depth;
    int streams;
  } traffic_t;

  function automatic line_t pick_line(traffic_t p);
    if (hot_lines.size() > 0 && $urandom_range(99, 0) < p.hot_pct)
      return hot_lines[$urandom_range(hot_lines.size() - 1, 0)];
    return any_line();
  endfunction

  function automatic void push_random_request(traffic_t p);
    int total;
    int pick;
    line_t line;
    int word;
    int stream;
    total = p.read_weight + p.atomic_weight + p.cas_weight + p.reserved_weight;
    pick = $urandom_range(total - 1, 0);
    line = pick_line(p);
    word = $urandom_range(7, 0);
    stream = $urandom_range(p.streams - 1, 0);
    if (pick < p.read_weight) begin
      send_read(line, stream);
    end else if (pick < p.read_weight + p.atomic_weight) begin
      send_request($urandom_range(OP_SWAP, OP_ADD), line, word, stream, edge_operand());
    end else if (pick < p.read_weight + p.atomic_weight + p.cas_weight) begin
      bit [63:0] compare;
      compare = $urandom_range(1, 0) ? model.current_line(line)[64*word +: 64] : edge_operand();
      send_request(OP_CAS, line, word, stream, compare, edge_operand());
    end else begin
      send_request($urandom_range(15, 11), line, word, stream, edge_operand());
    end
  endfunction

  task automatic run_traffic(traffic_t p, int cycles);
    repeat (cycles) begin
      @(posedge clk_port);
      while (host_queue.size() < p.queue_depth)
        push_random_request(p);
      if (wb_queue.size() < 2 && $urandom_range(99, 0) < p.wb_pct)
        send_writeback(pick_line(p), random_data());
    end
  endtask

  function automatic void make_hot_lines(int count);
    hot_lines.delete();
    for (int i = 0; i < count; i++)
      hot_lines.push_back(random_line(i % 4));
  endfunction

  // ------------------------------------------------------------------
  // End of run checks

  // Every tracker entry must be free: sixteen writebacks are taken, the seventeenth is not
  task automatic check_tracker_capacity();
    int start_count;
    hold_all(1'b0, 1'b1);
    start_count = model.accepted_writebacks;
    for (int i = 0; i < 17; i++)
      send_writeback(random_line(i % 4), random_data());
    begin
      int waited;
      waited = 0;
      while (model.accepted_writebacks < start_count + 16) begin
        @(posedge clk_port);
        waited++;
        if (waited > 400) begin
          dump_state();
          bench_fail($sformatf("tracker took only %0d writebacks with every acknowledge held",
                               model.accepted_writebacks - start_count));
        end
      end
    end
    wait_cycles(60);
    if (model.accepted_writebacks != start_count + 16)
      bench_fail("a seventeenth writeback was accepted while all 16 tracker entries were in use");
    release_all(now_ps());
    wait_quiet(2000, "tracker capacity check");
  endtask

  // Every internal tag must be free: 128 reads take them all, two more may
  // wait in the input registers, and the model fails a 131st
  task automatic check_tag_capacity();
    int issued;
    hold_all(1'b1, 1'b0);
    for (int i = 0; i < 131; i++)
      send_read(any_line(), i % 8);
    wait_outstanding(128, 1200, "tag capacity check");
    wait_cycles(60);
    issued = 0;
    for (int k = 0; k < 4; k++)
      issued += controllers[k].outstanding.size();
    bench_note($sformatf("tag capacity: %0d reads accepted with every read held, %0d at the channels",
                         model.outstanding, issued));
    if (issued != 128 || model.outstanding != 130)
      bench_fail($sformatf("tag capacity check: %0d reads at the channels and %0d accepted, expected 128 and 130",
                           issued, model.outstanding));
    release_all(now_ps());
    wait_quiet(4000, "tag capacity check");
  endtask

  task automatic final_checks();
    set_controllers(100, 100, 4, 20, 2, 12, 0);
    release_all(now_ps());
    host_rate_pct = 100;
    wb_rate_pct = 100;
    wb_gap_pct = 0;
    cpl_burst_on = 0;
    cpl_ready_pct = 100;
    wait_quiet(20000, "end of run");
    check_tracker_capacity();
    check_tag_capacity();
    wait_cycles(40);
    if (host_cpl_valid)
      bench_fail("completion offered with no request outstanding");
    foreach (model.lines[line]) begin
      line_data_t actual;
      actual = controllers[channel_of(line)].read_memory(line);
      if (actual != model.lines[line].versions[$])
        bench_fail($sformatf("memory of line %h differs from the reference model", line));
    end
    model.final_check();
    for (int k = 0; k < 4; k++) begin
      controllers[k].final_check();
      bench_note($sformatf("channel %0d served %0d reads and %0d writes", k, controllers[k].reads_done,
                           controllers[k].writes_done));
    end
    ring_wait_idle();
    bench_note($sformatf("totals: %0d reads, %0d atomics, %0d errors, %0d writebacks, %0d parked reads, %0d ring bytes checked",
                         model.completed_reads, model.completed_atomics, model.completed_errors,
                         model.accepted_writebacks, model.parked_reads, ring_packets_checked));
  endtask

  // ------------------------------------------------------------------
  // Run: workload

  // Cycles per line printed from integers and rounded up in the sixth
  // decimal, so that a figure above its limit never prints at the limit
  function automatic string cycles_per_line(longint cycles);
    return $sformatf("%0d.%06d", cycles / THROUGHPUT_WINDOW,
                     ((cycles % THROUGHPUT_WINDOW) * 1000000 + THROUGHPUT_WINDOW - 1) / THROUGHPUT_WINDOW);
  endfunction

  // Run one start of the throughput measurement and return its window in clk_port cycles
  task automatic throughput_start(int start, bit random_streams, output longint window_cycles);
    string streams;
    streams = random_streams ? "streams at random" : "streams in turn";
    wait_quiet(4000, $sformatf("throughput start %0d", start));

    // Fill the host queue past the window so that every tag stays in use
    model.group_done_edges.delete();
    model.group = 1;
    for (int i = 0; i < THROUGHPUT_WARM_UP + THROUGHPUT_WINDOW + 400; i++)
      send_read(any_line(), random_streams ? $urandom_range(7, 0) : i % 8);
    wait_quiet(40000, $sformatf("throughput start %0d", start));
    model.group = 0;
    if (model.group_done_edges.size() < THROUGHPUT_WARM_UP + THROUGHPUT_WINDOW + 300)
      bench_fail($sformatf("throughput start %0d completed too few reads", start));

    // Measure between the 1,000th and the 11,000th completion
    window_cycles = model.group_done_edges[THROUGHPUT_WARM_UP + THROUGHPUT_WINDOW] -
                    model.group_done_edges[THROUGHPUT_WARM_UP];
    bench_note($sformatf("throughput start %0d (%s): %0d reads in %0d clk_port cycles, %s per line",
                         start, streams, THROUGHPUT_WINDOW, window_cycles, cycles_per_line(window_cycles)));
  endtask

  task automatic test_workload();
    traffic_t mixed;
    longint   window_cycles;
    longint   worst_cycles;
    string    over_limit;
    int       isolated_max;
    int       head_max;
    int       hist_before[32];
    bit       gap_reads[$];

    model.measure_latency = 1;

    // R4: throughput with requests waiting on every stream and completions taken at once
    bench_note("R4 throughput phase");
    // A controller model drives a read's first beat at the edge at which its
    // latency ends, and the block takes it one edge later, so the model's
    // latencies are one cycle short of the command-to-beat time.
    set_controllers(100, 100, THROUGHPUT_READ_LATENCY_MIN - 1, THROUGHPUT_READ_LATENCY_MAX - 1, 2, 8, 0);
    // Answer the oldest read whose latency has passed, not a random one
    for (int k = 0; k < 4; k++)
      controllers[k].oldest_first = 1;
    cpl_ready_pct = 100;
    worst_cycles = 0;
    over_limit = "";
    for (int start = 0; start <= THROUGHPUT_RANDOM_STARTS; start++) begin
      throughput_start(start, start > 0, window_cycles);
      if (window_cycles > worst_cycles)
        worst_cycles = window_cycles;
      if (window_cycles > 2 * THROUGHPUT_WINDOW)
        over_limit = $sformatf("%s, start %0d (%s) took %0d", over_limit, start,
                               start > 0 ? "streams at random" : "streams in turn", window_cycles);
    end
    for (int k = 0; k < 4; k++)
      controllers[k].oldest_first = 0;

    // R4: isolated reads at the head of their streams for the latency figure
    bench_note("R4 head latency phase");
    model.phase_latency_max = -1;
    model.phase_latency_count = 0;
    // Leave idle cycles between the read beats of every other read, so that
    // the figure also covers lines that reach the top with gaps
    for (int i = 0; i < 48; i++) begin
      set_controllers(100, 100, 2 + i % 7, 2 + i % 7 + $urandom_range(20, 0), 2, 8, (i % 2) * 50);
      send_read(random_line(i % 4), $urandom_range(7, 0));
      wait_quiet(600, "isolated read");
      wait_cycles($urandom_range(7, 0));
    end
    isolated_max = model.phase_latency_max;
    bench_note($sformatf("isolated reads: %0d measured, largest latency %0d", model.phase_latency_count, isolated_max));

    // Answer each read 1 to 3 clk_mc cycles after its command (model
    // latency 0 to 2), with idle cycles between the beats of one read in
    // four. Those reads are shuffled because isolated reads take the tags
    // in turn, and a fixed pattern would keep them to one tag parity.
    model.phase_latency_max = -1;
    model.phase_latency_count = 0;
    hist_before = model.latency_hist;
    for (int i = 0; i < HEAD_READS; i++)
      gap_reads.push_back(i % 4 == 3);
    gap_reads.shuffle();
    for (int i = 0; i < HEAD_READS; i++) begin
      set_controllers(100, 100, 0, 2, 2, 8, gap_reads[i] ? 50 : 0);
      send_read(any_line(), $urandom_range(7, 0));
      wait_quiet(600, "isolated read");
      wait_cycles($urandom_range(15, 0));
    end
    head_max = model.phase_latency_max;
    bench_note($sformatf("isolated reads answered in 1 to 3 clk_mc cycles: %0d measured, largest latency %0d",
                         model.phase_latency_count, head_max));
    for (int i = 0; i < 32; i++)
      if (model.latency_hist[i] > hist_before[i])
        bench_note($sformatf("  latency %0d: %0d reads", i, model.latency_hist[i] - hist_before[i]));
    if (head_max > isolated_max)
      isolated_max = head_max;

    // R7: sustained mixed traffic with writebacks and parked reads
    bench_note("R7 mixed traffic phase");
    make_hot_lines(24);
    set_controllers(90, 90, 4, 40, 10, 60, 10);
    cpl_ready_pct = 85;
    mixed = '{read_weight: 60, atomic_weight: 12, cas_weight: 4, reserved_weight: 3, wb_pct: 14,
              hot_pct: 50, queue_depth: 3, streams: 8};
    run_traffic(mixed, 3200);
    wait_quiet(6000, "mixed traffic");
    bench_note($sformatf("parked reads so far: %0d", model.parked_reads));
    if (model.parked_reads < 20)
      bench_fail("workload produced fewer than 20 reads behind a tracked writeback");

    $display("FIGURE port_cycles_per_line %s", cycles_per_line(worst_cycles));
    $display("FIGURE head_latency_cycles %0.2f", real'(model.latency_max));
    bench_note($sformatf("head latency over %0d reads: largest %0d (isolated phase %0d)",
                         model.latency_count, model.latency_max, isolated_max));
    for (int i = 0; i < 32; i++)
      if (model.latency_hist[i] > 0)
        bench_note($sformatf("  latency %0d: %0d reads", i, model.latency_hist[i]));
    if (over_limit != "")
      bench_fail($sformatf("throughput above 2 clk_port cycles per line, more than %0d cycles for %0d reads: %s",
                           2 * THROUGHPUT_WINDOW, THROUGHPUT_WINDOW, over_limit.substr(2, over_limit.len() - 1)));
  endtask

  // ------------------------------------------------------------------
  // Run: hazards

  // Reads parked on every tag
  // With one writeback open, 128 reads of its line take every tag, and each
  // read waits on the one tracker entry; only its acknowledge may wake them.
  task automatic parked_reads_on_every_tag(int channel);
    line_t     line;
    mc_command write;
    int        first;
    int        reads_before;
    bench_note($sformatf("reads parked on every tag, channel %0d", channel));
    line = random_line(channel);
    controllers[channel].hold_acks = 1;
    send_writeback(line, random_data());
    wait_write_done(channel, line, write);
    first = model.next_seq;
    reads_before = controllers[channel].line_reads;
    for (int i = 0; i < 128; i++)
      send_read(line, i % 8);
    wait_accepted(first + 128, 1500, "reads parked on every tag");
    wait_cycles(40);
    bench_note($sformatf("128 reads accepted, %0d reached mc%0d before the acknowledge",
                         controllers[channel].line_reads - reads_before, channel));
    write.ready_ps = now_ps();
    controllers[channel].hold_acks = 0;
    wait_quiet(4000, "reads parked on every tag");
    if (controllers[channel].line_reads - reads_before < 128)
      bench_fail($sformatf("only %0d of 128 reads of line %h reached mc%0d", controllers[channel].line_reads - reads_before,
                           line, channel));
  endtask

  task automatic test_hazards();
    traffic_t mixed;
    set_controllers(100, 100, 4, 12, 2, 8, 0);

    // R1: lost wake-up, with the acknowledge placed in each cycle of the read's search
    bench_note("R1 acknowledge swept across the search of a read to its line");
    for (int offset = -6; offset <= 14; offset++) begin
      int        channel;
      line_t     line;
      mc_command write;
      longint    ack_ps;
      channel = (offset + 6) % 4;
      line = random_line(channel);
      controllers[channel].hold_acks = 1;
      send_writeback(line, random_data());
      wait_write_done(channel, line, write);
      ack_ps = mc_edge_time(channel, mc_edge_at(channel, now_ps()) + 30);
      write.ready_ps = ack_ps;
      wait_until(ack_ps + offset * port_period_ps - port_period_ps / 2);
      send_read(line, (offset + 6) % 8);
      wait_quiet(600, $sformatf("R1 offset %0d", offset));
      controllers[channel].hold_acks = 0;
    end

    // R2: four acknowledges reaching the top in one clk_port cycle
    bench_note("R2 four acknowledges in one cycle");
    begin
      int aligned;
      aligned = 0;
      for (int point = 0; point < 8; point++) begin
        line_t     lines [4];
        mc_command writes [4];
        longint    target;
        longint    edges [4];
        bit        found;
        hold_all(1'b0, 1'b1);
        for (int k = 0; k < 4; k++) begin
          lines[k] = random_line(k);
          send_writeback(lines[k], random_data());
        end
        for (int k = 0; k < 4; k++)
          wait_write_done(k, lines[k], writes[k]);
        for (int k = 0; k < 4; k++)
          send_read(lines[k], k + 4 * (point % 2));
        wait_cycles(30);
        target = port_edge_now() + 20 + point;
        found = 0;
        while (!found) begin
          found = 1;
          for (int k = 0; k < 4; k++) begin
            edges[k] = mc_edge_for_arrival(k, target);
            if (edges[k] < 0)
              found = 0;
          end
          if (!found)
            target++;
        end
        aligned++;
        for (int k = 0; k < 4; k++)
          writes[k].ready_ps = mc_edge_time(k, edges[k] - 1);
        wait_quiet(800, $sformatf("R2 point %0d", point));
      end
      hold_all(1'b0, 1'b0);
      bench_note($sformatf("R2: %0d points with all four acknowledges predicted at one clk_port edge", aligned));
    end

    // Two writebacks to one line, then a read; and a read between two writebacks
    bench_note("two writebacks to one line");
    for (int i = 0; i < 8; i++) begin
      int        channel;
      line_t     line;
      mc_command first;
      mc_command second;
      channel = i % 4;
      line = random_line(channel);
      controllers[channel].hold_acks = 1;
      send_writeback(line, random_data());
      if (i >= 4)
        send_read(line, i);
      send_writeback(line, random_data());
      send_read(line, (i + 1) % 8);
      wait_cycles(40);
      wait_write_done(channel, line, first);
      first.ready_ps = now_ps() + 40 * MC_PERIOD_PS;
      wait_cycles(10);
      second = controllers[channel].find_ack(line, first);
      if (second != null)
        second.ready_ps = now_ps() + 5 * MC_PERIOD_PS;
      controllers[channel].hold_acks = 0;
      controllers[channel].release_acks(now_ps() + 60 * MC_PERIOD_PS);
      wait_quiet(800, "two writebacks to one line");
    end

    // All 16 tracker entries in use, with reads parked on some of them
    bench_note("all tracker entries in use");
    begin
      line_t lines [16];
      int start_count;
      hold_all(1'b0, 1'b1);
      start_count = model.accepted_writebacks;
      for (int i = 0; i < 16; i++) begin
        lines[i] = random_line(i % 4);
        send_writeback(lines[i], random_data());
      end
      while (model.accepted_writebacks < start_count + 16)
        @(posedge clk_port);
      for (int i = 0; i < 16; i += 2)
        send_read(lines[i], i % 8);
      for (int i = 0; i < 8; i++)
        send_read(any_line(), i);
      send_writeback(random_line(1), random_data());
      wait_cycles(80);
      if (model.accepted_writebacks != start_count + 16)
        bench_fail("writeback accepted with all 16 tracker entries in use");
      for (int k = 0; k < 4; k++) begin
        controllers[k].hold_acks = 0;
        foreach (controllers[k].ack_pool[i])
          controllers[k].ack_pool[i].ready_ps = now_ps() + longint'($urandom_range(80, 1)) * MC_PERIOD_PS;
      end
      wait_quiet(2000, "full tracker");
    end

    // Reads parked on every tag
    for (int channel = 0; channel < 4; channel += 3)
      parked_reads_on_every_tag(channel);

    // Random hazards on a few lines
    bench_note("random hazards on hot lines");
    make_hot_lines(8);
    set_controllers(80, 80, 2, 30, 1, 40, 20);
    cpl_ready_pct = 80;
    mixed = '{read_weight: 70, atomic_weight: 10, cas_weight: 5, reserved_weight: 2, wb_pct: 25,
              hot_pct: 85, queue_depth: 2, streams: 8};
    wb_gap_pct = 20;
    run_traffic(mixed, 2000);
    wb_gap_pct = 0;
    wait_quiet(6000, "random hazards");
  endtask

  // ------------------------------------------------------------------
  // Run: atomics

  task automatic atomic_after_writeback(int opcode, bit [63:0] old_value, bit [63:0] operand,
                                        bit [63:0] swap, int channel);
    line_t      line;
    line_data_t data;
    int         word;
    word = $urandom_range(7, 0);
    line = random_line(channel);
    data = random_data();
    data[64*word +: 64] = old_value;
    send_writeback(line, data);
    send_request(opcode, line, word, $urandom_range(7, 0), operand, swap);
  endtask

  // At most five requests accepted after an atomic held by a writeback wait inside the block
  function automatic void check_behind_atomic(request_rec atomic, longint release_edge);
    int    behind;
    string edges;
    behind = 0;
    edges = "";
    foreach (recent_requests[i])
      if (recent_requests[i].seq > atomic.seq && recent_requests[i].accept_edge < release_edge) begin
        behind++;
        edges = $sformatf("%s %0d", edges, recent_requests[i].accept_edge);
      end
    if (behind > 5)
      bench_fail($sformatf("%0d requests accepted after %s while it waited for a writeback to its line, before edge %0d (at edges%s)",
                           behind, atomic.describe(), release_edge, edges));
  endfunction

  task automatic test_atomics();
    bit [63:0] values [8];
    traffic_t  mixed;
    values = '{64'h0, 64'h1, 64'hffff_ffff_ffff_ffff, 64'h7fff_ffff_ffff_ffff,
               64'h8000_0000_0000_0000, 64'h8000_0000_0000_0001, 64'h0000_0001_0000_0000,
               64'h1234_5678_9abc_def0};
    set_controllers(100, 100, 2, 10, 1, 6, 0);

    // Every opcode with edge values, each right after a writeback that sets the old value
    bench_note("opcodes with edge values");
    for (int opcode = OP_ADD; opcode <= OP_CAS; opcode++)
      for (int i = 0; i < 8; i++) begin
        bit [63:0] old_value;
        bit [63:0] operand;
        old_value = values[i];
        operand = values[(i * 3 + opcode) % 8];
        if (opcode == OP_CAS && i % 2 == 0)
          operand = old_value;
        atomic_after_writeback(opcode, old_value, operand, values[(i + 5) % 8], i % 4);
        if (i % 4 == 3)
          wait_quiet(1500, "edge values");
      end
    wait_quiet(1500, "edge values");

    // R6: atomic right after a writeback to its line, with the acknowledge held
    bench_note("R6 atomic right after a writeback to its line");
    for (int i = 0; i < 8; i++) begin
      int         channel;
      line_t      line;
      line_data_t data;
      mc_command  write;
      longint     release_edge;
      request_rec atomic;
      channel = i % 4;
      line = random_line(channel);
      data = random_data();
      controllers[channel].hold_acks = 1;
      send_writeback(line, data);
      if (i % 2 == 0)
        wait_cycles(1);
      send_request(i % 3 == 0 ? OP_CAS : OP_ADD, line, i % 8, i % 8, data[64*(i % 8) +: 64], 64'h5);
      for (int j = 0; j < 6; j++)
        send_read(any_line(), (i + j + 1) % 8);
      wait_write_done(channel, line, write);
      wait_cycles(40);
      release_edge = port_edge_now();
      write.ready_ps = now_ps();
      controllers[channel].hold_acks = 0;
      wait_quiet(800, "R6");
      atomic = model.atomics_by_word[{line, 3'(i % 8)}][$];
      if (model.hist(line).writebacks[$].accept_edge <= atomic.accept_edge)
        check_behind_atomic(atomic, release_edge);
    end

    // Several atomics to one word and to one line
    bench_note("atomics to one word and one line");
    for (int round = 0; round < 4; round++) begin
      line_t     line;
      bit [63:0] sum;
      bit [63:0] start;
      line = random_line(round);
      start = model.current_line(line)[0 +: 64];
      sum = 0;
      for (int i = 0; i < 10; i++) begin
        bit [63:0] operand;
        operand = {$urandom, $urandom};
        sum += operand;
        send_request(OP_ADD, line, 0, i % 8, operand);
        send_request(OP_XOR, line, 1 + i % 7, (i + 3) % 8, {$urandom, $urandom});
        if (i % 3 == 0)
          send_read(line, (i + 5) % 8);
      end
      wait_quiet(3000, "atomics to one word");
      if (model.current_line(line)[0 +: 64] != start + sum)
        bench_fail($sformatf("ten adds to line %h word 0 left %h, expected %h", line,
                             model.current_line(line)[0 +: 64], start + sum));
    end

    // More than four atomics in flight on every channel, with compare-and-swap pairs
    bench_note("atomic slots full on every channel");
    set_controllers(100, 100, 10, 40, 4, 20, 0);
    for (int i = 0; i < 48; i++) begin
      line_t line;
      line = random_line(i % 4);
      if (i % 3 == 0)
        send_request(OP_CAS, line, i % 8, i % 8, model.current_line(line)[64*(i % 8) +: 64], {$urandom, $urandom});
      else
        send_request(OP_ADD + i % 9, line, i % 8, i % 8, edge_operand());
    end
    wait_quiet(4000, "atomic slots");

    // Random atomics, reads, writebacks and reserved opcodes on hot lines
    bench_note("random atomics on hot lines");
    make_hot_lines(6);
    set_controllers(85, 85, 2, 30, 2, 30, 15);
    cpl_ready_pct = 80;
    mixed = '{read_weight: 30, atomic_weight: 40, cas_weight: 20, reserved_weight: 10, wb_pct: 8,
              hot_pct: 90, queue_depth: 2, streams: 8};
    run_traffic(mixed, 2000);
    wait_quiet(6000, "random atomics");
  endtask

  // ------------------------------------------------------------------
  // Run: order

  task automatic test_order();
    traffic_t mixed;
    set_controllers(100, 100, 2, 8, 2, 8, 0);

    // R5: reversed returns within a stream
    bench_note("R5 reversed returns within a stream");
    for (int s = 0; s < 8; s++) begin
      line_t     lines [2];
      mc_command reads [2];
      int        channels [2];
      hold_all(1'b1, 1'b0);
      channels[0] = s % 4;
      channels[1] = (s % 2 == 0) ? s % 4 : (s + 1) % 4;
      for (int i = 0; i < 2; i++) begin
        lines[i] = random_line(channels[i]);
        send_read(lines[i], s);
      end
      for (int i = 0; i < 2; i++)
        wait_read_command(channels[i], lines[i], reads[i]);
      reads[1].ready_ps = now_ps() + 4 * MC_PERIOD_PS;
      reads[0].ready_ps = now_ps() + longint'(10 + $urandom_range(30, 0)) * MC_PERIOD_PS;
      hold_all(1'b0, 1'b0);
      wait_quiet(600, "reversed returns");
    end

    // A line that completes while it is neither head nor next
    bench_note("R5 line completing behind head and next");
    for (int s = 0; s < 8; s++) begin
      line_t     lines [4];
      mc_command reads [4];
      hold_all(1'b1, 1'b0);
      for (int i = 0; i < 4; i++) begin
        lines[i] = random_line((s + i) % 4);
        send_read(lines[i], s);
      end
      for (int i = 0; i < 4; i++)
        wait_read_command((s + i) % 4, lines[i], reads[i]);
      for (int i = 0; i < 4; i++)
        reads[i].ready_ps = now_ps() + longint'((3 - i) * (6 + s)) * MC_PERIOD_PS + 2 * MC_PERIOD_PS;
      hold_all(1'b0, 1'b0);
      wait_quiet(600, "completion behind head and next");
    end

    // R5: an append to a stream in the cycle its head leaves
    bench_note("R5 append swept across the pop of the only tag of a stream");
    for (int offset = -3; offset <= 8; offset++) begin
      int        channel;
      line_t     line;
      mc_command read;
      longint    start;
      longint    arrival;
      channel = (offset + 3) % 4;
      line = random_line(channel);
      hold_all(1'b1, 1'b0);
      send_read(line, 3);
      wait_read_command(channel, line, read);
      hold_all(1'b0, 1'b0);
      start = mc_edge_at(channel, now_ps()) + 20;
      answer_at(channel, read, start);
      arrival = top_arrival_edge(channel, mc_edge_time(channel, start + 4));
      wait_until(port_edge_time(arrival + offset - 1) - port_period_ps / 3);
      send_read(random_line((channel + offset + 4) % 4), 3);
      wait_quiet(600, $sformatf("append at offset %0d", offset));
      if (last_request.accept_edge != arrival + offset)
        bench_note($sformatf("append offset %0d accepted at edge %0d, aimed at %0d", offset,
                             last_request.accept_edge, arrival + offset));
    end

    // Ready flag of a stream's next tag: the next completes around the pop of the head
    bench_note("R5 next tag completing around the pop of its head");
    for (int offset = -4; offset <= 6; offset++) begin
      line_t     lines [2];
      mc_command reads [2];
      int        channels [2];
      longint    arrival;
      longint    edge_head;
      longint    edge_next;
      channels[0] = (offset + 4) % 4;
      channels[1] = (offset + 5) % 4;
      hold_all(1'b1, 1'b0);
      for (int i = 0; i < 2; i++) begin
        lines[i] = random_line(channels[i]);
        send_read(lines[i], 6);
      end
      for (int i = 0; i < 2; i++)
        wait_read_command(channels[i], lines[i], reads[i]);
      hold_all(1'b0, 1'b0);
      arrival = port_edge_now() + 40;
      edge_head = -1;
      while (edge_head < 0) begin
        edge_head = mc_edge_for_arrival(channels[0], arrival);
        edge_next = mc_edge_for_arrival(channels[1], arrival + 2 + offset);
        if (edge_next < 0)
          edge_head = -1;
        if (edge_head < 0)
          arrival++;
      end
      answer_at(channels[0], reads[0], edge_head - 4);
      answer_at(channels[1], reads[1], edge_next - 4);
      wait_quiet(600, $sformatf("next tag at offset %0d", offset));
    end

    // R3: a head read whose halves arrive in each of the four bank slot phases
    bench_note("R3 head reads arriving in each slot phase");
    begin
      int seen [4][4][2];
      int covered;
      covered = 0;
      foreach (seen[a, b, c])
        seen[a][b][c] = 0;
      for (int channel = 0; channel < 4; channel++)
        for (int phase = 0; phase < 4; phase++) begin
          line_t     lines [3];
          mc_command reads [3];
          longint    arrival;
          hold_all(1'b1, 1'b0);
          for (int i = 0; i < 3; i++) begin
            lines[i] = random_line(channel);
            send_read(lines[i], i);
          end
          for (int i = 0; i < 3; i++)
            wait_read_command(channel, lines[i], reads[i]);
          hold_all(1'b0, 1'b0);
          arrival = port_edge_now() + 30;
          arrival += (phase - arrival % 4 + 4) % 4;
          for (int i = 0; i < 3; i++) begin
            longint m;
            m = mc_edge_for_arrival(channel, arrival);
            while (m < 0) begin
              arrival += 4;
              m = mc_edge_for_arrival(channel, arrival);
            end
            answer_at(channel, reads[i], m - 4);
            seen[channel][arrival % 4][reads[i].id[0]]++;
            arrival += 24;
          end
          wait_quiet(600, "slot phase");
        end
      foreach (seen[a, b, c])
        if (seen[a][b][c] > 0)
          covered++;
      bench_note($sformatf("R3: %0d of 32 combinations of channel, arrival edge modulo 4 and tag parity", covered));
    end

    // Random out-of-order traffic
    bench_note("random out-of-order returns");
    set_controllers(90, 90, 1, 60, 2, 20, 30);
    cpl_ready_pct = 90;
    mixed = '{read_weight: 85, atomic_weight: 8, cas_weight: 3, reserved_weight: 4, wb_pct: 5,
              hot_pct: 20, queue_depth: 3, streams: 3};
    make_hot_lines(16);
    run_traffic(mixed, 2500);
    wait_quiet(6000, "random order");
  endtask

  // ------------------------------------------------------------------
  // Run: backpressure

  task automatic test_backpressure();
    traffic_t mixed;
    set_controllers(50, 50, 20, 120, 10, 80, 25);
    cpl_ready_pct = 40;
    host_rate_pct = 70;
    wb_rate_pct = 60;
    wb_gap_pct = 30;
    make_hot_lines(32);
    mixed = '{read_weight: 70, atomic_weight: 10, cas_weight: 5, reserved_weight: 5, wb_pct: 10,
              hot_pct: 30, queue_depth: 4, streams: 8};
    bench_note("random backpressure on every interface");
    run_traffic(mixed, 3500);

    bench_note("completions refused in long bursts");
    host_rate_pct = 100;
    wb_gap_pct = 0;
    cpl_burst_on = 20;
    cpl_burst_off = 150;
    set_controllers(70, 70, 4, 40, 4, 30, 10);
    run_traffic(mixed, 2000);
    cpl_burst_on = 0;
    cpl_ready_pct = 60;
    wait_quiet(8000, "backpressure");
    bench_note($sformatf("cycles with all 128 tags in use: %0d", cycles_all_tags));
    if (cycles_all_tags == 0)
      bench_fail("backpressure run never had all 128 internal tags in use");
  endtask

  // ------------------------------------------------------------------
  // Run: ring

  task automatic test_ring();
    traffic_t mixed;

    bench_note("every register of every node");
    for (int node = 0; node < 5; node++) begin
      bit [7:0] value;
      value = 8'($urandom_range(255, 1));
      ring_send(1'b0, node, 8'h00, 8'h00);
      ring_send(1'b0, node, 8'h01, 8'h00);
      ring_send(1'b1, node, 8'h01, value);
      ring_send(1'b0, node, 8'h01, 8'h5a);
      ring_send(1'b0, node, 8'h02, 8'h00);
      ring_send(1'b0, node, 8'h03, 8'h00);
      ring_send(1'b0, node, 8'h04, 8'hff);
      ring_send(1'b0, node, 8'hff, 8'h11);
      ring_send(1'b1, node, 8'h40, 8'h77);
      ring_send(1'b0, node, 8'h40, 8'h00);
    end
    ring_wait_idle();

    bench_note("packets for nodes beyond the ring, and packets already done");
    for (int hop = 5; hop < 8; hop++) begin
      ring_send(1'b0, hop, 8'h00, 8'h33);
      ring_send(1'b1, hop, 8'h01, 8'h44);
    end
    ring_send(1'b0, 0, 8'h00, 8'h12, 1'b1);
    ring_send(1'b1, 2, 8'h01, 8'h99, 1'b1);
    for (int node = 0; node < 5; node++)
      ring_send(1'b0, node, 8'h01, 8'h00);
    ring_wait_idle();

    bench_note("counters after errors and atomics");
    set_controllers(100, 100, 2, 20, 2, 10, 0);
    for (int i = 0; i < 300; i++)
      send_request(11 + i % 5, any_line(), i % 8, i % 8);
    for (int i = 0; i < 40; i++)
      send_request(OP_ADD + i % 10, random_line(i % 4), i % 8, i % 8, edge_operand(), edge_operand());
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          ring_send(1'b0, i % 5, 8'h00, 8'h00);
          ring_send(1'b0, i % 5, 8'h01, 8'h00);
        end
      end
    join_none
    wait_quiet(6000, "counter traffic");
    ring_wait_idle();
    ring_read_counters();
    if (model.errors_taken != 300)
      bench_fail($sformatf("bench counted %0d error completions, expected 300", model.errors_taken));

    bench_note("ring traffic alongside mixed traffic");
    make_hot_lines(16);
    mixed = '{read_weight: 60, atomic_weight: 15, cas_weight: 5, reserved_weight: 10, wb_pct: 10,
              hot_pct: 40, queue_depth: 2, streams: 8};
    fork
      run_traffic(mixed, 1500);
      begin
        for (int i = 0; i < 30; i++) begin
          ring_send(1'b1, i % 5, 8'h01, 8'($urandom));
          ring_send(1'b0, i % 5, 8'h01, 8'h00);
          ring_send(1'b0, (i + 2) % 5, 8'h00, 8'h00);
        end
      end
    join
    wait_quiet(6000, "ring with traffic");
    ring_wait_idle();
    ring_read_counters();

    // Ring reset in the middle of a packet, then an access in the first cycle after it
    bench_note("ring reset in the middle of a packet");
    ring_send(1'b1, 3, 8'h01, 8'hc3);
    while (ring_next_byte != 1)
      @(posedge clk_ring);
    #(RING_PERIOD_PS / 3000.0);
    fork
      ring_reset(55.0);
      run_traffic(mixed, 40);
    join
    ring_send(1'b0, 0, 8'h00, 8'h00);
    repeat (20)
      @(posedge clk_ring);
    for (int node = 0; node < 5; node++) begin
      ring_send(1'b0, node, 8'h00, 8'h00);
      ring_send(1'b0, node, 8'h01, 8'h00);
    end
    ring_wait_idle();
    wait_quiet(4000, "after ring reset");
    ring_read_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: reset_port

  // Writebacks behind a burst held across a port reset
  // The held burst keeps its buffered beats; later writebacks load only after it.
  task automatic writebacks_behind_held_burst(int channel, int beats);
    line_t lines [3];
    controllers[channel].wdata_stall_after = beats;
    lines[0] = random_line(channel);
    send_writeback(lines[0], random_data());
    while (controllers[channel].write_wait.size() == 0 ||
           controllers[channel].write_wait[0].beats != beats)
      @(posedge clk_mc[channel]);
    wait_cycles(3);
    #(0.23);
    port_reset(10.0 + 1.5 * beats);
    for (int i = 1; i < 3; i++) begin
      lines[i] = random_line(channel);
      send_writeback(lines[i], random_data());
    end
    wait_cycles(40);
    controllers[channel].wdata_stall_after = -1;
    wait_quiet(1000, "writebacks behind a burst held across a port reset");
    for (int i = 0; i < 3; i++)
      send_read(lines[i], i);
    wait_quiet(800, "reads after writebacks behind a held burst");
  endtask

  // Atomic write acknowledged in the drain
  // DROPPED counts the acknowledge of an atomic write issued before the reset.
  task automatic atomic_ack_in_drain(int channel, int round);
    line_t     line;
    mc_command write;
    int        low;
    // Channel reset first, so that DROPPED is known exactly
    channel_reset(channel, 10.0);
    wait_cycles(40);
    line = random_line(channel);
    controllers[channel].hold_acks = 1;
    send_request(OP_ADD, line, round % 8, round % 8, edge_operand());
    wait_write_done(channel, line, write);
    if (write.kind != CMD_ATOMIC_WRITE)
      bench_fail($sformatf("ADD to line %h: first write to reach mc%0d was not its atomic write", line, channel));
    wait_cycles(20);
    low = controllers[channel].dropped_low;
    port_reset(10.0 + 0.5 * round);
    write.ready_ps = now_ps() + longint'(8 + 6 * round) * MC_PERIOD_PS;
    controllers[channel].hold_acks = 0;
    wait_quiet(1500, "atomic write acknowledged in the drain");
    if (controllers[channel].dropped_low != low + 1 || controllers[channel].dropped_high != low + 1)
      bench_fail($sformatf("channel %0d: DROPPED expected %0d to %0d, not exactly the one acknowledge in the drain (%0d)",
                           channel, controllers[channel].dropped_low, controllers[channel].dropped_high, low + 1));
    ring_read_counters();
  endtask

  // Atomic writes of every slot acknowledged in the drain
  // With the acknowledges held, each ADD keeps its slot busy, so the four ADDs
  // take slots 0 to 3 and DROPPED must count every slot's acknowledge.
  task automatic atomic_acks_in_all_slots(int channel, int round);
    line_t     lines [4];
    mc_command writes [4];
    int        low;
    channel_reset(channel, 10.0);
    wait_cycles(40);
    controllers[channel].hold_acks = 1;
    for (int s = 0; s < 4; s++) begin
      lines[s] = random_line(channel);
      send_request(OP_ADD, lines[s], (s + round) % 8, s, edge_operand());
    end
    for (int s = 0; s < 4; s++) begin
      wait_write_done(channel, lines[s], writes[s]);
      if (writes[s].kind != CMD_ATOMIC_WRITE || writes[s].id[1:0] != 2'(s))
        bench_fail($sformatf("ADD %0d to line %h: the first write to reach mc%0d was id %h, not the atomic write of slot %0d",
                             s, lines[s], channel, writes[s].id, s));
    end
    wait_cycles(20);
    low = controllers[channel].dropped_low;
    port_reset(10.0 + 0.5 * round);

    // Release the acknowledges in a rotated order, a few cycles apart
    for (int s = 0; s < 4; s++)
      writes[(s + round) % 4].ready_ps = now_ps() + longint'(6 + 3 * s) * MC_PERIOD_PS;
    controllers[channel].hold_acks = 0;
    wait_quiet(1500, "atomic writes of every slot acknowledged in the drain");
    if (controllers[channel].dropped_low != low + 4 || controllers[channel].dropped_high != low + 4)
      bench_fail($sformatf("channel %0d: DROPPED expected %0d to %0d, not exactly the four acknowledges in the drain (%0d)",
                           channel, controllers[channel].dropped_low, controllers[channel].dropped_high, low + 4));
    ring_read_counters();
  endtask

  task automatic test_reset_port();
    traffic_t mixed;
    make_hot_lines(16);
    mixed = '{read_weight: 70, atomic_weight: 12, cas_weight: 5, reserved_weight: 3, wb_pct: 12,
              hot_pct: 40, queue_depth: 3, streams: 8};

    // Port reset alone in mid-traffic; requests keep being offered through it
    bench_note("port reset in mid-traffic");
    set_controllers(90, 90, 4, 40, 4, 30, 10);
    for (int i = 0; i < 3; i++) begin
      fork
        run_traffic(mixed, 600);
        begin
          wait_cycles(200 + 80 * i);
          #(0.137 * (i + 1));
          port_reset(12.0 + 5.0 * i);
        end
      join
      wait_quiet(6000, "after port reset in traffic");
    end

    // Old read data returned for a new read after a port reset. With tags
    // handed out lowest first the new read gets the old read's tag and id, and
    // a different id is reported. The stale answer must never reach the host.
    bench_note("stale read answered after a port reset, new read on the same channel and tag");
    set_controllers(100, 100, 2, 6, 2, 6, 0);
    for (int i = 0; i < 4; i++) begin
      line_t     old_line;
      line_t     new_line;
      mc_command old_read;
      mc_command new_read;
      int        channel;
      channel = i;
      port_reset(15.0);
      wait_cycles(20);
      old_line = random_line(channel);
      new_line = random_line(channel);
      hold_all(1'b1, 1'b0);
      send_read(old_line, 2);
      wait_read_command(channel, old_line, old_read);
      #(0.21);
      port_reset(10.0 + i);
      hold_all(1'b0, 1'b0);
      send_read(new_line, 2);
      wait_cycles(30);
      if (controllers[channel].find_read(new_line) != null)
        bench_fail("channel issued a new read before the read from before the port reset was answered");
      if (i % 2 == 0)
        old_read.ready_ps = now_ps();
      else
        old_read.ready_ps = now_ps() + 20 * MC_PERIOD_PS;
      wait_read_command(channel, new_line, new_read);
      if (new_read.id != old_read.id)
        bench_note($sformatf("note: new read got id %h, old read had %h; lowest-free tag allocation not seen",
                             new_read.id, old_read.id));
      wait_quiet(800, "stale read after port reset");
    end

    // Port reset while a write burst is half sent: the controller must get all four beats
    bench_note("port reset during a write burst");
    for (int beats = 0; beats < 4; beats++) begin
      int        channel;
      line_t     line;
      channel = (beats + 1) % 4;
      line = random_line(channel);
      controllers[channel].wdata_stall_after = beats;
      send_writeback(line, random_data());
      while (controllers[channel].write_wait.size() == 0 ||
             controllers[channel].write_wait[0].beats != beats)
        @(posedge clk_mc[channel]);
      wait_cycles(3);
      #(0.31);
      fork
        port_reset(10.0 + 2.0 * beats);
        begin
          #(4.0);
          controllers[channel].wdata_stall_after = -1;
        end
      join
      send_read(line, beats);
      wait_quiet(800, "write burst across a port reset");
    end

    // Writebacks behind a burst held across a port reset
    bench_note("writebacks behind a burst held across a port reset");
    for (int beats = 0; beats < 4; beats++)
      writebacks_behind_held_burst(3, beats);

    // Atomic write acknowledged in the drain
    bench_note("atomic write acknowledged in the drain after a port reset");
    for (int round = 0; round < 3; round++)
      atomic_ack_in_drain(round == 2 ? 2 : 0, round);
    bench_note("atomic writes of all four slots acknowledged in the drain");
    for (int round = 0; round < 2; round++)
      atomic_acks_in_all_slots(round == 1 ? 1 : 0, round);

    // Port reset with atomics in flight
    bench_note("port reset with atomics in flight");
    set_controllers(100, 100, 6, 20, 4, 20, 0);
    for (int i = 0; i < 12; i++)
      send_request(OP_ADD + i % 10, random_line(i % 4), i % 8, i % 8, edge_operand(), edge_operand());
    wait_cycles(12);
    #(0.43);
    port_reset(10.0);
    wait_quiet(1500, "atomics across a port reset");

    // An access in the first cycle after the port reset ends
    bench_note("access in the first cycle after a port reset");
    for (int i = 0; i < 3; i++) begin
      fork
        port_reset(10.0 + 0.3 * i);
        begin
          #(9.0);
          send_read(any_line(), 1);
          send_writeback(any_line(), random_data());
        end
      join
      wait_quiet(800, "first access after port reset");
      if (last_request.accept_edge > port_rise_edge + 16)
        bench_fail("first request after the port reset was taken more than 16 cycles after it ended");
    end

    bench_note("DROPPED counters");
    ring_read_counters();
    run_traffic(mixed, 500);
    wait_quiet(6000, "end of port reset run");
  endtask

  // ------------------------------------------------------------------
  // Run: reset_channel

  // Woken reads at a channel reset
  // Reads parked on a writeback of channel 0 are woken by its acknowledge while
  // completions of other channels keep the tag table's read port busy, and
  // channel 0 is reset a swept number of cycles later, while woken reads wait
  // for re-dispatch.
  task automatic woken_reads_at_channel_reset(int delay);
    line_t     line;
    mc_command write;
    int        first;
    int        reads_after;
    line = random_line(0);
    for (int k = 1; k < 4; k++)
      controllers[k].hold_reads = 1;
    controllers[0].hold_acks = 1;
    first = model.next_seq;
    for (int i = 0; i < 48; i++)
      send_read(random_line(1 + i % 3), 4 + i % 4);
    send_writeback(line, random_data());
    wait_write_done(0, line, write);
    for (int i = 0; i < 32; i++)
      send_read(line, i % 4);
    wait_accepted(first + 80, 800, "woken reads at a channel reset");
    wait_cycles(30);

    // Start the other channels' completions, then the acknowledge and the reset
    for (int k = 1; k < 4; k++) begin
      controllers[k].hold_reads = 0;
      controllers[k].release_reads(now_ps());
    end
    wait_cycles(12);
    write.ready_ps = now_ps();
    wait_cycles(delay);
    #(0.13);
    channel_reset(0, 10.0);
    reads_after = controllers[0].line_reads;
    controllers[0].hold_acks = 0;
    wait_quiet(3000, $sformatf("woken reads at a channel reset, delay %0d", delay));
    wait_cycles(40);
    if (controllers[0].line_reads != reads_after)
      bench_fail($sformatf("%0d line reads reached mc0 after the channel reset, delay %0d",
                           controllers[0].line_reads - reads_after, delay));
  endtask

  task automatic test_reset_channel();
    traffic_t mixed;
    make_hot_lines(16);
    mixed = '{read_weight: 70, atomic_weight: 10, cas_weight: 5, reserved_weight: 5, wb_pct: 12,
              hot_pct: 30, queue_depth: 3, streams: 8};
    set_controllers(100, 100, 4, 30, 4, 30, 0);

    // R8: each channel reset with all 128 tags in use, held reads standing in
    // for long-latency reads in flight, and an access in the first cycle after
    for (int channel = 0; channel < 4; channel++) begin
      bench_note($sformatf("R8 channel %0d reset with all tags in use", channel));
      hold_all(1'b1, 1'b0);
      controllers[channel].hold_acks = 1;
      for (int i = 0; i < 4; i++)
        send_writeback(random_line(channel), random_data());
      send_writeback(random_line((channel + 1) % 4), random_data());
      for (int i = 0; i < 136; i++)
        send_read(any_line(), i % 8);
      wait_outstanding(128, 1500, "filling every tag");
      wait_cycles(20);
      #(0.27 + 0.11 * channel);
      fork
        channel_reset(channel, 20.0);
        begin
          #(19.9);
          send_read(random_line(channel), 7);
        end
      join
      for (int k = 0; k < 4; k++)
        controllers[k].hold_reads = 0;
      release_all(now_ps() + 200 * MC_PERIOD_PS);
      wait_quiet(6000, "channel reset with every tag in use");
      ring_read_counters();
    end

    // Ready flag of a stream's next tag, channel-reset variant: head on
    // channel 1, next on channel 0, and channel 0 reset under them
    bench_note("head on channel 1, next on channel 0, channel 0 reset");
    for (int offset = 0; offset < 6; offset++) begin
      line_t     head_line;
      mc_command head_read;
      head_line = random_line(1);
      hold_all(1'b1, 1'b0);
      send_read(head_line, 5);
      send_read(random_line(0), 5);
      send_read(random_line(2), 5);
      wait_read_command(1, head_line, head_read);
      wait_cycles(10);
      fork
        channel_reset(0, 10.0 + offset);
        begin
          #(2.0 * offset);
          head_read.ready_ps = now_ps();
        end
      join
      release_all(now_ps());
      wait_quiet(1000, "next tag errored by a channel reset");
    end

    // Late controller returns after a channel reset: the reset swept across
    // a read's return crossing, then new reads that reuse the failed tags
    bench_note("channel reset swept across a return crossing");
    for (int step = 0; step < 14; step++) begin
      int        channel;
      line_t     line;
      mc_command read;
      longint    start;
      channel = step % 4;
      line = random_line(channel);
      hold_all(1'b1, 1'b0);
      send_read(line, 4);
      wait_read_command(channel, line, read);
      hold_all(1'b0, 1'b0);
      start = mc_edge_at(channel, now_ps()) + 6;
      answer_at(channel, read, start);
      wait_until(mc_edge_time(channel, start) + longint'(step) * 700 + 211);
      fork
        channel_reset(channel, 10.0);
        begin
          #(10.5);
          for (int i = 0; i < 6; i++)
            send_read(random_line(channel), i);
        end
      join
      wait_quiet(1000, "late returns after a channel reset");
    end

    // Woken reads at a channel reset
    bench_note("woken reads of channel 0 at its reset");
    set_controllers(100, 100, 4, 12, 2, 8, 0);
    for (int delay = 4; delay <= 28; delay += 3)
      woken_reads_at_channel_reset(delay);

    // Each channel reset alone in mid-traffic
    bench_note("channel resets in mid-traffic");
    set_controllers(85, 85, 4, 60, 4, 40, 15);
    cpl_ready_pct = 80;
    for (int channel = 0; channel < 4; channel++) begin
      fork
        run_traffic(mixed, 500);
        begin
          wait_cycles(250);
          #(0.19 * (channel + 1));
          channel_reset(channel, 14.0 + channel);
        end
      join
      wait_quiet(6000, "after channel reset in traffic");
    end
    ring_read_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: reset_min

  task automatic recovery_check(int channel, string what);
    line_t line;
    line = random_line(channel);
    send_writeback(line, random_data());
    send_read(line, 0);
    send_request(OP_ADD, line, 2, 1, 64'h3);
    send_read(random_line((channel + 1) % 4), 2);
    wait_quiet(1500, what);
  endtask

  task automatic minimum_reset(int kind, int channel);
    case (kind)
      0: port_reset(10.0);
      1: channel_reset(channel, 10.0);
      default: all_resets(10.0, 10.0, 40.0);
    endcase
  endtask

  // Shift mode between the falls and rises of every reset
  // The resets fall in functional mode and are held through a shift of random
  // scan data on scan_clk. They rise at their minimum lengths after the return
  // to functional mode, and the block must then work as after any reset. The
  // completion and ring outputs are not checked until every reset has risen,
  // because a netlist's scan chains shift random data through their registers.
  task automatic shift_then_reset(int cycles);
    real shift_ns;
    shift_ns = 8.0 + 10.0 * cycles + 2.0;
    shifting = 1'b1;
    fork
      all_resets(shift_ns + 10.0, shift_ns + 10.0, shift_ns + 40.0);
      begin
        #(8.0);
        scan_mode = 1'b1;
        scan_enable = 1'b1;
        repeat (cycles) begin
          scan_in = 20'($urandom);
          #(5.0);
          scan_clk = 1'b1;
          #(5.0);
          scan_clk = 1'b0;
        end
        #(2.0);
        scan_enable = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
      end
    join
    shifting = 1'b0;
    bench_note($sformatf("%0d scan_clk cycles in shift mode, resets held %0.1f ns", cycles, shift_ns + 10.0));
  endtask

  task automatic test_reset_min();
    set_controllers(100, 100, 2, 4, 2, 4, 0);

    bench_note("each reset alone and all together at their minimum lengths");
    port_reset(10.0);
    recovery_check(0, "after minimum port reset");
    for (int k = 0; k < 4; k++) begin
      channel_reset(k, 10.0);
      recovery_check(k, "after minimum channel reset");
    end
    ring_reset(40.0);
    repeat (20)
      @(posedge clk_ring);
    for (int node = 0; node < 5; node++)
      ring_send(1'b0, node, 8'h01, 8'h00);
    ring_wait_idle();
    all_resets(10.0, 10.0, 40.0);
    recovery_check(2, "after all resets together");

    // Shift mode, then the minimum resets in functional mode
    bench_note("shift mode with every reset held");
    for (int i = 0; i < 2; i++) begin
      shift_then_reset(8 + 4 * i);
      repeat (20)
        @(posedge clk_ring);
      for (int node = 0; node < 5; node++)
        ring_send(1'b0, node, 8'h01, 8'h00);
      recovery_check(1 + i, "after shift mode");
      ring_wait_idle();
    end

    // Reset asserted in each cycle of a command crossing into a channel
    bench_note("minimum resets swept across a command crossing");
    for (int step = 0; step < 18; step++) begin
      int     channel;
      longint accepted;
      channel = step % 4;
      send_read(random_line(channel), 3);
      send_writeback(random_line(channel), random_data());
      while (host_queue.size() > 0)
        @(posedge clk_port);
      accepted = now_ps();
      wait_until(accepted + longint'(step) * 640 + 173);
      minimum_reset(step % 3, channel);
      recovery_check(channel, $sformatf("command crossing step %0d", step));
    end

    // Reset asserted in each cycle of a return crossing out of a channel
    bench_note("minimum resets swept across a return crossing");
    for (int step = 0; step < 18; step++) begin
      int        channel;
      line_t     line;
      mc_command read;
      longint    start;
      channel = (step + 1) % 4;
      line = random_line(channel);
      hold_all(1'b1, 1'b0);
      send_read(line, 5);
      wait_read_command(channel, line, read);
      hold_all(1'b0, 1'b0);
      start = mc_edge_at(channel, now_ps()) + 4;
      answer_at(channel, read, start);
      wait_until(mc_edge_time(channel, start) + longint'(step) * 610 + 97);
      minimum_reset((step + 1) % 3, channel);
      recovery_check(channel, $sformatf("return crossing step %0d", step));
    end

    // Acknowledge crossing
    bench_note("minimum resets swept across an acknowledge crossing");
    for (int step = 0; step < 9; step++) begin
      int        channel;
      line_t     line;
      mc_command write;
      channel = (step + 2) % 4;
      line = random_line(channel);
      controllers[channel].hold_acks = 1;
      send_writeback(line, random_data());
      wait_write_done(channel, line, write);
      controllers[channel].hold_acks = 0;
      write.ready_ps = mc_edge_time(channel, mc_edge_at(channel, now_ps()) + 4);
      wait_until(write.ready_ps + longint'(step) * 830 + 59);
      minimum_reset(step % 3, channel);
      recovery_check(channel, $sformatf("acknowledge crossing step %0d", step));
    end
    ring_read_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: parity

  // Tag of a held line read, from its identifier, or -1
  function automatic int held_read_tag(line_t line);
    mc_command command;
    command = controllers[channel_of(line)].find_read(line);
    if (command == null || command.kind != CMD_LINE_READ)
      return -1;
    return int'(command.id[6:0]);
  endfunction

  // Release held reads, except line reads of odd tags
  function automatic void release_even_reads(int channel, longint at_ps);
    controllers[channel].hold_reads = 0;
    foreach (controllers[channel].read_pool[i])
      if (controllers[channel].read_pool[i].ready_ps == NEVER &&
          !(controllers[channel].read_pool[i].kind == CMD_LINE_READ && controllers[channel].read_pool[i].id[0]))
        controllers[channel].read_pool[i].ready_ps = at_ps;
  endfunction

  // Fill of every tag with the odd tags on stream 7
  // The interface page leaves the order of tags open, so a first fill after a
  // port reset learns each request's tag from its read identifier. A second fill
  // of the same lines after another port reset puts the requests that got odd
  // tags on stream 7 and the others on streams 0 to 6. Requests that get another
  // tag the second time are reported, and the case runs with the tags it got.
  task automatic fill_odd_tags_on_one_stream();
    line_t lines [128];
    int    tags [128];
    int    mismatched;
    hold_all(1'b1, 1'b0);
    port_reset(10.0);
    wait_cycles(20);
    for (int i = 0; i < 128; i++) begin
      lines[i] = any_line();
      send_read(lines[i], i % 8);
    end
    wait_outstanding(128, 1500, "parity fill, first pass");
    wait_cycles(40);
    for (int i = 0; i < 128; i++)
      tags[i] = held_read_tag(lines[i]);
    release_all(now_ps());
    wait_quiet(4000, "parity fill, first pass");

    hold_all(1'b1, 1'b0);
    port_reset(10.0);
    wait_cycles(20);
    for (int i = 0; i < 128; i++)
      send_read(lines[i], (tags[i] % 2 == 1) ? 7 : i % 7);
    wait_outstanding(128, 1500, "parity fill");
    wait_cycles(40);
    mismatched = 0;
    for (int i = 0; i < 128; i++)
      if (held_read_tag(lines[i]) != tags[i] || tags[i] < 0)
        mismatched++;
    if (mismatched > 0)
      bench_note($sformatf("note: %0d requests got another tag in the second fill; the case runs with the tags it got",
                           mismatched));
  endtask

  task automatic test_parity();
    // Return buffer overflow with same-parity tags: with the odd tags held on
    // stream 7, every later read gets an even tag, whose halves land in banks 0
    // and 1.
    bench_note("return buffers: even tags at full rate, completions released in bursts");
    set_controllers(100, 100, 1, 2, 1, 4, 0);
    fill_odd_tags_on_one_stream();
    for (int k = 0; k < 4; k++) begin
      controllers[k].hold_odd_tags = 1;
      release_even_reads(k, now_ps());
    end
    cpl_burst_on = 24;
    cpl_burst_off = 70;
    repeat (2600) begin
      @(posedge clk_port);
      while (host_queue.size() < 4)
        send_read(any_line(), $urandom_range(6, 0));
    end
    cpl_burst_on = 0;
    cpl_ready_pct = 100;
    release_all(now_ps());
    wait_quiet(6000, "parity run");
  endtask

  // ------------------------------------------------------------------
  // Run: protocol, the bench cases of the protocol models, on channel 0

  // Parked reads at a channel reset
  task automatic parked_reads_at_channel_reset();
    line_t     line;
    mc_command write;
    int        first;
    int        reads_before;
    int        reads_after;
    int        errors_before;
    int        dropped_low;
    int        dropped_high;
    bit        parked;
    bench_note("parked reads at a channel reset");
    line = random_line(0);
    controllers[0].hold_acks = 1;
    send_writeback(line, random_data());
    wait_write_done(0, line, write);
    first = model.next_seq;
    reads_before = controllers[0].line_reads;
    for (int i = 0; i < 40; i++) begin
      send_read(line, i % 8);
      host_queue[$].tag = 16'h4000 + 16'(i);
    end
    wait_accepted(first + 40, 400, "parked reads");
    wait_cycles(30);
    // Reads sent on with the writeback unacknowledged break no port rule, but
    // leave nothing parked to test
    parked = (controllers[0].line_reads == reads_before);
    if (!parked)
      bench_note($sformatf("%0d reads reached mc0 before the writeback was acknowledged",
                           controllers[0].line_reads - reads_before));
    errors_before = model.completed_errors;
    dropped_low = model.wb_dropped_low;
    dropped_high = model.wb_dropped_high;
    channel_reset(0, 10.0);
    reads_after = controllers[0].line_reads;
    controllers[0].hold_acks = 0;
    wait_quiet(2000, "parked reads at a channel reset");
    wait_cycles(60);
    if (controllers[0].line_reads != reads_after)
      bench_fail($sformatf("%0d line reads reached mc0 after the channel reset with no read outstanding on channel 0",
                           controllers[0].line_reads - reads_after));
    if (parked && model.completed_errors - errors_before != 40)
      bench_fail($sformatf("%0d of 40 parked reads completed with an error after the channel reset",
                           model.completed_errors - errors_before));
    if (model.wb_dropped_low - dropped_low != 1 || model.wb_dropped_high - dropped_high != 1)
      bench_fail("the unacknowledged writeback was not the one writeback dropped by the channel reset");
    for (int i = 0; i < 8; i++)
      send_read(line, i);
    wait_quiet(1000, "reads after parked reads failed");
    ring_read_counters();
  endtask

  // Acknowledge while S2 stalls, one point of the sweep
  task automatic stalled_acknowledge(int count, int delay);
    line_t     line;
    mc_command write;
    int        first;
    int        waited;
    line = random_line(0);
    controllers[0].hold_acks = 1;
    send_writeback(line, random_data());
    wait_write_done(0, line, write);
    controllers[0].cmd_stall = 1;
    repeat (2)
      @(posedge clk_mc[0]);
    first = model.next_seq;
    for (int i = 0; i < count; i++)
      send_read(random_line(0), i % 8);
    send_read(line, (count + delay) % 8);
    waited = 0;
    while (model.next_seq <= first + count && waited < count + 40) begin
      @(posedge clk_port);
      waited++;
    end
    wait_cycles(delay);
    write.ready_ps = now_ps();
    wait_cycles(16);
    controllers[0].cmd_stall = 0;
    controllers[0].hold_acks = 0;
    wait_quiet(1500, $sformatf("acknowledge while S2 stalls, %0d reads ahead, delay %0d", count, delay));
  endtask

  // Acknowledge while S2 stalls
  task automatic acknowledge_while_stalled();
    int first;
    int capacity;
    int still;
    int seen;
    bench_note("acknowledge while S2 stalls: requests taken with mc0_cmd_ready low");
    controllers[0].cmd_stall = 1;
    first = model.next_seq;
    for (int i = 0; i < 160; i++)
      send_read(random_line(0), i % 8);
    still = 0;
    seen = model.next_seq;
    while (still < 60) begin
      @(posedge clk_port);
      still = (model.next_seq == seen) ? still + 1 : 0;
      seen = model.next_seq;
    end
    capacity = model.next_seq - first;
    controllers[0].cmd_stall = 0;
    wait_quiet(4000, "requests behind a stalled channel");
    bench_note($sformatf("host_req_ready stays low after %0d requests", capacity));
    if (capacity > STALL_SWEEP_MAX) begin
      bench_note($sformatf("sweep limited to %0d requests ahead", STALL_SWEEP_MAX));
      capacity = STALL_SWEEP_MAX;
    end
    // The last six counts, where the queue fills as the read reaches S2, get
    // every delay, and each count below gets one.
    bench_note($sformatf("acknowledge while S2 stalls: 0 to %0d reads ahead", capacity));
    for (int count = 0; count <= capacity; count++)
      if (count >= capacity - 5) begin
        bench_note($sformatf("acknowledge while S2 stalls: %0d reads ahead, delays 0 to 8", count));
        for (int delay = 0; delay <= 8; delay++)
          stalled_acknowledge(count, delay);
      end else begin
        stalled_acknowledge(count, count % 9);
      end
    check_tracker_capacity();
  endtask

  // Atomic behind two writebacks, acknowledged three cycles apart
  task automatic atomic_behind_two_writebacks(int round);
    line_t      line;
    line_data_t data [2];
    mc_command  writes [2];
    int         word;
    bit [63:0]  operand;
    int         first;
    int         atomics_before;
    longint     release_edge;
    longint     last_ack_ps;
    request_rec atomic;
    line = random_line(0);
    word = (round * 3 + 1) % 8;
    operand = {$urandom, $urandom};
    controllers[0].hold_acks = 1;
    for (int i = 0; i < 2; i++) begin
      data[i] = random_data();
      send_writeback(line, data[i]);
    end
    wait_write_done(0, line, writes[0]);
    writes[1] = null;
    while (writes[1] == null) begin
      @(posedge clk_mc[0]);
      writes[1] = controllers[0].find_ack(line, writes[0]);
    end
    first = model.next_seq;
    atomics_before = controllers[0].atomic_log.size();
    send_request(OP_ADD, line, word, round % 8, operand);
    for (int i = 0; i < 6; i++)
      send_read(random_line(1 + i % 3), (round + i + 1) % 8);
    wait_accepted(first + 1, 200, "atomic behind two writebacks");
    wait_cycles(30);
    if (controllers[0].atomic_log.size() != atomics_before)
      bench_fail("atomic command reached mc0 while two writebacks to its line were unacknowledged");
    release_edge = port_edge_now();
    writes[round % 2].ready_ps = now_ps();
    writes[1 - round % 2].ready_ps = now_ps() + 3 * MC_PERIOD_PS;
    controllers[0].hold_acks = 0;
    wait_quiet(1500, "atomic behind two writebacks");
    atomic = request_by_seq(first);
    check_behind_atomic(atomic, release_edge);
    last_ack_ps = writes[0].writeback.ack_ps;
    if (writes[1].writeback.ack_ps > last_ack_ps)
      last_ack_ps = writes[1].writeback.ack_ps;
    for (int i = atomics_before; i < controllers[0].atomic_log.size(); i++)
      if (controllers[0].atomic_log[i].kind == CMD_ATOMIC_READ && controllers[0].atomic_log[i].line == line &&
          controllers[0].atomic_log[i].issued_ps <= last_ack_ps)
        bench_fail($sformatf("atomic read of line %h reached mc0 at %0d ps, before the second acknowledge at %0d ps",
                             line, controllers[0].atomic_log[i].issued_ps, last_ack_ps));
    if (atomic.errored || atomic.old_value != data[1][64*word +: 64])
      bench_fail($sformatf("%s returned %h, expected the second writeback's word %h", atomic.describe(),
                           atomic.old_value, data[1][64*word +: 64]));
    if (controllers[0].read_memory(line)[64*word +: 64] != data[1][64*word +: 64] + operand)
      bench_fail($sformatf("word %0d of line %h holds %h after the ADD, expected %h", word, line,
                           controllers[0].read_memory(line)[64*word +: 64], data[1][64*word +: 64] + operand));
  endtask

  // Atomic held at a channel reset: the flush wins over the hold
  task automatic atomic_held_at_channel_reset(int round);
    line_t      line;
    mc_command  write;
    int         first;
    int         atomics_before;
    int         atomics_after;
    request_rec atomic;
    line = random_line(0);
    controllers[0].hold_acks = 1;
    send_writeback(line, random_data());
    wait_write_done(0, line, write);
    first = model.next_seq;
    atomics_before = controllers[0].atomic_log.size();
    send_request(OP_ADD, line, round % 8, 2, edge_operand());
    for (int i = 0; i < 6; i++)
      send_read(random_line(1 + i % 3), i);
    wait_accepted(first + 1, 200, "atomic held at a channel reset");
    wait_cycles(20 + 5 * round);
    if (controllers[0].atomic_log.size() != atomics_before)
      bench_fail("atomic command reached mc0 while a writeback to its line was unacknowledged");
    channel_reset(0, 10.0 + 0.37 * round);
    atomics_after = controllers[0].atomic_log.size();
    controllers[0].hold_acks = 0;
    wait_quiet(1500, "atomic held at a channel reset");
    wait_cycles(40);
    atomic = request_by_seq(first);
    if (!atomic.errored)
      bench_fail($sformatf("%s, held by a writeback at the channel reset, completed without an error", atomic.describe()));
    if (controllers[0].atomic_log.size() != atomics_after)
      bench_fail($sformatf("atomic command for line %h reached mc0 after the channel reset",
                           controllers[0].atomic_log[$].line));
  endtask

  // Requests around a channel reset
  task automatic requests_around_channel_reset(real length_ns);
    line_t  line;
    int     first;
    int     count;
    int     failed;
    real    last_failed;
    line = random_line(0);
    first = model.next_seq;
    count = int'(length_ns * 1000.0) / int'(port_period_ps) + 24;
    fork
      channel_reset(0, length_ns);
      for (int i = 0; i < count; i++) begin
        send_read(line, i % 8);
        @(posedge clk_port);
      end
    join
    wait_quiet(2000, "requests around a channel reset");
    failed = 0;
    last_failed = -1000.0;
    foreach (recent_requests[i])
      if (recent_requests[i].seq >= first && recent_requests[i].errored) begin
        real after;
        failed++;
        after = real'(port_edge_time(recent_requests[i].accept_edge) - model.channel_rise_ps[0]) / real'(port_period_ps);
        if (after > last_failed)
          last_failed = after;
      end
    bench_note($sformatf("%0d of %0d reads failed, the last accepted %0.2f clk_port cycles after rst_mc0_n rose",
                         failed, model.next_seq - first, last_failed));
  endtask

  // Atomic at a port reset
  task automatic atomic_at_port_reset(int round);
    line_t     line;
    int        word;
    bit [63:0] operand;
    bit [63:0] old_value;
    mc_command read;
    int        writes_before;
    line = random_line(0);
    word = (round * 5 + 2) % 8;
    operand = {$urandom, $urandom};
    old_value = model.current_line(line)[64*word +: 64];
    controllers[0].hold_reads = 1;
    send_request(OP_ADD, line, word, 3, operand);
    wait_read_command(0, line, read);
    if (read.kind != CMD_ATOMIC_READ)
      bench_fail($sformatf("ADD to line %h reached mc0 as command id %h", line, read.id));
    wait_cycles(4);
    writes_before = controllers[0].atomic_writes_after_reset;
    fork
      port_reset(10.0);
      if (round == 0) begin
        #(6.0);
        read.ready_ps = now_ps();
      end
    join
    controllers[0].hold_reads = 0;
    if (round == 1)
      read.ready_ps = now_ps();
    else if (round == 2)
      read.ready_ps = now_ps() + 40 * MC_PERIOD_PS;
    wait_cycles(20);
    for (int i = 0; i < 4; i++)
      send_read(line, i);
    wait_quiet(1500, "atomic at a port reset");
    if (controllers[0].atomic_writes_after_reset != writes_before + 1)
      bench_fail($sformatf("ADD to line %h, whose read reached mc0 before the port reset, did not write its result",
                           line));
    if (controllers[0].read_memory(line)[64*word +: 64] != old_value + operand)
      bench_fail($sformatf("word %0d of line %h holds %h after an ADD started before a port reset, expected %h",
                           word, line, controllers[0].read_memory(line)[64*word +: 64], old_value + operand));
  endtask

  task automatic test_protocol();
    set_controllers(100, 100, 4, 12, 2, 8, 0);
    parked_reads_at_channel_reset();

    bench_note("atomic behind two writebacks");
    for (int round = 0; round < 4; round++)
      atomic_behind_two_writebacks(round);

    bench_note("atomic held at a channel reset");
    for (int round = 0; round < 3; round++)
      atomic_held_at_channel_reset(round);

    bench_note("requests around a channel reset");
    requests_around_channel_reset(10.0);
    requests_around_channel_reset(10.47);

    bench_note("atomic at a port reset");
    for (int round = 0; round < 3; round++)
      atomic_at_port_reset(round);

    acknowledge_while_stalled();
    test_atomic_reset();
    ring_read_counters();
  endtask

  // ------------------------------------------------------------------
  // Run: read_starve

  // A read of a line that keeps being written back must complete this many
  // clk_port cycles after the acknowledge of the last writeback that it must
  // see. From that acknowledge at the controller: the acknowledge reaches the
  // top (7), the read is re-dispatched (4) and crosses into the channel (5)
  // behind at most one writeback of the stream, whose beats go first (12), it
  // is answered after at most 6 clk_mc cycles with four beats (15), its last
  // beat reaches the top (7), and both completion beats leave (8), 58 cycles
  // in all. The interface does not bound the block's own command path, so the
  // bound adds one period of the stream (14).
  localparam int STARVE_BOUND = 72;

  request_rec starve_reads[$];
  longint     starve_cutoffs[$];
  bit         starve_stream_on = 1'b0;
  int         starve_worst = 0;

  // Wait until the middle of the cycle two edges before a transfer edge, so
  // that whatever is queued then transfers at that edge
  task automatic wait_offer_edge(longint transfer_edge);
    wait_until(port_edge_time(transfer_edge - 2) + port_period_ps / 2);
  endtask

  // Send a writeback of a line at every period-th edge, until stopped
  task automatic writeback_stream(line_t line, longint first_edge, int period);
    longint transfer_edge;
    transfer_edge = first_edge;
    while (starve_stream_on) begin
      wait_offer_edge(transfer_edge);
      if (!starve_stream_on)
        break;
      send_writeback(line, random_data());
      transfer_edge += period;
    end
  endtask

  // Watch a read of a streamed line. It may wait for every writeback to its
  // line accepted up to the cutoff edge, and must complete within the bound
  // after the last acknowledge among them.
  function automatic void watch_read(request_rec r, longint cutoff);
    starve_reads.push_back(r);
    starve_cutoffs.push_back(cutoff);
  endfunction

  function automatic bit check_watched_read(request_rec r, longint cutoff, longint now_edge);
    line_hist h;
    longint   base;
    wb_rec    last;
    int       written;
    h = model.hist(r.line);
    base = r.accept_edge;
    last = null;
    foreach (h.writebacks[i]) begin
      wb_rec w;
      w = h.writebacks[i];
      if (w.accept_edge > cutoff || w.risky)
        continue;
      if (!w.acked) begin
        if (now_edge > w.accept_edge + 600)
          bench_fail($sformatf("writeback %0d to line %h, accepted at edge %0d, not acknowledged 600 cycles later",
                               w.seq, w.line, w.accept_edge));
        return 0;
      end
      if (port_edge_at(w.ack_ps) > base) begin
        base = port_edge_at(w.ack_ps);
        last = w;
      end
    end
    if (r.finish_edge >= 0) begin
      if (r.finish_edge - base > starve_worst)
        starve_worst = int'(r.finish_edge - base);
      return 1;
    end
    if (now_edge <= base + STARVE_BOUND)
      return 0;
    written = 0;
    foreach (h.writebacks[i])
      if (h.writebacks[i].accept_edge > r.accept_edge && h.writebacks[i].version >= 0)
        written++;
    dump_state();
    bench_fail($sformatf("%s not complete %0d cycles after %s (edge %0d, bound %0d); its read %s, and %0d later writebacks of its line have been written since",
                         r.describe(), now_edge - base,
                         last == null ? "its acceptance" : $sformatf("the acknowledge of writeback %0d", last.seq),
                         base, STARVE_BOUND,
                         r.itag < 0 ? $sformatf("was never issued to channel %0d", r.channel) : "was issued",
                         written));
    return 0;
  endfunction

  task automatic watch_reads();
    forever begin
      @(posedge clk_port);
      #(0.01);
      for (int i = starve_reads.size() - 1; i >= 0; i--)
        if (check_watched_read(starve_reads[i], starve_cutoffs[i], port_edge_now())) begin
          starve_reads.delete(i);
          starve_cutoffs.delete(i);
        end
    end
  endtask

  // Request accepted as the given sequence number, once it is
  task automatic accepted_request(int seq, output request_rec r);
    wait_accepted(seq + 1, 400, "directed request");
    r = request_by_seq(seq);
  endtask

  // Report how the writebacks of a streamed line overlapped
  function automatic void stream_summary(line_t line, longint from_edge);
    line_hist h;
    int       count;
    int       overlapped;
    int       most_open;
    h = model.hist(line);
    count = 0;
    overlapped = 0;
    most_open = 0;
    foreach (h.writebacks[i]) begin
      int open_now;
      if (h.writebacks[i].accept_edge < from_edge)
        continue;
      count++;
      if (i > 0 && (!h.writebacks[i - 1].acked ||
                    port_edge_at(h.writebacks[i - 1].ack_ps) >= h.writebacks[i].accept_edge))
        overlapped++;
      open_now = 0;
      foreach (h.writebacks[j])
        if (h.writebacks[j].accept_edge <= h.writebacks[i].accept_edge &&
            (!h.writebacks[j].acked || port_edge_at(h.writebacks[j].ack_ps) >= h.writebacks[i].accept_edge))
          open_now++;
      if (open_now > most_open)
        most_open = open_now;
    end
    bench_note($sformatf("  %0d writebacks of line %h, %0d accepted before the one ahead was acknowledged, at most %0d tracked at once",
                         count, line, overlapped, most_open));
  endfunction

  // Reads on stream 0 while a line is streamed: a read of the line and a read
  // of another channel each round
  task automatic poll_stream_zero(line_t line, int rounds, int spacing);
    for (int i = 0; i < rounds; i++) begin
      int         seq;
      request_rec r;
      wait_cycles(spacing);
      seq = model.next_seq;
      send_read(line, 0);
      send_read(random_line((channel_of(line) + 1 + i % 3) % 4), 0);
      accepted_request(seq, r);
      watch_read(r, r.accept_edge);
    end
  endtask

  // Data of a read: the given writeback's or a later one's
  function automatic void expect_data_from(request_rec r, wb_rec first, string what);
    line_hist h;
    bit       seen;
    h = model.hist(r.line);
    seen = 0;
    foreach (h.writebacks[i])
      if (h.writebacks[i].seq >= first.seq && h.writebacks[i].data == r.data)
        seen = 1;
    if (!seen)
      bench_fail($sformatf("%s: %s returned data of no writeback from %0d on", what, r.describe(), first.seq));
  endfunction

  // The input of the issue: W1 and W2 to a line, a read of it on stream 0 and
  // a read of another channel on stream 1, then a writeback of the line every
  // 14 cycles, each accepted before the one ahead is acknowledged
  task automatic starve_base(int channel, bit streamed);
    line_t      line;
    longint     start;
    int         seq;
    request_rec read;
    wb_rec      second;
    line = random_line(channel);
    start = port_edge_now() + 4;
    wait_offer_edge(start);
    send_writeback(line, random_data());
    wait_offer_edge(start + 12);
    send_writeback(line, random_data());
    wait_offer_edge(start + 18);
    seq = model.next_seq;
    send_read(line, 0);
    send_read(random_line((channel + 2) % 4), 1);
    if (streamed) begin
      starve_stream_on = 1'b1;
      fork
        writeback_stream(line, start + 32, 14);
      join_none
    end
    accepted_request(seq, read);
    second = model.hist(line).writebacks[1];
    if (model.hist(line).writebacks[0].accept_edge != start || second.accept_edge != start + 12 ||
        read.accept_edge != start + 18)
      bench_note($sformatf("note: W1, W2 and the read accepted at edges %0d, %0d and %0d, aimed at %0d, %0d and %0d",
                           model.hist(line).writebacks[0].accept_edge, second.accept_edge, read.accept_edge,
                           start, start + 12, start + 18));
    watch_read(read, read.accept_edge);
    if (streamed)
      poll_stream_zero(line, 8, 40);
    while (read.finish_edge < 0)
      @(posedge clk_port);
    bench_note($sformatf("  read of line %h accepted at edge %0d, completed at edge %0d, W2 acknowledged near edge %0d",
                         line, read.accept_edge, read.finish_edge, port_edge_at(second.ack_ps)));
    starve_stream_on = 1'b0;
    wait_quiet(2000, "read of a streamed line");
    expect_data_from(read, second, "read behind W1 and W2");
    if (streamed)
      stream_summary(line, start);
  endtask

  // The read parks on a writeback whose acknowledge is late, and the stream
  // starts while it is parked
  task automatic starve_parked(int channel);
    line_t      line;
    mc_command  write;
    longint     start;
    int         seq;
    request_rec read;
    wb_rec      first;
    line = random_line(channel);
    controllers[channel].hold_acks = 1;
    send_writeback(line, random_data());
    wait_write_done(channel, line, write);
    first = model.hist(line).writebacks[$];
    seq = model.next_seq;
    send_read(line, 0);
    accepted_request(seq, read);
    write.ready_ps = now_ps() + 70 * MC_PERIOD_PS;
    controllers[channel].hold_acks = 0;
    wait_cycles(12);
    start = port_edge_now() + 3;
    starve_stream_on = 1'b1;
    fork
      writeback_stream(line, start, 14);
    join_none
    watch_read(read, read.accept_edge);
    poll_stream_zero(line, 6, 40);
    while (read.finish_edge < 0)
      @(posedge clk_port);
    bench_note($sformatf("  read of line %h accepted at edge %0d, completed at edge %0d, its writeback acknowledged near edge %0d",
                         line, read.accept_edge, read.finish_edge, port_edge_at(first.ack_ps)));
    starve_stream_on = 1'b0;
    wait_quiet(2000, "parked read of a streamed line");
    expect_data_from(read, first, "parked read");
    stream_summary(line, start);
  endtask

  // A writeback accepted in the same cycle as the read, which the read must
  // see, and the stream behind it
  task automatic starve_same_cycle(int channel);
    line_t      line;
    longint     start;
    int         seq;
    request_rec read;
    wb_rec      same;
    line = random_line(channel);
    start = port_edge_now() + 4;
    wait_offer_edge(start);
    seq = model.next_seq;
    send_writeback(line, random_data());
    send_read(line, 0);
    starve_stream_on = 1'b1;
    fork
      writeback_stream(line, start + 6, 14);
    join_none
    accepted_request(seq, read);
    same = model.hist(line).writebacks[0];
    if (same.accept_edge != read.accept_edge)
      bench_fail($sformatf("writeback and read of line %h accepted at edges %0d and %0d, not in one cycle",
                           line, same.accept_edge, read.accept_edge));
    watch_read(read, read.accept_edge);
    poll_stream_zero(line, 6, 40);
    while (read.finish_edge < 0)
      @(posedge clk_port);
    bench_note($sformatf("  read of line %h accepted with its writeback at edge %0d, completed at edge %0d",
                         line, read.accept_edge, read.finish_edge));
    starve_stream_on = 1'b0;
    wait_quiet(2000, "read with a writeback in its cycle");
    expect_data_from(read, same, "read with a writeback in its cycle");
    stream_summary(line, start);
  endtask

  // The read waits behind an atomic that holds the request port, while the
  // stream starts. Once the atomic goes on, the read may also wait for the
  // writebacks tracked when it reaches the search.
  task automatic starve_behind_atomic(int channel);
    line_t      line;
    line_t      atomic_line;
    mc_command  write;
    longint     start;
    int         seq;
    request_rec read;
    atomic_line = random_line((channel + 1) % 4);
    line = random_line(channel);
    controllers[(channel + 1) % 4].hold_acks = 1;
    send_writeback(atomic_line, random_data());
    wait_write_done((channel + 1) % 4, atomic_line, write);
    seq = model.next_seq;
    send_request(OP_ADD, atomic_line, 3, 5, 64'h11);
    send_read(line, 0);
    accepted_request(seq + 1, read);
    start = port_edge_now() + 3;
    starve_stream_on = 1'b1;
    fork
      writeback_stream(line, start, 14);
    join_none
    wait_cycles(50);
    write.ready_ps = now_ps();
    controllers[(channel + 1) % 4].hold_acks = 0;
    while (!write.writeback.acked)
      @(posedge clk_port);
    watch_read(read, port_edge_at(write.writeback.ack_ps) + 16);
    poll_stream_zero(line, 4, 40);
    while (read.finish_edge < 0)
      @(posedge clk_port);
    bench_note($sformatf("  read of line %h accepted at edge %0d behind a held atomic, released near edge %0d, completed at edge %0d",
                         line, read.accept_edge, port_edge_at(write.writeback.ack_ps), read.finish_edge));
    starve_stream_on = 1'b0;
    wait_quiet(2000, "read behind a held atomic");
    stream_summary(line, start);
  endtask

  // Check that a writeback took the lowest free tracker entry
  function automatic void expect_entry(mc_command write, int entry, string what);
    if (int'(write.id[3:0]) != entry)
      bench_fail($sformatf("%s of line %h took tracker entry %0d, not the lowest free entry %0d",
                           what, write.line, write.id[3:0], entry));
  endfunction

  // Read behind two writebacks of its line, acknowledged in either order
  // Writebacks of other lines hold the entries below the youngest entry of the
  // line. The second writeback of the line then takes the entry above it, and
  // is acknowledged last, or takes entry 0 once that is freed, and is
  // acknowledged first. Either way the read must wait for both acknowledges.
  task automatic read_behind_chained_writebacks(int youngest, bit below);
    int         channel;
    line_t      line;
    line_t      fillers [$];
    mc_command  filler_writes [$];
    mc_command  first;
    mc_command  second;
    mc_command  early;
    mc_command  late;
    int         seq;
    int         waited;
    request_rec read;
    wb_rec      second_wb;
    channel = youngest % 4;
    line = random_line(channel);
    hold_all(1'b0, 1'b1);

    // Fill the entries below the youngest
    for (int e = 0; e < youngest; e++) begin
      fillers.push_back(random_line(e % 4));
      send_writeback(fillers[e], random_data());
    end
    send_writeback(line, random_data());
    for (int e = 0; e < youngest; e++) begin
      mc_command write;
      wait_write_done(e % 4, fillers[e], write);
      expect_entry(write, e, "filler writeback");
      filler_writes.push_back(write);
    end
    wait_write_done(channel, line, first);
    expect_entry(first, youngest, "first writeback");

    // Free entry 0 for the second writeback
    if (below) begin
      filler_writes[0].ready_ps = now_ps();
      while (filler_writes[0].writeback == null || !filler_writes[0].writeback.acked)
        @(posedge clk_port);
      wait_cycles(20);
    end

    // Send the second writeback and the read
    send_writeback(line, random_data());
    waited = 0;
    second = controllers[channel].find_ack(line, first);
    while (second == null) begin
      @(posedge clk_mc[channel]);
      waited++;
      if (waited > 400)
        bench_fail($sformatf("second write of line %h never completed on channel %0d", line, channel));
      second = controllers[channel].find_ack(line, first);
    end
    expect_entry(second, below ? 0 : youngest + 1, "second writeback");
    second_wb = model.hist(line).writebacks[$];
    seq = model.next_seq;
    send_read(line, youngest % 8);
    accepted_request(seq, read);
    watch_read(read, read.accept_edge);
    wait_cycles(20);

    // Acknowledge the two writebacks apart
    early = below ? second : first;
    late = below ? first : second;
    early.ready_ps = now_ps();
    late.ready_ps = now_ps() + 40 * MC_PERIOD_PS;
    waited = 0;
    while (read.finish_edge < 0) begin
      @(posedge clk_port);
      waited++;
      if (waited > 600) begin
        dump_state();
        bench_fail($sformatf("read of line %h behind entries %0d and %0d not complete 600 cycles after the first acknowledge",
                             line, first.id[3:0], second.id[3:0]));
      end
    end
    bench_note($sformatf("  entries %0d and %0d, %s acknowledged first: read accepted at edge %0d, complete at edge %0d, last acknowledge near edge %0d",
                         first.id[3:0], second.id[3:0], below ? "second" : "first", read.accept_edge, read.finish_edge,
                         port_edge_at(late.writeback.ack_ps)));
    release_all(now_ps());
    wait_quiet(2000, "read behind chained writebacks");
    expect_data_from(read, second_wb, "read behind chained writebacks");

    // Let the last releases reach the tracker
    wait_cycles(20);
  endtask

  task automatic test_read_starve();
    set_controllers(100, 100, 2, 6, 24, 24, 0);
    fork
      watch_reads();
    join_none

    bench_note("reads of a line with two writebacks ahead, no stream");
    for (int channel = 0; channel < 4; channel += 3)
      starve_base(channel, 1'b0);

    bench_note("reads of a line written back every 14 cycles, W1 and W2 ahead");
    for (int channel = 1; channel < 4; channel++)
      starve_base(channel, 1'b1);

    bench_note("stream starting while the read is parked");
    for (int channel = 0; channel < 2; channel++)
      starve_parked(channel);

    bench_note("stream with a writeback in the read's cycle");
    for (int channel = 2; channel < 4; channel++)
      starve_same_cycle(channel);

    bench_note("stream while the read waits behind a held atomic");
    starve_behind_atomic(0);

    bench_note("reads behind two writebacks of their line acknowledged in either order, youngest entry 0 to 15");
    for (int youngest = 0; youngest < 16; youngest++) begin
      if (youngest < 15)
        read_behind_chained_writebacks(youngest, 1'b0);
      if (youngest > 0)
        read_behind_chained_writebacks(youngest, 1'b1);
    end

    bench_note($sformatf("largest wait after the last acknowledge: %0d cycles of %0d", starve_worst, STARVE_BOUND));
  endtask

  // ------------------------------------------------------------------
  // Run: atomic_reset, also part of the protocol run

  // Atomic write cut off by a channel reset
  // The controller answers the atomic's read at once and holds back either the
  // write data (wdata_ready low) or, once it has all four beats, the
  // acknowledge. The channel reset then takes the write or its acknowledge
  // with it, so the atomic must complete with an error.
  task automatic atomic_write_at_channel_reset(int channel, int opcode, bit data_taken, int round);
    line_t      line;
    int         word;
    int         stream;
    int         seq;
    bit [63:0]  operand;
    bit [63:0]  old_value;
    mc_command  write;
    request_rec atomic;
    line = random_line(channel);
    word = (round * 3 + 2) % 8;
    stream = round % 8;
    old_value = model.current_line(line)[64*word +: 64];
    operand = (opcode == OP_CAS) ? old_value : {$urandom, $urandom};
    controllers[channel].read_latency_min = 1;
    controllers[channel].read_latency_max = 1;
    if (data_taken)
      controllers[channel].hold_acks = 1;
    else
      controllers[channel].hold_wdata = 1;
    seq = model.next_seq;
    send_request(opcode, line, word, stream, operand, {$urandom, $urandom});
    send_read(random_line((channel + 1) % 4), stream);
    accepted_request(seq, atomic);

    // Wait for the write command, and for all its beats if they are taken
    write = null;
    while (write == null) begin
      @(posedge clk_mc[channel]);
      foreach (controllers[channel].outstanding[id])
        if (controllers[channel].outstanding[id].kind == CMD_ATOMIC_WRITE &&
            controllers[channel].outstanding[id].line == line &&
            (!data_taken || controllers[channel].outstanding[id].beats == 4))
          write = controllers[channel].outstanding[id];
      if (port_edge_now() > atomic.accept_edge + 400)
        bench_fail($sformatf("%s: its write never reached channel %0d", atomic.describe(), channel));
    end
    wait_cycles(40);
    bench_note($sformatf("  %s, write %s at the reset", atomic.describe(),
                         data_taken ? "taken and not acknowledged" : "waiting for wdata_ready"));
    channel_reset(channel, 10.0);
    controllers[channel].hold_acks = 0;
    controllers[channel].hold_wdata = 0;
    controllers[channel].read_latency_min = 2;
    controllers[channel].read_latency_max = 6;
    wait_quiet(1500, "atomic write at a channel reset");
    if (!atomic.errored)
      bench_fail($sformatf("%s completed without error, but its write was not acknowledged when the channel reset took effect",
                           atomic.describe()));
    if (!data_taken && controllers[channel].read_memory(line)[64*word +: 64] != old_value)
      bench_fail($sformatf("word %0d of line %h changed, although the controller never took the write data", word, line));

    // The channel works on after the reset
    send_request(OP_ADD, line, word, stream, 64'h1);
    send_read(line, stream);
    wait_quiet(1500, "atomic after a channel reset");
  endtask

  task automatic test_atomic_reset();
    int opcodes [3];
    opcodes = '{OP_ADD, OP_SMAX, OP_CAS};
    set_controllers(100, 100, 2, 6, 2, 6, 0);
    bench_note("atomic whose write data is held at a channel reset");
    for (int round = 0; round < 4; round++)
      atomic_write_at_channel_reset(round, opcodes[round % 3], 1'b0, round);
    bench_note("atomic whose write is taken and not acknowledged at a channel reset");
    for (int round = 4; round < 8; round++)
      atomic_write_at_channel_reset(round % 4, opcodes[round % 3], 1'b1, round);
  endtask

  // ------------------------------------------------------------------
  // Main

  task automatic start_bench();
    real period_ns;
    period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns))
      port_period_ps = longint'(period_ns * 1000.0);
    if (test_name == "workload")
      watchdog_ns = WORKLOAD_WATCHDOG_NS;
    void'($urandom(seed));
    model = new;
    for (int k = 0; k < 4; k++)
      controllers[k] = new(k, model);
    bench_note($sformatf("test %s, seed %0d, clk_port period %0d ps", test_name, seed, port_period_ps));
    fork
      run_port_clock();
      run_mc_clock(0);
      run_mc_clock(1);
      run_mc_clock(2);
      run_mc_clock(3);
      run_ring_clock();
    join_none
    fork
      begin
        #(watchdog_ns * 1.0);
        dump_state();
        bench_fail($sformatf("watchdog: run %s did not finish in %0d ns", test_name, watchdog_ns));
      end
    join_none

    // Hold every reset past its minimum with the clocks running, then release
    // them apart so that the monitors start from a known state.
    port_reset_low = 1'b1;
    port_fall_edge = -1;
    ring_reset_low = 1'b1;
    ring_fall_edge = -1;
    #(30.0);
    rst_mc_n = 4'hf;
    #(5.0);
    rst_port_n = 1'b1;
    port_reset_low = 1'b0;
    port_effect_done = 1'b1;
    port_rise_edge = port_edge_now() + 1;
    #(40.0);
    rst_ring_n = 1'b1;
    ring_reset_low = 1'b0;
    ring_rise_edge = ring_edge_at(now_ps()) + 1;
    @(posedge clk_ring);
    @(posedge clk_port);
    bench_live = 1'b1;
    repeat (20)
      @(posedge clk_ring);
  endtask

  initial begin
    start_bench();
    case (test_name)
      "workload":      test_workload();
      "hazards":       test_hazards();
      "atomics":       test_atomics();
      "order":         test_order();
      "backpressure":  test_backpressure();
      "ring":          test_ring();
      "reset_port":    test_reset_port();
      "reset_channel": test_reset_channel();
      "reset_min":     test_reset_min();
      "parity":        test_parity();
      "protocol":      test_protocol();
      "read_starve":   test_read_starve();
      "atomic_reset":  test_atomic_reset();
      default:         bench_fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    if (!bench_failed) begin
      bench_note($sformatf("run %s finished", test_name));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
