// Channel ingress, clk_port half

module rob_channel_ingress #(
  parameter int CROSSING_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         checks,

  // Top side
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

  // Command and write-data crossings, write side
  output logic         command_push,
  output logic [183:0] command_data,
  input  logic         command_freed,
  output logic         wdata_push,
  output logic [127:0] wdata_data,
  input  logic         wdata_freed,

  // Return and acknowledge crossings, read side
  input  logic         return_empty,
  input  logic [137:0] return_data,
  output logic         return_pop,
  input  logic         ack_empty,
  input  logic [3:0]   ack_entry,
  output logic         ack_pop
);

  localparam int CreditWidth = $clog2(CROSSING_DEPTH + 1);
  localparam logic [CreditWidth-1:0] FullCredit = CreditWidth'(CROSSING_DEPTH);
  localparam logic [3:0] SettleCycles = 4'd8;

  logic [3:0]             settle_count;
  logic                   credit_start;
  logic [CreditWidth-1:0] command_owed;
  logic [CreditWidth-1:0] wdata_owed;
  logic                   command_give;
  logic                   wdata_give;

  // Register the top inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      command_push <= 1'b0;
      wdata_push   <= 1'b0;
    end else begin
      command_push <= top_cmd_valid;
      wdata_push   <= top_wdata_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_data <= {top_cmd_kind, top_cmd_line, top_cmd_tag, top_cmd_op, top_cmd_word, top_cmd_operand};
    wdata_data   <= top_wdata_data;
  end

  // Wait after reset before the first credits
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 4'd0;
    end else if (settle_count != SettleCycles) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign credit_start = (settle_count == SettleCycles - 4'd1);

  // Return credits one per cycle
  assign command_give = (command_owed != '0);
  assign wdata_give   = (wdata_owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_owed     <= '0;
      wdata_owed       <= '0;
      top_cmd_credit   <= 1'b0;
      top_wdata_credit <= 1'b0;
    end else begin
      assert (!checks || command_owed <= FullCredit);
      assert (!checks || wdata_owed <= FullCredit);
      command_owed     <= command_owed + CreditWidth'(command_freed) - CreditWidth'(command_give)
                          + (credit_start ? FullCredit : '0);
      wdata_owed       <= wdata_owed + CreditWidth'(wdata_freed) - CreditWidth'(wdata_give)
                          + (credit_start ? FullCredit : '0);
      top_cmd_credit   <= command_give;
      top_wdata_credit <= wdata_give;
    end
  end

  // Drain the return crossing into the output register
  assign return_pop = !return_empty;
  assign ack_pop    = !ack_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      top_ret_valid  <= 1'b0;
      top_wack_valid <= 1'b0;
      top_ret_idle   <= 1'b0;
    end else begin
      top_ret_valid  <= return_pop;
      top_wack_valid <= ack_pop;
      top_ret_idle   <= return_empty;
    end
  end

  always_ff @(posedge clk) begin
    {top_ret_tag, top_ret_beat, top_ret_last, top_ret_data} <= return_data;
    top_wack_entry <= ack_entry;
  end

endmodule
