// Reorder buffer top

module rob_top (
  // Clocks and resets
  input  logic         clk_port,
  input  logic         clk_mc0,
  input  logic         clk_mc1,
  input  logic         clk_mc2,
  input  logic         clk_mc3,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_port_n,
  input  logic         rst_mc0_n,
  input  logic         rst_mc1_n,
  input  logic         rst_mc2_n,
  input  logic         rst_mc3_n,
  input  logic         rst_ring_n,

  // Test
  input  logic         scan_mode,
  input  logic         scan_enable,
  // The top's own chains are stitched in the layout, so scan_in[3:0] has no reader
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  // Host requests
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [3:0]   host_req_opcode,
  input  logic [45:0]  host_req_addr,
  input  logic [15:0]  host_req_tag,
  input  logic [2:0]   host_req_stream,
  input  logic [63:0]  host_req_operand,

  // Host completions
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [255:0] host_cpl_data,
  output logic [15:0]  host_cpl_tag,
  output logic [2:0]   host_cpl_stream,
  output logic         host_cpl_last,
  output logic         host_cpl_error,

  // Cache writebacks
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [39:0]  wb_line,
  input  logic [127:0] wb_data,
  input  logic         wb_last,

  // Channel 0
  output logic         mc0_cmd_valid,
  input  logic         mc0_cmd_ready,
  output logic         mc0_cmd_write,
  output logic [39:0]  mc0_cmd_line,
  output logic [7:0]   mc0_cmd_id,
  output logic         mc0_wdata_valid,
  input  logic         mc0_wdata_ready,
  output logic [127:0] mc0_wdata_data,
  output logic [15:0]  mc0_wdata_mask,
  output logic         mc0_wdata_last,
  input  logic         mc0_rdata_valid,
  input  logic [127:0] mc0_rdata_data,
  input  logic [7:0]   mc0_rdata_id,
  input  logic         mc0_rdata_last,
  input  logic         mc0_wack_valid,
  input  logic [7:0]   mc0_wack_id,

  // Channel 1
  output logic         mc1_cmd_valid,
  input  logic         mc1_cmd_ready,
  output logic         mc1_cmd_write,
  output logic [39:0]  mc1_cmd_line,
  output logic [7:0]   mc1_cmd_id,
  output logic         mc1_wdata_valid,
  input  logic         mc1_wdata_ready,
  output logic [127:0] mc1_wdata_data,
  output logic [15:0]  mc1_wdata_mask,
  output logic         mc1_wdata_last,
  input  logic         mc1_rdata_valid,
  input  logic [127:0] mc1_rdata_data,
  input  logic [7:0]   mc1_rdata_id,
  input  logic         mc1_rdata_last,
  input  logic         mc1_wack_valid,
  input  logic [7:0]   mc1_wack_id,

  // Channel 2
  output logic         mc2_cmd_valid,
  input  logic         mc2_cmd_ready,
  output logic         mc2_cmd_write,
  output logic [39:0]  mc2_cmd_line,
  output logic [7:0]   mc2_cmd_id,
  output logic         mc2_wdata_valid,
  input  logic         mc2_wdata_ready,
  output logic [127:0] mc2_wdata_data,
  output logic [15:0]  mc2_wdata_mask,
  output logic         mc2_wdata_last,
  input  logic         mc2_rdata_valid,
  input  logic [127:0] mc2_rdata_data,
  input  logic [7:0]   mc2_rdata_id,
  input  logic         mc2_rdata_last,
  input  logic         mc2_wack_valid,
  input  logic [7:0]   mc2_wack_id,

  // Channel 3
  output logic         mc3_cmd_valid,
  input  logic         mc3_cmd_ready,
  output logic         mc3_cmd_write,
  output logic [39:0]  mc3_cmd_line,
  output logic [7:0]   mc3_cmd_id,
  output logic         mc3_wdata_valid,
  input  logic         mc3_wdata_ready,
  output logic [127:0] mc3_wdata_data,
  output logic [15:0]  mc3_wdata_mask,
  output logic         mc3_wdata_last,
  input  logic         mc3_rdata_valid,
  input  logic [127:0] mc3_rdata_data,
  input  logic [7:0]   mc3_rdata_id,
  input  logic         mc3_rdata_last,
  input  logic         mc3_wack_valid,
  input  logic [7:0]   mc3_wack_id,

  // Configuration ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);


  logic         port_clock;
  logic         ring_clock;
  logic         reset;
  logic         checks_armed;
  logic         checks;
  logic [3:0]   chan_flush;
  logic [3:0]   channel_reset;
  logic [3:0][3:0] flush_count;
  logic [3:0]   flush_tail;
  logic [3:0][3:0] tag_flush_tail;
  logic [3:0][3:0] tag_flush;
  logic         ring_reset;

  // Partition boundary
  logic [3:0]          top_cmd_valid;
  logic [3:0][1:0]     top_cmd_kind;
  logic [3:0][39:0]    top_cmd_line;
  logic [3:0][6:0]     top_cmd_tag;
  logic [3:0][3:0]     top_cmd_op;
  logic [3:0][2:0]     top_cmd_word;
  logic [3:0][127:0]   top_cmd_operand;
  logic [3:0]          top_cmd_credit;
  logic [3:0]          top_wdata_valid;
  logic [3:0][127:0]   top_wdata_data;
  logic [3:0]          top_wdata_credit;
  logic [3:0]          top_ret_valid;
  logic [3:0][6:0]     top_ret_tag;
  logic [3:0][1:0]     top_ret_beat;
  logic [3:0]          top_ret_last;
  logic [3:0][127:0]   top_ret_data;
  logic [3:0]          top_wack_valid;
  logic [3:0][3:0]     top_wack_entry;
  logic [3:0]          top_ret_idle;
  logic [4:0]          ring_valid;
  logic [4:0][7:0]     ring_data;

  logic [3:0]          cmd_credit_q;
  logic [3:0]          wdata_credit_q;
  logic [3:0]          wack_valid_q;
  logic [3:0][3:0]     wack_entry_q;
  logic [3:0]          ret_idle_q;

  // Request side
  logic         pool_valid;
  logic [6:0]   pool_tag;
  logic         pool_take;
  logic         accept_valid;
  logic [6:0]   accept_tag;
  logic [2:0]   accept_stream;
  logic [1:0]   accept_channel;
  logic [7:0]   accept_group;
  logic [7:0]   accept_single_group;
  logic [7:0]   accept_error_group;
  logic [7:0]   accept_held_group;
  logic [15:0]  accept_member;
  logic [1:0]   offer_channel;
  logic [7:0]   pool_group;
  logic [15:0]  pool_member;
  logic [7:0]   offer_group;
  logic [3:0][15:0] offer_member;
  logic [63:0]  accept_row;
  logic         new_valid;
  logic [6:0]   new_tag;
  logic [39:0]  new_line;
  logic [1:0]   new_channel;
  logic         new_atomic;
  logic         new_take;
  logic         search_atomic;
  logic [3:0]   atomic_op;
  logic [2:0]   atomic_word;
  logic [127:0] atomic_operand;
  logic [127:0] tag_complete;
  logic [127:0] tag_error;
  logic [127:0] tag_single;
  logic [127:0] tag_free;
  logic [127:0] tag_redispatch;
  logic [15:0]  release_mask;
  logic [15:0]  ack_mask;
  logic [15:0]  entry_held;
  logic [15:0]  entry_due;
  logic [3:0]   stage_flush;
  logic         pick_failed;
  logic         again_valid;
  logic         again_pending;
  logic         again_source;
  logic [6:0]   again_tag;
  logic [39:0]  again_line;
  logic [1:0]   again_channel;
  logic         again_take;
  logic         pick_valid;
  logic [6:0]   pick_tag;
  logic [7:0]   pick_group;
  logic [15:0]  pick_member;
  logic [39:0]  search_line;
  logic         search_all;
  logic [15:0]  search_match;
  logic [3:0]   command_room;
  logic [3:0]   operand_busy;
  logic         command_valid;
  logic [1:0]   command_channel;
  logic         command_atomic;
  logic [39:0]  command_line;
  logic [6:0]   command_tag;
  logic [3:0]   beat_room;
  logic         beat_valid;
  logic [1:0]   beat_channel;
  logic [127:0] beat_data;
  logic [3:0]   write_command;
  logic [3:0]   write_claim;
  logic [3:0]   write_route;
  logic [39:0]  write_line;
  logic [3:0]   write_entry;
  logic [7:0]   dropped_gray;
  logic         tt_read;
  logic [6:0]   tt_read_addr;

  // Return side
  logic [3:0]          line_done_valid;
  logic [3:0][6:0]     line_done_tag;
  logic [3:0]          ret_path_empty;
  logic                free_valid;
  logic [6:0]          free_tag;
  // A failed tag is freed like any other
  // verilator lint_off UNUSEDSIGNAL
  logic                free_error;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]          errors_gray;
  logic [7:0]          head_valid;
  logic [7:0][6:0]     head_tag;
  logic                pop_valid;
  logic [2:0]          pop_stream;
  logic [1:0][127:0]   half_written;
  logic [3:0]          read_request;
  logic [3:0][5:0]     read_row;
  logic [3:0]          read_retry;
  logic [3:0]          read_grant;
  logic [3:0]          bank_ce;
  logic [3:0]          bank_we;
  logic [3:0][5:0]     bank_addr;
  logic [3:0][255:0]   bank_wd;
  logic [3:0][255:0]   bank_rd;
  logic                tt_cpl_read;
  logic [6:0]          tt_cpl_addr;
  logic [63:0]         tt_rdata;

  // Ring status
  logic [7:0]          dropped_gray_ring;
  logic [7:0]          errors_gray_ring;

  // Clocks
  rob_clock_mux u_port_clock_mux (
    .clk_func (clk_port),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (port_clock)
  );

  rob_clock_mux u_ring_clock_mux (
    .clk_func (clk_ring),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (ring_clock)
  );

  // Resets
  rob_reset_sync u_port_reset (
    .clk   (port_clock),
    .rst_n (rst_port_n),
    .reset (reset)
  );

  rob_reset_sync u_flush_reset0 (
    .clk   (port_clock),
    .rst_n (rst_mc0_n),
    .reset (channel_reset[0])
  );

  rob_reset_sync u_flush_reset1 (
    .clk   (port_clock),
    .rst_n (rst_mc1_n),
    .reset (channel_reset[1])
  );

  rob_reset_sync u_flush_reset2 (
    .clk   (port_clock),
    .rst_n (rst_mc2_n),
    .reset (channel_reset[2])
  );

  rob_reset_sync u_flush_reset3 (
    .clk   (port_clock),
    .rst_n (rst_mc3_n),
    .reset (channel_reset[3])
  );

  // Stretch each channel flush
  // The flush runs on for eight cycles after the synchronized channel reset. Its
  // tail is kept as a registered flag beside the count, so that chan_flush is one
  // gate behind registers at every unit it reaches. Each quarter of the tag
  // state's tags takes an equal copy from a tail flag of its own, because 128
  // tags would load the first.
  always_ff @(posedge port_clock) begin
    for (int k = 0; k < 4; k++) begin
      if (channel_reset[k]) begin
        flush_count[k] <= 4'd8;
      end else if (flush_count[k] != 4'd0) begin
        flush_count[k] <= flush_count[k] - 4'd1;
      end
      flush_tail[k] <= channel_reset[k] || flush_count[k] > 4'd1;
      for (int q = 0; q < 4; q++) begin
        tag_flush_tail[q][k] <= channel_reset[k] || flush_count[k] > 4'd1;
      end
    end
  end

  assign chan_flush = channel_reset | flush_tail;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      tag_flush[q] = channel_reset | tag_flush_tail[q];
    end
  end

  rob_reset_sync u_ring_reset (
    .clk   (ring_clock),
    .rst_n (rst_ring_n),
    .reset (ring_reset)
  );

  // Assertion enables
  // The checks wait for the port reset to be seen after the pin was low,
  // because every register, this one too, may start at any value. Only
  // assertions read them, so synthesis keeps none of them.
  always_ff @(posedge port_clock) begin
    checks_armed <= rst_port_n && (checks_armed || reset);
  end

  assign checks = checks_armed && rst_port_n;

  // Scan chains of the top are stitched in the layout
  assign scan_out[3:0] = 4'd0;

  // Register partition outputs
  // Only the port reset clears these, so a credit that a partition sends in the
  // last cycle of its flush still counts.
  always_ff @(posedge port_clock) begin
    if (reset) begin
      cmd_credit_q   <= '0;
      wdata_credit_q <= '0;
      wack_valid_q   <= '0;
      ret_idle_q     <= '0;
    end else begin
      cmd_credit_q   <= top_cmd_credit;
      wdata_credit_q <= top_wdata_credit;
      wack_valid_q   <= top_wack_valid;
      ret_idle_q     <= top_ret_idle;
    end
  end

  always_ff @(posedge port_clock) begin
    wack_entry_q <= top_wack_entry;
  end

  // Request side
  rob_request_ingress u_request_ingress (
    .clk                 (port_clock),
    .reset               (reset),
    .checks              (checks),
    .scan_enable         (scan_enable),
    .chan_flush          (chan_flush),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_opcode     (host_req_opcode),
    .host_req_addr       (host_req_addr),
    .host_req_tag        (host_req_tag),
    .host_req_stream     (host_req_stream),
    .host_req_operand    (host_req_operand),
    .pool_valid          (pool_valid),
    .pool_tag            (pool_tag),
    .pool_group          (pool_group),
    .pool_member         (pool_member),
    .pool_take           (pool_take),
    .accept_valid        (accept_valid),
    .accept_tag          (accept_tag),
    .accept_stream       (accept_stream),
    .accept_channel      (accept_channel),
    .accept_group        (accept_group),
    .accept_single_group (accept_single_group),
    .accept_error_group  (accept_error_group),
    .accept_held_group   (accept_held_group),
    .accept_member       (accept_member),
    .offer_channel       (offer_channel),
    .accept_row          (accept_row),
    .new_valid           (new_valid),
    .new_tag             (new_tag),
    .new_line            (new_line),
    .new_channel         (new_channel),
    .new_atomic          (new_atomic),
    .new_take            (new_take),
    .search_atomic       (search_atomic),
    .atomic_op           (atomic_op),
    .atomic_word         (atomic_word),
    .atomic_operand      (atomic_operand)
  );

  rob_tag_pool u_tag_pool (
    .clk          (port_clock),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .tag_free     (tag_free),
    .take         (pool_take),
    .pool_valid   (pool_valid),
    .pool_tag     (pool_tag),
    .pool_group   (pool_group),
    .pool_member  (pool_member),
    .offer_group  (offer_group),
    .offer_member (offer_member)
  );

  rob_tag_state u_tag_state (
    .clk                 (port_clock),
    .reset               (reset),
    .checks              (checks),
    .scan_enable         (scan_enable),
    .chan_flush          (chan_flush),
    .tag_flush           (tag_flush),
    .accept_valid        (accept_valid),
    .accept_tag          (accept_tag),
    .accept_group        (accept_group),
    .accept_single_group (accept_single_group),
    .accept_error_group  (accept_error_group),
    .accept_held_group   (accept_held_group),
    .accept_member       (accept_member),
    .accept_channel      (accept_channel),
    .offer_group         (offer_group),
    .offer_member        (offer_member),
    .offer_channel       (offer_channel),
    .line_done_valid     (line_done_valid),
    .line_done_tag       (line_done_tag),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .ret_path_empty      (ret_path_empty),
    .wack_valid          (wack_valid_q),
    .wack_entry          (wack_entry_q),
    .ret_idle            (ret_idle_q),
    .ack_mask            (ack_mask),
    .entry_held          (entry_held),
    .entry_due           (entry_due),
    .tag_complete        (tag_complete),
    .tag_error           (tag_error),
    .tag_single          (tag_single),
    .tag_free            (tag_free),
    .tag_redispatch      (tag_redispatch),
    .release_mask        (release_mask),
    .stage_flush         (stage_flush),
    .pick_failed         (pick_failed),
    .new_valid           (new_valid),
    .new_tag             (new_tag),
    .new_line            (new_line),
    .new_channel         (new_channel),
    .new_atomic          (new_atomic),
    .new_take            (new_take),
    .again_valid         (again_valid),
    .again_pending       (again_pending),
    .again_source        (again_source),
    .again_tag           (again_tag),
    .again_line          (again_line),
    .again_channel       (again_channel),
    .again_take          (again_take),
    .pick_valid          (pick_valid),
    .pick_tag            (pick_tag),
    .pick_group          (pick_group),
    .pick_member         (pick_member),
    .search_line         (search_line),
    .search_all          (search_all),
    .search_match        (search_match),
    .search_atomic       (search_atomic),
    .command_room        (command_room),
    .write_claim         (write_claim),
    .operand_busy        (operand_busy),
    .command_valid       (command_valid),
    .command_channel     (command_channel),
    .command_atomic      (command_atomic),
    .command_line        (command_line),
    .command_tag         (command_tag)
  );

  rob_tracker u_tracker (
    .clk           (port_clock),
    .reset         (reset),
    .checks        (checks),
    .scan_enable   (scan_enable),
    .chan_flush    (chan_flush),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_line       (wb_line),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .search_line   (search_line),
    .search_all    (search_all),
    .search_match  (search_match),
    .ack_mask      (ack_mask),
    .entry_held    (entry_held),
    .entry_due     (entry_due),
    .release_mask  (release_mask),
    .beat_room     (beat_room),
    .command_room  (command_room),
    .beat_valid    (beat_valid),
    .beat_channel  (beat_channel),
    .beat_data     (beat_data),
    .write_command (write_command),
    .write_claim   (write_claim),
    .write_route   (write_route),
    .write_line    (write_line),
    .write_entry   (write_entry),
    .dropped_gray  (dropped_gray)
  );

  rob_dispatch u_dispatch (
    .clk             (port_clock),
    .reset           (reset),
    .checks          (checks),
    .scan_enable     (scan_enable),
    .chan_flush      (chan_flush),
    .stage_flush     (stage_flush),
    .command_valid   (command_valid),
    .command_channel (command_channel),
    .command_atomic  (command_atomic),
    .command_line    (command_line),
    .command_tag     (command_tag),
    .atomic_op       (atomic_op),
    .atomic_word     (atomic_word),
    .atomic_operand  (atomic_operand),
    .command_room    (command_room),
    .operand_busy    (operand_busy),
    .beat_valid      (beat_valid),
    .beat_channel    (beat_channel),
    .beat_data       (beat_data),
    .write_command   (write_command),
    .write_claim     (write_claim),
    .write_route     (write_route),
    .write_line      (write_line),
    .write_entry     (write_entry),
    .beat_room       (beat_room),
    .cmd_credit      (cmd_credit_q),
    .wdata_credit    (wdata_credit_q),
    .cmd_valid       (top_cmd_valid),
    .cmd_kind        (top_cmd_kind),
    .cmd_line        (top_cmd_line),
    .cmd_tag         (top_cmd_tag),
    .cmd_op          (top_cmd_op),
    .cmd_word        (top_cmd_word),
    .cmd_operand     (top_cmd_operand),
    .wdata_valid     (top_wdata_valid),
    .wdata_data      (top_wdata_data),
    .tag_redispatch  (tag_redispatch),
    .pick_failed     (pick_failed),
    .pick_valid      (pick_valid),
    .pick_tag        (pick_tag),
    .pick_group      (pick_group),
    .pick_member     (pick_member),
    .tt_cpl_read     (tt_cpl_read),
    .tt_read         (tt_read),
    .tt_read_addr    (tt_read_addr),
    .tt_rdata        (tt_rdata),
    .again_valid     (again_valid),
    .again_pending   (again_pending),
    .again_source    (again_source),
    .again_tag       (again_tag),
    .again_line      (again_line),
    .again_channel   (again_channel),
    .again_take      (again_take)
  );

  // Share the tag-table read port
  rob_tag_table u_tag_table (
    .clk          (port_clock),
    .write_enable (accept_valid),
    .write_addr   (accept_tag),
    .write_data   (accept_row),
    .read_enable  (tt_cpl_read || tt_read),
    .read_addr    (tt_cpl_read ? tt_cpl_addr : tt_read_addr),
    .read_data    (tt_rdata)
  );

  // Return side
  rob_stream_order u_stream_order (
    .clk           (port_clock),
    .reset         (reset),
    .checks        (checks),
    .accept_valid  (accept_valid),
    .accept_tag    (accept_tag),
    .accept_stream (accept_stream),
    .pop_valid     (pop_valid),
    .pop_stream    (pop_stream),
    .head_valid    (head_valid),
    .head_tag      (head_tag)
  );

  rob_return_crossbar u_return_crossbar (
    .clk             (port_clock),
    .reset           (reset),
    .checks          (checks),
    .scan_enable     (scan_enable),
    .ret_valid       (top_ret_valid),
    .ret_tag         (top_ret_tag),
    .ret_beat        (top_ret_beat),
    .ret_last        (top_ret_last),
    .ret_data        (top_ret_data),
    .chan_flush      (chan_flush),
    .line_done_valid (line_done_valid),
    .line_done_tag   (line_done_tag),
    .ret_path_empty  (ret_path_empty),
    .accept_valid    (accept_valid),
    .accept_tag      (accept_tag),
    .half_written    (half_written),
    .read_request    (read_request),
    .read_row        (read_row),
    .read_retry      (read_retry),
    .read_grant      (read_grant),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wd         (bank_wd)
  );

  rob_completion u_completion (
    .clk             (port_clock),
    .reset           (reset),
    .checks          (checks),
    .scan_enable     (scan_enable),
    .tag_complete    (tag_complete),
    .tag_error       (tag_error),
    .tag_single      (tag_single),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .pop_valid       (pop_valid),
    .pop_stream      (pop_stream),
    .half_written    (half_written),
    .read_request    (read_request),
    .read_row        (read_row),
    .read_retry      (read_retry),
    .read_grant      (read_grant),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wd         (bank_wd),
    .bank_rd         (bank_rd),
    .tt_cpl_read     (tt_cpl_read),
    .tt_cpl_addr     (tt_cpl_addr),
    .tt_rdata        (tt_rdata),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_stream (host_cpl_stream),
    .host_cpl_last   (host_cpl_last),
    .host_cpl_error  (host_cpl_error),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .free_error      (free_error),
    .errors_gray     (errors_gray)
  );

  rob_bank u_bank0 (
    .clk  (port_clock),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wd   (bank_wd[0]),
    .rd   (bank_rd[0])
  );

  rob_bank u_bank1 (
    .clk  (port_clock),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wd   (bank_wd[1]),
    .rd   (bank_rd[1])
  );

  rob_bank u_bank2 (
    .clk  (port_clock),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wd   (bank_wd[2]),
    .rd   (bank_rd[2])
  );

  rob_bank u_bank3 (
    .clk  (port_clock),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wd   (bank_wd[3]),
    .rd   (bank_rd[3])
  );

  // Channel partitions
  rob_channel u_channel0 (
    .clk_port         (port_clock),
    .clk_mc           (clk_mc0),
    .clk_ring         (ring_clock),
    .scan_clk         (scan_clk),
    .rst_port_n       (rst_port_n),
    .rst_mc_n         (rst_mc0_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .top_cmd_valid    (top_cmd_valid[0]),
    .top_cmd_kind     (top_cmd_kind[0]),
    .top_cmd_line     (top_cmd_line[0]),
    .top_cmd_tag      (top_cmd_tag[0]),
    .top_cmd_op       (top_cmd_op[0]),
    .top_cmd_word     (top_cmd_word[0]),
    .top_cmd_operand  (top_cmd_operand[0]),
    .top_cmd_credit   (top_cmd_credit[0]),
    .top_wdata_valid  (top_wdata_valid[0]),
    .top_wdata_data   (top_wdata_data[0]),
    .top_wdata_credit (top_wdata_credit[0]),
    .top_ret_valid    (top_ret_valid[0]),
    .top_ret_tag      (top_ret_tag[0]),
    .top_ret_beat     (top_ret_beat[0]),
    .top_ret_last     (top_ret_last[0]),
    .top_ret_data     (top_ret_data[0]),
    .top_wack_valid   (top_wack_valid[0]),
    .top_wack_entry   (top_wack_entry[0]),
    .top_ret_idle     (top_ret_idle[0]),
    .mc_cmd_valid     (mc0_cmd_valid),
    .mc_cmd_ready     (mc0_cmd_ready),
    .mc_cmd_write     (mc0_cmd_write),
    .mc_cmd_line      (mc0_cmd_line),
    .mc_cmd_id        (mc0_cmd_id),
    .mc_wdata_valid   (mc0_wdata_valid),
    .mc_wdata_ready   (mc0_wdata_ready),
    .mc_wdata_data    (mc0_wdata_data),
    .mc_wdata_mask    (mc0_wdata_mask),
    .mc_wdata_last    (mc0_wdata_last),
    .mc_rdata_valid   (mc0_rdata_valid),
    .mc_rdata_data    (mc0_rdata_data),
    .mc_rdata_id      (mc0_rdata_id),
    .mc_rdata_last    (mc0_rdata_last),
    .mc_wack_valid    (mc0_wack_valid),
    .mc_wack_id       (mc0_wack_id),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_data    (ring_data[1])
  );

  rob_channel u_channel1 (
    .clk_port         (port_clock),
    .clk_mc           (clk_mc1),
    .clk_ring         (ring_clock),
    .scan_clk         (scan_clk),
    .rst_port_n       (rst_port_n),
    .rst_mc_n         (rst_mc1_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .top_cmd_valid    (top_cmd_valid[1]),
    .top_cmd_kind     (top_cmd_kind[1]),
    .top_cmd_line     (top_cmd_line[1]),
    .top_cmd_tag      (top_cmd_tag[1]),
    .top_cmd_op       (top_cmd_op[1]),
    .top_cmd_word     (top_cmd_word[1]),
    .top_cmd_operand  (top_cmd_operand[1]),
    .top_cmd_credit   (top_cmd_credit[1]),
    .top_wdata_valid  (top_wdata_valid[1]),
    .top_wdata_data   (top_wdata_data[1]),
    .top_wdata_credit (top_wdata_credit[1]),
    .top_ret_valid    (top_ret_valid[1]),
    .top_ret_tag      (top_ret_tag[1]),
    .top_ret_beat     (top_ret_beat[1]),
    .top_ret_last     (top_ret_last[1]),
    .top_ret_data     (top_ret_data[1]),
    .top_wack_valid   (top_wack_valid[1]),
    .top_wack_entry   (top_wack_entry[1]),
    .top_ret_idle     (top_ret_idle[1]),
    .mc_cmd_valid     (mc1_cmd_valid),
    .mc_cmd_ready     (mc1_cmd_ready),
    .mc_cmd_write     (mc1_cmd_write),
    .mc_cmd_line      (mc1_cmd_line),
    .mc_cmd_id        (mc1_cmd_id),
    .mc_wdata_valid   (mc1_wdata_valid),
    .mc_wdata_ready   (mc1_wdata_ready),
    .mc_wdata_data    (mc1_wdata_data),
    .mc_wdata_mask    (mc1_wdata_mask),
    .mc_wdata_last    (mc1_wdata_last),
    .mc_rdata_valid   (mc1_rdata_valid),
    .mc_rdata_data    (mc1_rdata_data),
    .mc_rdata_id      (mc1_rdata_id),
    .mc_rdata_last    (mc1_rdata_last),
    .mc_wack_valid    (mc1_wack_valid),
    .mc_wack_id       (mc1_wack_id),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[2])
  );

  rob_channel u_channel2 (
    .clk_port         (port_clock),
    .clk_mc           (clk_mc2),
    .clk_ring         (ring_clock),
    .scan_clk         (scan_clk),
    .rst_port_n       (rst_port_n),
    .rst_mc_n         (rst_mc2_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .top_cmd_valid    (top_cmd_valid[2]),
    .top_cmd_kind     (top_cmd_kind[2]),
    .top_cmd_line     (top_cmd_line[2]),
    .top_cmd_tag      (top_cmd_tag[2]),
    .top_cmd_op       (top_cmd_op[2]),
    .top_cmd_word     (top_cmd_word[2]),
    .top_cmd_operand  (top_cmd_operand[2]),
    .top_cmd_credit   (top_cmd_credit[2]),
    .top_wdata_valid  (top_wdata_valid[2]),
    .top_wdata_data   (top_wdata_data[2]),
    .top_wdata_credit (top_wdata_credit[2]),
    .top_ret_valid    (top_ret_valid[2]),
    .top_ret_tag      (top_ret_tag[2]),
    .top_ret_beat     (top_ret_beat[2]),
    .top_ret_last     (top_ret_last[2]),
    .top_ret_data     (top_ret_data[2]),
    .top_wack_valid   (top_wack_valid[2]),
    .top_wack_entry   (top_wack_entry[2]),
    .top_ret_idle     (top_ret_idle[2]),
    .mc_cmd_valid     (mc2_cmd_valid),
    .mc_cmd_ready     (mc2_cmd_ready),
    .mc_cmd_write     (mc2_cmd_write),
    .mc_cmd_line      (mc2_cmd_line),
    .mc_cmd_id        (mc2_cmd_id),
    .mc_wdata_valid   (mc2_wdata_valid),
    .mc_wdata_ready   (mc2_wdata_ready),
    .mc_wdata_data    (mc2_wdata_data),
    .mc_wdata_mask    (mc2_wdata_mask),
    .mc_wdata_last    (mc2_wdata_last),
    .mc_rdata_valid   (mc2_rdata_valid),
    .mc_rdata_data    (mc2_rdata_data),
    .mc_rdata_id      (mc2_rdata_id),
    .mc_rdata_last    (mc2_rdata_last),
    .mc_wack_valid    (mc2_wack_valid),
    .mc_wack_id       (mc2_wack_id),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[3])
  );

  rob_channel u_channel3 (
    .clk_port         (port_clock),
    .clk_mc           (clk_mc3),
    .clk_ring         (ring_clock),
    .scan_clk         (scan_clk),
    .rst_port_n       (rst_port_n),
    .rst_mc_n         (rst_mc3_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .top_cmd_valid    (top_cmd_valid[3]),
    .top_cmd_kind     (top_cmd_kind[3]),
    .top_cmd_line     (top_cmd_line[3]),
    .top_cmd_tag      (top_cmd_tag[3]),
    .top_cmd_op       (top_cmd_op[3]),
    .top_cmd_word     (top_cmd_word[3]),
    .top_cmd_operand  (top_cmd_operand[3]),
    .top_cmd_credit   (top_cmd_credit[3]),
    .top_wdata_valid  (top_wdata_valid[3]),
    .top_wdata_data   (top_wdata_data[3]),
    .top_wdata_credit (top_wdata_credit[3]),
    .top_ret_valid    (top_ret_valid[3]),
    .top_ret_tag      (top_ret_tag[3]),
    .top_ret_beat     (top_ret_beat[3]),
    .top_ret_last     (top_ret_last[3]),
    .top_ret_data     (top_ret_data[3]),
    .top_wack_valid   (top_wack_valid[3]),
    .top_wack_entry   (top_wack_entry[3]),
    .top_ret_idle     (top_ret_idle[3]),
    .mc_cmd_valid     (mc3_cmd_valid),
    .mc_cmd_ready     (mc3_cmd_ready),
    .mc_cmd_write     (mc3_cmd_write),
    .mc_cmd_line      (mc3_cmd_line),
    .mc_cmd_id        (mc3_cmd_id),
    .mc_wdata_valid   (mc3_wdata_valid),
    .mc_wdata_ready   (mc3_wdata_ready),
    .mc_wdata_data    (mc3_wdata_data),
    .mc_wdata_mask    (mc3_wdata_mask),
    .mc_wdata_last    (mc3_wdata_last),
    .mc_rdata_valid   (mc3_rdata_valid),
    .mc_rdata_data    (mc3_rdata_data),
    .mc_rdata_id      (mc3_rdata_id),
    .mc_rdata_last    (mc3_rdata_last),
    .mc_wack_valid    (mc3_wack_valid),
    .mc_wack_id       (mc3_wack_id),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[4])
  );

  // Chain the ring nodes
  rob_sync #(
    .WIDTH (8)
  ) u_dropped_sync (
    .clk (ring_clock),
    .d   (dropped_gray),
    .q   (dropped_gray_ring)
  );

  rob_sync #(
    .WIDTH (8)
  ) u_errors_sync (
    .clk (ring_clock),
    .d   (errors_gray),
    .q   (errors_gray_ring)
  );

  rob_config_node #(
    .NODE_ID (8'hB7)
  ) u_config_node (
    .clk          (ring_clock),
    .reset        (ring_reset),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (ring_valid[0]),
    .out_data     (ring_data[0]),
    .status2_gray (dropped_gray_ring),
    .status3_gray (errors_gray_ring)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data  = ring_data[4];

endmodule
