// Write buffer count of the channel scheduler

module scheduler_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              test_enable,
  input  logic              command_empty,
  input  logic [183:0]      command_data,
  input  logic              wdata_empty,
  input  logic [127:0]      wdata_data,
  input  logic              mc_cmd_ready,
  input  logic              mc_wdata_ready,
  input  logic [3:0]        slot_busy,
  input  logic [3:0]        slot_write_issued,
  input  logic [3:0][39:0]  slot_line,
  input  logic [3:0][2:0]   slot_word,
  input  logic [3:0][127:0] slot_data,
  input  logic [3:0]        write_request,
  input  logic              read_done,
  input  logic              writeback_done
);

  rob_channel_scheduler u_scheduler (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .test_enable       (test_enable),
    .checks            (1'b0),
    .discard           (),
    .command_empty     (command_empty),
    .command_data      (command_data),
    .command_pop       (),
    .wdata_empty       (wdata_empty),
    .wdata_data        (wdata_data),
    .wdata_pop         (),
    .mc_cmd_valid      (),
    .mc_cmd_ready      (mc_cmd_ready),
    .mc_cmd_write      (),
    .mc_cmd_line       (),
    .mc_cmd_id         (),
    .mc_wdata_valid    (),
    .mc_wdata_ready    (mc_wdata_ready),
    .mc_wdata_data     (),
    .mc_wdata_mask     (),
    .mc_wdata_last     (),
    .slot_busy         (slot_busy),
    .slot_write_issued (slot_write_issued),
    .slot_line         (slot_line),
    .slot_word         (slot_word),
    .slot_data         (slot_data),
    .write_request     (write_request),
    .allocate          (),
    .allocate_slot     (),
    .allocate_line     (),
    .allocate_tag      (),
    .allocate_op       (),
    .allocate_word     (),
    .allocate_operand  (),
    .write_issue       (),
    .write_issue_slot  (),
    .read_done         (read_done),
    .writeback_done    (writeback_done)
  );

  // Start from the reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // An issued buffer is always full, so wdata_pop needs no term for it
  always_comb begin
    if (started) begin
      assert (!u_scheduler.buffer_issued || u_scheduler.buffer_count == 3'd4);
`ifdef CLAIM_PORT_RESET
      // A false claim, that the port reset term is not needed either, which the
      // proof must refute
      assert (u_scheduler.wdata_pop
              == (!wdata_empty && !u_scheduler.buffer_issued && u_scheduler.buffer_count != 3'd4));
`else
      assert (u_scheduler.wdata_pop
              == (!wdata_empty && !port_reset && u_scheduler.buffer_count != 3'd4));
`endif
    end
  end

endmodule
