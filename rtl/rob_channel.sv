// Channel partition

module rob_channel #(
  parameter int CROSSING_DEPTH = 10
) (
  input  logic         clk_port,
  input  logic         clk_mc,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_port_n,
  input  logic         rst_mc_n,
  input  logic         rst_ring_n,
  input  logic         scan_mode,
  input  logic         scan_enable,
  // Scan chains are stitched in the layout, so scan_in has no reader in RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // Top side, clk_port
  input  logic         top_cmd_valid,
  input  logic [1:0]   top_cmd_kind,
  input  logic [39:0]  top_cmd_line,
  input  logic [6:0]   top_cmd_tag,
  input  logic [3:0]   top_cmd_op,
  input  logic [2:0]   top_cmd_word,
  input  logic [127:0] top_cmd_operand,
  output logic         top_cmd_credit,
  input  logic         top_wdata_valid,
  input  logic [127:0] top_wdata_data,
  output logic         top_wdata_credit,
  output logic         top_ret_valid,
  output logic [6:0]   top_ret_tag,
  output logic [1:0]   top_ret_beat,
  output logic         top_ret_last,
  output logic [127:0] top_ret_data,
  output logic         top_wack_valid,
  output logic [3:0]   top_wack_entry,
  output logic         top_ret_idle,

  // Controller side, clk_mc
  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic         mc_cmd_write,
  output logic [39:0]  mc_cmd_line,
  output logic [7:0]   mc_cmd_id,
  output logic         mc_wdata_valid,
  input  logic         mc_wdata_ready,
  output logic [127:0] mc_wdata_data,
  output logic [15:0]  mc_wdata_mask,
  output logic         mc_wdata_last,
  input  logic         mc_rdata_valid,
  input  logic [127:0] mc_rdata_data,
  input  logic [7:0]   mc_rdata_id,
  input  logic         mc_rdata_last,
  input  logic         mc_wack_valid,
  input  logic [7:0]   mc_wack_id,

  // Ring, clk_ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  localparam int CommandWidth = 184;
  localparam int ReturnWidth  = 138;

  logic port_clock;
  logic mc_clock;
  logic ring_clock;

  logic port_reset_port;
  logic channel_reset_port;
  logic port_half_reset;
  logic channel_reset_mc;
  logic port_reset_mc;
  logic mc_fifo_reset;
  logic ring_reset;
  logic port_checks_armed;
  logic port_checks;
  logic mc_checks_armed;
  logic mc_checks;

  logic                    command_push;
  logic [CommandWidth-1:0] command_push_data;
  logic                    command_freed;
  logic                    command_empty;
  logic [CommandWidth-1:0] command_data;
  logic                    command_pop;
  logic                    wdata_push;
  logic [127:0]            wdata_push_data;
  logic                    wdata_freed;
  logic                    wdata_empty;
  logic [127:0]            wdata_data;
  logic                    wdata_pop;
  logic                    return_push;
  logic [ReturnWidth-1:0]  return_push_data;
  logic                    return_empty;
  logic [ReturnWidth-1:0]  return_data;
  logic                    return_pop;
  logic                    ack_push;
  logic [3:0]              ack_push_entry;
  logic                    ack_empty;
  logic [3:0]              ack_entry;
  logic                    ack_pop;

  logic              discard;
  logic [3:0]        slot_busy;
  logic [3:0]        slot_write_issued;
  logic [3:0][39:0]  slot_line;
  logic [3:0][2:0]   slot_word;
  logic [3:0][127:0] slot_data;
  logic [3:0]        write_request;
  logic              allocate;
  logic [1:0]        allocate_slot;
  logic [39:0]       allocate_line;
  logic [6:0]        allocate_tag;
  logic [3:0]        allocate_op;
  logic [2:0]        allocate_word;
  logic [127:0]      allocate_operand;
  logic              write_issue;
  logic [1:0]        write_issue_slot;
  logic              atomic_beat_valid;
  logic [1:0]        atomic_beat_slot;
  logic [1:0]        atomic_beat_index;
  logic              atomic_beat_last;
  logic [127:0]      atomic_beat_data;
  logic              atomic_ack_valid;
  logic [1:0]        atomic_ack_slot;
  logic              atomic_ack_dropped;
  logic              atomic_return_valid;
  logic [6:0]        atomic_return_tag;
  logic [63:0]       atomic_return_old;
  logic              atomic_return_taken;
  logic              read_done;
  logic              writeback_done;
  logic [7:0]        dropped_gray;
  logic [7:0]        atomics_gray;
  logic [7:0]        dropped_gray_ring;
  logic [7:0]        atomics_gray_ring;

  // Scan outputs
  assign scan_out = 4'd0;

  // Clocks
  rob_clock_mux u_port_clock_mux (
    .clk_func (clk_port),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (port_clock)
  );

  rob_clock_mux u_mc_clock_mux (
    .clk_func (clk_mc),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (mc_clock)
  );

  rob_clock_mux u_ring_clock_mux (
    .clk_func (clk_ring),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (ring_clock)
  );

  // Resets
  // Each FIFO side is cleared by either reset, so both sides of every
  // crossing start empty together after a port or a channel reset.
  rob_reset_sync u_port_reset_port (
    .clk   (port_clock),
    .rst_n (rst_port_n),
    .reset (port_reset_port)
  );

  rob_reset_sync u_channel_reset_port (
    .clk   (port_clock),
    .rst_n (rst_mc_n),
    .reset (channel_reset_port)
  );

  rob_reset_sync u_channel_reset_mc (
    .clk   (mc_clock),
    .rst_n (rst_mc_n),
    .reset (channel_reset_mc)
  );

  rob_reset_sync u_port_reset_mc (
    .clk   (mc_clock),
    .rst_n (rst_port_n),
    .reset (port_reset_mc)
  );

  rob_reset_sync u_ring_reset (
    .clk   (ring_clock),
    .rst_n (rst_ring_n),
    .reset (ring_reset)
  );

  assign port_half_reset = port_reset_port || channel_reset_port;
  assign mc_fifo_reset   = channel_reset_mc || port_reset_mc;

  // Assertion enables
  // Each domain's checks wait for its reset to be seen after its pins were
  // low, because every register, these too, may start at any value. Only
  // assertions read these, so synthesis keeps none of them.
  always_ff @(posedge port_clock) begin
    port_checks_armed <= rst_port_n && rst_mc_n && (port_checks_armed || port_half_reset);
  end

  always_ff @(posedge mc_clock) begin
    mc_checks_armed <= rst_mc_n && (mc_checks_armed || channel_reset_mc);
  end

  assign port_checks = port_checks_armed && rst_port_n && rst_mc_n;
  assign mc_checks   = mc_checks_armed && rst_mc_n;

  // Top-facing half
  rob_channel_ingress #(
    .CROSSING_DEPTH (CROSSING_DEPTH)
  ) u_ingress (
    .clk              (port_clock),
    .reset            (port_half_reset),
    .checks           (port_checks),
    .top_cmd_valid    (top_cmd_valid),
    .top_cmd_kind     (top_cmd_kind),
    .top_cmd_line     (top_cmd_line),
    .top_cmd_tag      (top_cmd_tag),
    .top_cmd_op       (top_cmd_op),
    .top_cmd_word     (top_cmd_word),
    .top_cmd_operand  (top_cmd_operand),
    .top_cmd_credit   (top_cmd_credit),
    .top_wdata_valid  (top_wdata_valid),
    .top_wdata_data   (top_wdata_data),
    .top_wdata_credit (top_wdata_credit),
    .top_ret_valid    (top_ret_valid),
    .top_ret_tag      (top_ret_tag),
    .top_ret_beat     (top_ret_beat),
    .top_ret_last     (top_ret_last),
    .top_ret_data     (top_ret_data),
    .top_wack_valid   (top_wack_valid),
    .top_wack_entry   (top_wack_entry),
    .top_ret_idle     (top_ret_idle),
    .command_push     (command_push),
    .command_data     (command_push_data),
    .command_freed    (command_freed),
    .wdata_push       (wdata_push),
    .wdata_data       (wdata_push_data),
    .wdata_freed      (wdata_freed),
    .return_empty     (return_empty),
    .return_data      (return_data),
    .return_pop       (return_pop),
    .ack_empty        (ack_empty),
    .ack_entry        (ack_entry),
    .ack_pop          (ack_pop)
  );

  // Crossings
  rob_cdc_fifo #(
    .WIDTH (CommandWidth),
    .DEPTH (CROSSING_DEPTH)
  ) u_command_fifo (
    .test_enable  (scan_enable),
    .write_clk    (port_clock),
    .write_reset  (port_half_reset),
    .write_checks (port_checks),
    .push         (command_push),
    .push_data    (command_push_data),
    .freed        (command_freed),
    .read_clk     (mc_clock),
    .read_reset   (mc_fifo_reset),
    .read_checks  (mc_checks),
    .pop          (command_pop),
    .empty        (command_empty),
    .pop_data     (command_data)
  );

  rob_cdc_fifo #(
    .WIDTH (128),
    .DEPTH (CROSSING_DEPTH)
  ) u_wdata_fifo (
    .test_enable  (scan_enable),
    .write_clk    (port_clock),
    .write_reset  (port_half_reset),
    .write_checks (port_checks),
    .push         (wdata_push),
    .push_data    (wdata_push_data),
    .freed        (wdata_freed),
    .read_clk     (mc_clock),
    .read_reset   (mc_fifo_reset),
    .read_checks  (mc_checks),
    .pop          (wdata_pop),
    .empty        (wdata_empty),
    .pop_data     (wdata_data)
  );

  // Credits flow only towards the top, so the return side leaves freed open
  // verilator lint_off PINCONNECTEMPTY
  rob_cdc_fifo #(
    .WIDTH (ReturnWidth),
    .DEPTH (CROSSING_DEPTH)
  ) u_return_fifo (
    .test_enable  (scan_enable),
    .write_clk    (mc_clock),
    .write_reset  (mc_fifo_reset),
    .write_checks (mc_checks),
    .push         (return_push),
    .push_data    (return_push_data),
    .freed        (),
    .read_clk     (port_clock),
    .read_reset   (port_half_reset),
    .read_checks  (port_checks),
    .pop          (return_pop),
    .empty        (return_empty),
    .pop_data     (return_data)
  );

  rob_cdc_fifo #(
    .WIDTH (4),
    .DEPTH (CROSSING_DEPTH)
  ) u_ack_fifo (
    .test_enable  (scan_enable),
    .write_clk    (mc_clock),
    .write_reset  (mc_fifo_reset),
    .write_checks (mc_checks),
    .push         (ack_push),
    .push_data    (ack_push_entry),
    .freed        (),
    .read_clk     (port_clock),
    .read_reset   (port_half_reset),
    .read_checks  (port_checks),
    .pop          (ack_pop),
    .empty        (ack_empty),
    .pop_data     (ack_entry)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Controller-facing half
  rob_channel_scheduler u_scheduler (
    .clk               (mc_clock),
    .reset             (channel_reset_mc),
    .port_reset        (port_reset_mc),
    .test_enable       (scan_enable),
    .checks            (mc_checks),
    .discard           (discard),
    .command_empty     (command_empty),
    .command_data      (command_data),
    .command_pop       (command_pop),
    .wdata_empty       (wdata_empty),
    .wdata_data        (wdata_data),
    .wdata_pop         (wdata_pop),
    .mc_cmd_valid      (mc_cmd_valid),
    .mc_cmd_ready      (mc_cmd_ready),
    .mc_cmd_write      (mc_cmd_write),
    .mc_cmd_line       (mc_cmd_line),
    .mc_cmd_id         (mc_cmd_id),
    .mc_wdata_valid    (mc_wdata_valid),
    .mc_wdata_ready    (mc_wdata_ready),
    .mc_wdata_data     (mc_wdata_data),
    .mc_wdata_mask     (mc_wdata_mask),
    .mc_wdata_last     (mc_wdata_last),
    .slot_busy         (slot_busy),
    .slot_write_issued (slot_write_issued),
    .slot_line         (slot_line),
    .slot_word         (slot_word),
    .slot_data         (slot_data),
    .write_request     (write_request),
    .allocate          (allocate),
    .allocate_slot     (allocate_slot),
    .allocate_line     (allocate_line),
    .allocate_tag      (allocate_tag),
    .allocate_op       (allocate_op),
    .allocate_word     (allocate_word),
    .allocate_operand  (allocate_operand),
    .write_issue       (write_issue),
    .write_issue_slot  (write_issue_slot),
    .read_done         (read_done),
    .writeback_done    (writeback_done)
  );

  rob_atomic_unit u_atomic (
    .clk               (mc_clock),
    .reset             (channel_reset_mc),
    .discard           (discard),
    .port_reset        (port_reset_mc),
    .checks            (mc_checks),
    .allocate          (allocate),
    .allocate_slot     (allocate_slot),
    .allocate_line     (allocate_line),
    .allocate_tag      (allocate_tag),
    .allocate_op       (allocate_op),
    .allocate_word     (allocate_word),
    .allocate_operand  (allocate_operand),
    .slot_busy         (slot_busy),
    .slot_write_issued (slot_write_issued),
    .slot_line         (slot_line),
    .slot_word         (slot_word),
    .slot_data         (slot_data),
    .write_request     (write_request),
    .write_issue       (write_issue),
    .write_issue_slot  (write_issue_slot),
    .beat_valid        (atomic_beat_valid),
    .beat_slot         (atomic_beat_slot),
    .beat_index        (atomic_beat_index),
    .beat_last         (atomic_beat_last),
    .beat_data         (atomic_beat_data),
    .ack_valid         (atomic_ack_valid),
    .ack_slot          (atomic_ack_slot),
    .ack_dropped       (atomic_ack_dropped),
    .return_valid      (atomic_return_valid),
    .return_tag        (atomic_return_tag),
    .return_old        (atomic_return_old),
    .return_taken      (atomic_return_taken),
    .atomics_gray      (atomics_gray)
  );

  rob_channel_return u_return (
    .clk                 (mc_clock),
    .reset               (channel_reset_mc),
    .discard             (discard),
    .checks              (mc_checks),
    .mc_rdata_valid      (mc_rdata_valid),
    .mc_rdata_data       (mc_rdata_data),
    .mc_rdata_id         (mc_rdata_id),
    .mc_rdata_last       (mc_rdata_last),
    .mc_wack_valid       (mc_wack_valid),
    .mc_wack_id          (mc_wack_id),
    .return_push         (return_push),
    .return_data         (return_push_data),
    .ack_push            (ack_push),
    .ack_entry           (ack_push_entry),
    .atomic_beat_valid   (atomic_beat_valid),
    .atomic_beat_slot    (atomic_beat_slot),
    .atomic_beat_index   (atomic_beat_index),
    .atomic_beat_last    (atomic_beat_last),
    .atomic_beat_data    (atomic_beat_data),
    .atomic_ack_valid    (atomic_ack_valid),
    .atomic_ack_slot     (atomic_ack_slot),
    .atomic_ack_dropped  (atomic_ack_dropped),
    .atomic_return_valid (atomic_return_valid),
    .atomic_return_tag   (atomic_return_tag),
    .atomic_return_old   (atomic_return_old),
    .atomic_return_taken (atomic_return_taken),
    .read_done           (read_done),
    .writeback_done      (writeback_done),
    .dropped_gray        (dropped_gray)
  );

  // Ring node
  rob_sync #(
    .WIDTH (16)
  ) u_status_sync (
    .clk (ring_clock),
    .d   ({dropped_gray, atomics_gray}),
    .q   ({dropped_gray_ring, atomics_gray_ring})
  );

  rob_config_node #(
    .NODE_ID (8'hC5)
  ) u_config_node (
    .clk          (ring_clock),
    .reset        (ring_reset),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_data     (ring_out_data),
    .status2_gray (dropped_gray_ring),
    .status3_gray (atomics_gray_ring)
  );

endmodule
