// Configuration ring node

module rob_config_node #(
  parameter logic [7:0] NODE_ID = 8'hC5
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic [7:0] status2_gray,
  input  logic [7:0] status3_gray
);

  localparam logic [7:0] AddrId      = 8'h00;
  localparam logic [7:0] AddrScratch = 8'h01;
  localparam logic [7:0] AddrStatus2 = 8'h02;
  localparam logic [7:0] AddrStatus3 = 8'h03;

  logic [1:0] position;
  logic       selected;
  logic       write;
  logic [7:0] address;
  logic [7:0] scratch;
  logic [7:0] status2;
  logic [7:0] status3;
  logic [7:0] read_value;
  logic [7:0] header;
  logic       execute;

  // Convert status counts to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      status2[i] = ^(status2_gray >> i);
      status3[i] = ^(status3_gray >> i);
    end
  end

  // Select the register read
  always_comb begin
    case (address)
      AddrId:      read_value = NODE_ID;
      AddrScratch: read_value = scratch;
      AddrStatus2: read_value = status2;
      AddrStatus3: read_value = status3;
      default:     read_value = 8'h00;
    endcase
  end

  // Decode the header byte
  assign execute = !in_data[6] && (in_data[5:3] == 3'd0);

  always_comb begin
    header = in_data;
    if (!in_data[6]) begin
      if (execute) begin
        header[6] = 1'b1;
      end else begin
        header[5:3] = in_data[5:3] - 3'd1;
      end
    end
  end

  // Track the byte position in a packet
  always_ff @(posedge clk) begin
    if (reset || !in_valid) begin
      position <= 2'd0;
    end else if (position != 2'd3) begin
      position <= position + 2'd1;
    end
  end

  // Capture the access of an executed packet
  always_ff @(posedge clk) begin
    if (reset) begin
      selected <= 1'b0;
      write    <= 1'b0;
      address  <= 8'h00;
    end else if (in_valid) begin
      if (position == 2'd0) begin
        selected <= execute;
        write    <= in_data[7];
      end else if (position == 2'd1) begin
        address <= in_data;
      end
    end
  end

  // Write the scratch register
  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= 8'h00;
    end else if (in_valid && position == 2'd2 && selected && write && address == AddrScratch) begin
      scratch <= in_data;
    end
  end

  // Pass every byte on one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data  <= 8'h00;
    end else begin
      out_valid <= in_valid;
      out_data  <= in_data;
      if (in_valid && position == 2'd0) begin
        out_data <= header;
      end
      if (in_valid && position == 2'd2 && selected && !write) begin
        out_data <= read_value;
      end
    end
  end

endmodule
