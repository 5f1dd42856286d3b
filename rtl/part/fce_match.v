module fce_match (
  input          clk,
  input          rst_n,
  input          advance,
  input          stage1_valid,
  input  [3:0]   stage1_mask,
  input  [255:0] stage1_data,
  output [15:0]  lookup_class,
  input  [95:0]  lookup_threshold,
  output         stage2_valid,
  output [3:0]   stage2_mask,
  output [183:0] stage2_hash,
  output [55:0]  stage2_length,
  output [15:0]  stage2_class,
  output [95:0]  stage2_threshold,
  output [5:0]   stage2_same,
  output [7:0]   stage2_leader
);

  reg          valid;
  reg  [3:0]   mask;
  reg  [183:0] hash;
  reg  [55:0]  length;
  reg  [15:0]  class_reg;
  reg  [95:0]  threshold;
  reg  [5:0]   same;
  reg  [4:1]   leader;

  wire [45:0]  lane_hash [0:3];
  wire [5:0]   same_next;
  reg  [4:1]   leader_next;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign lane_hash[lane] = stage1_data[64*lane +: 46];
      assign lookup_class[4*lane +: 4] = stage1_data[64*lane+60 +: 4];
    end
  endgenerate

  // comparator matrix
  assign same_next[0] = stage1_mask[0] & stage1_mask[1] & (lane_hash[0] == lane_hash[1]);
  assign same_next[1] = stage1_mask[0] & stage1_mask[2] & (lane_hash[0] == lane_hash[2]);
  assign same_next[2] = stage1_mask[0] & stage1_mask[3] & (lane_hash[0] == lane_hash[3]);
  assign same_next[3] = stage1_mask[1] & stage1_mask[2] & (lane_hash[1] == lane_hash[2]);
  assign same_next[4] = stage1_mask[1] & stage1_mask[3] & (lane_hash[1] == lane_hash[3]);
  assign same_next[5] = stage1_mask[2] & stage1_mask[3] & (lane_hash[2] == lane_hash[3]);

  // group leader, the lowest lane of the group
  // lane 0 always leads its group, and lane 1 follows lane 0 exactly when their hashes match
  always @(*) begin
    if (same_next[1]) begin
      leader_next[2:1] = 2'd0;
    end else if (same_next[3]) begin
      leader_next[2:1] = 2'd1;
    end else begin
      leader_next[2:1] = 2'd2;
    end
    if (same_next[2]) begin
      leader_next[4:3] = 2'd0;
    end else if (same_next[4]) begin
      leader_next[4:3] = 2'd1;
    end else if (same_next[5]) begin
      leader_next[4:3] = 2'd2;
    end else begin
      leader_next[4:3] = 2'd3;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      mask <= stage1_mask;
      same <= same_next;
      leader <= leader_next;
      class_reg <= lookup_class;
      threshold <= lookup_threshold;
    end
  end

  integer index;
  always @(posedge clk) begin
    if (advance) begin
      for (index = 0; index < 4; index = index + 1) begin
        hash[46*index +: 46] <= stage1_data[64*index +: 46];
        length[14*index +: 14] <= stage1_data[64*index+46 +: 14];
      end
    end
  end

  assign stage2_valid = valid;
  assign stage2_mask = mask;
  assign stage2_hash = hash;
  assign stage2_length = length;
  assign stage2_class = class_reg;
  assign stage2_threshold = threshold;
  assign stage2_same = same;
  assign stage2_leader = {leader, 1'b0, ~same[0], 2'd0};

endmodule
