// Clock-crossing FIFO

module rob_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             test_enable,

  // Write side
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_checks,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             freed,

  // Read side
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_checks,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] pop_data
);

  // Pointers count modulo 2*DEPTH. They are coded with the middle 2*DEPTH
  // codes of a reflected Gray sequence, whose first and last codes differ in
  // one bit, so the code stays single-step across the wrap for any even depth.
  localparam int Positions    = 2 * DEPTH;
  localparam int PointerWidth = $clog2(Positions);
  localparam int Offset       = ((1 << PointerWidth) - Positions) / 2;

  typedef logic [PointerWidth-1:0] pointer_t;

  localparam pointer_t LastPosition = pointer_t'(Positions - 1);
  localparam pointer_t OffsetValue  = pointer_t'(Offset);

  function automatic pointer_t encode(input pointer_t position);
    pointer_t shifted;
    shifted = position + OffsetValue;
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t decode(input pointer_t code);
    pointer_t binary;
    for (int i = 0; i < PointerWidth; i++) begin
      binary[i] = ^(code >> i);
    end
    return binary - OffsetValue;
  endfunction

  function automatic pointer_t advance(input pointer_t position);
    return (position == LastPosition) ? '0 : position + 1'b1;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  pointer_t         write_position;
  pointer_t         write_code;
  logic [DEPTH-1:0] write_select;
  pointer_t         read_code_seen;
  pointer_t         read_position_seen;
  pointer_t         released_position;
  logic [PointerWidth:0] occupancy;
  logic             full;

  pointer_t         read_position;
  pointer_t         read_code;
  logic [DEPTH-1:0] read_select;
  pointer_t         write_code_seen;

  // Storage entries
  // Each entry is clocked through its own gate, so it needs no load mux and
  // only the written entry toggles.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rob_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign storage[i] = value;
  end

  // Write pointer
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_position <= '0;
      write_code     <= encode('0);
      write_select   <= DEPTH'(1);
    end else if (push) begin
      assert (!write_checks || !full);
      write_position <= advance(write_position);
      write_code     <= encode(advance(write_position));
      write_select   <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // Read pointer seen on the write side
  rob_sync #(
    .WIDTH (PointerWidth)
  ) u_read_sync (
    .clk (write_clk),
    .d   (read_code),
    .q   (read_code_seen)
  );

  assign read_position_seen = decode(read_code_seen);

  always_comb begin
    if (write_position >= read_position_seen) begin
      occupancy = {1'b0, write_position} - {1'b0, read_position_seen};
    end else begin
      occupancy = {1'b0, write_position} + (PointerWidth+1)'(Positions) - {1'b0, read_position_seen};
    end
  end

  assign full = (occupancy == (PointerWidth+1)'(DEPTH));

  // Release entries one at a time
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      released_position <= '0;
      freed             <= 1'b0;
    end else begin
      freed <= (released_position != read_position_seen);
      if (released_position != read_position_seen) begin
        released_position <= advance(released_position);
      end
    end
  end

  // Write pointer seen on the read side
  rob_sync #(
    .WIDTH (PointerWidth)
  ) u_write_sync (
    .clk (read_clk),
    .d   (write_code),
    .q   (write_code_seen)
  );

  assign empty = (read_code == write_code_seen);

  // Read pointer
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_position <= '0;
      read_code     <= encode('0);
      read_select   <= DEPTH'(1);
    end else if (pop) begin
      assert (!read_checks || !empty);
      read_position <= advance(read_position);
      read_code     <= encode(advance(read_position));
      read_select   <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // Select the head entry
  always_comb begin
    pop_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_data = pop_data | (storage[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
