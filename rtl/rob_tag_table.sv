// Tag table

module rob_tag_table (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // Write whole rows
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
