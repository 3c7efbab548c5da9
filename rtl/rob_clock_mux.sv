// Scan clock mux

module rob_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  // Behavioral mux, the kit has no dedicated clock mux cell
  assign clk_out = select ? clk_scan : clk_func;

endmodule
