// Free tag pool

module rob_tag_pool (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,
  input  logic [127:0]      tag_free,
  input  logic              take,
  output logic              pool_valid,
  output logic [6:0]        pool_tag,
  output logic [7:0]        pool_group,
  output logic [15:0]       pool_member,
  output logic [7:0]        offer_group,
  output logic [3:0][15:0]  offer_member
);

  // Offer lanes, 32 tags each
  logic [3:0]        lane_valid;
  logic [3:0][1:0]   lane_group;
  logic [3:0][15:0]  lane_member;
  logic [3:0]        lane_free;
  logic [3:0]        lane_load;
  logic [3:0]        lane_fresh;
  logic [3:0]        chosen;

  logic [3:0][31:0]  available;
  logic [3:0][7:0]   quad_any;
  logic [3:0][7:0][3:0] quad_first;
  logic [3:0][7:0]   quad_pick;
  logic [3:0]        lane_any;
  logic [3:0][1:0]   group_first;
  logic [3:0][15:0]  member_first;

  // Search every lane
  // The search needs no mask, because the tag state marks a tag allocated from the
  // cycle after it is first offered, and a lane is not loaded in the cycle after
  // it was loaded with a tag.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      available[l] = tag_free[32 * l +: 32];
      for (int q = 0; q < 8; q++) begin
        quad_any[l][q] = |available[l][4 * q +: 4];
        for (int i = 0; i < 4; i++) begin
          quad_first[l][q][i] = available[l][4 * q + i] && !(|(available[l][4 * q +: 4] & ((4'd1 << i) - 4'd1)));
        end
      end
      for (int q = 0; q < 8; q++) begin
        quad_pick[l][q] = quad_any[l][q] && !(|(quad_any[l] & ((8'd1 << q) - 8'd1)));
      end
      lane_any[l]       = |quad_any[l];
      group_first[l][0] = |quad_any[l][3:0];
      group_first[l][1] = !(|quad_any[l][3:0]) && |quad_any[l][7:4];
      for (int j = 0; j < 4; j++) begin
        member_first[l][4 * j +: 4] = (quad_first[l][j] & {4{quad_pick[l][j]}})
                                    | (quad_first[l][j + 4] & {4{quad_pick[l][j + 4]}});
      end
    end
  end

  // Offer from the lowest lane that holds a tag
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      chosen[l] = lane_valid[l] && !(|(lane_valid & ((4'd1 << l) - 4'd1)));
    end
    pool_valid  = |lane_valid;
    pool_group  = '0;
    pool_member = '0;
    for (int l = 0; l < 4; l++) begin
      pool_group[2 * l +: 2] = lane_group[l] & {2{chosen[l]}};
      pool_member = pool_member | (lane_member[l] & {16{chosen[l]}});
    end
    pool_tag = '0;
    for (int g = 0; g < 8; g++) begin
      pool_tag[6:4] = pool_tag[6:4] | (pool_group[g] ? 3'(g) : 3'd0);
    end
    for (int i = 0; i < 16; i++) begin
      pool_tag[3:0] = pool_tag[3:0] | (pool_member[i] ? 4'(i) : 4'd0);
    end
  end

  // Report every offer to the tag state
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      offer_group[2 * l +: 2] = lane_group[l] & {2{lane_valid[l]}};
      offer_member[l]         = lane_member[l];
    end
  end

  // Register the offers
  // A lane whose fresh offer is taken stays empty for one cycle.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_free[l] = !lane_valid[l] || (take && chosen[l]);
      lane_load[l] = lane_free[l] && !lane_fresh[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (reset) begin
        lane_valid[l] <= 1'b0;
        lane_fresh[l] <= 1'b0;
      end else begin
        lane_valid[l] <= lane_load[l] ? lane_any[l] : lane_valid[l] && !lane_free[l];
        lane_fresh[l] <= lane_load[l] && lane_any[l];
      end
    end
  end

  // Gate each lane's offer
  // The late load drives one clock gate for each lane. A lane emptied without a
  // load keeps its old vectors, which its cleared valid flag hides.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        lane_clk;
    logic [1:0]  group_q;
    logic [15:0] member_q;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[l]),
      .test_enable (scan_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      group_q  <= group_first[l];
      member_q <= member_first[l];
    end

    assign lane_group[l]  = group_q;
    assign lane_member[l] = member_q;
  end

endmodule
