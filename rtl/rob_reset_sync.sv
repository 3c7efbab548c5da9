// Reset synchronizer

module rob_reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta;
  logic held;

  // Sample the pin through two flops
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    held <= meta;
  end

  if (STRETCH == 0) begin : g_plain
    assign reset = held;
  end else begin : g_stretch
    localparam int CountWidth = $clog2(STRETCH + 1);
    localparam logic [CountWidth-1:0] StretchCount = CountWidth'(STRETCH);

    logic [CountWidth-1:0] remaining;

    // Extend the reset after release
    always_ff @(posedge clk) begin
      if (held) begin
        remaining <= StretchCount;
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
      end
    end

    assign reset = held | (remaining != '0);
  end

endmodule
