// Free tag pool

module rob_tag_pool (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] tag_free,
  input  logic         accept_valid,
  input  logic [6:0]   accept_tag,
  input  logic         take,
  output logic         pool_valid,
  output logic [6:0]   pool_tag
);

  logic [127:0] available;
  logic         candidate_valid;
  logic [6:0]   candidate;

  // Mask the tags in hand
  // The tag accepted in the last cycle is masked too, because its allocated flag
  // is written one cycle after acceptance.
  always_comb begin
    available = tag_free;
    if (pool_valid) begin
      available[pool_tag] = 1'b0;
    end
    if (accept_valid) begin
      available[accept_tag] = 1'b0;
    end
  end

  // Find the lowest free tag
  always_comb begin
    logic [127:0]      valid;
    logic [127:0][6:0] index;
    valid = available;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        if (valid[2 * i]) begin
          index[i] = index[2 * i];
        end else begin
          index[i] = index[2 * i + 1] | 7'(1 << level);
        end
        valid[i] = valid[2 * i] | valid[2 * i + 1];
      end
    end
    candidate_valid = valid[0];
    candidate       = index[0];
  end

  // Register the offer
  always_ff @(posedge clk) begin
    if (reset) begin
      pool_valid <= 1'b0;
    end else if (take || !pool_valid) begin
      pool_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take || !pool_valid) begin
      pool_tag <= candidate;
    end
  end

endmodule
