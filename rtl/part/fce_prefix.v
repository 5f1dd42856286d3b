module fce_prefix (
  input          clk,
  input          rst_n,
  input          advance,
  input          stage2_valid,
  input  [3:0]   stage2_mask,
  input  [183:0] stage2_hash,
  input  [55:0]  stage2_length,
  input  [15:0]  stage2_class,
  input  [95:0]  stage2_threshold,
  input  [5:0]   stage2_same,
  input  [7:0]   stage2_leader,
  output         stage3_valid,
  output [3:0]   stage3_mask,
  output [183:0] stage3_hash,
  output [55:0]  stage3_length,
  output [63:0]  stage3_offset,
  output [95:0]  stage3_threshold,
  output [3:0]   stage3_leader,
  output [7:0]   stage3_rank,
  output [1:0]   stage3_last_step,
  output [63:0]  stage3_total,
  output [95:0]  stage3_cut_threshold,
  output [15:0]  stage3_cut_class
);

  reg          valid;
  reg  [3:0]   mask;
  reg  [183:0] hash;
  reg  [55:0]  length;
  reg  [44:0]  offset;
  reg  [95:0]  threshold;
  reg  [3:1]   leader;
  reg  [4:0]   rank;
  reg  [1:0]   last_step;
  reg  [46:0]  total;
  reg  [71:0]  cut_threshold;
  reg  [15:0]  cut_class;

  wire [15:0]  lane_length [0:3];
  wire [23:0]  lane_threshold [0:3];
  wire [2:0]   lane_bank [0:3];
  wire [1:0]   lane_leader [0:3];
  wire         same01;
  wire         same02;
  wire         same03;
  wire         same12;
  wire         same13;
  wire         same23;
  wire [15:0]  group_offset [0:3];
  wire [15:0]  group_total [0:3];
  wire [1:0]   last_lane [0:3];
  wire [3:0]   is_leader;
  reg  [1:0]   leader_rank [0:3];
  reg  [4:0]   rank_next;
  reg  [1:0]   last_step_next;
  reg  [71:0]  cut_threshold_next;
  reg  [15:0]  cut_class_next;

  assign same01 = stage2_same[0];
  assign same02 = stage2_same[1];
  assign same03 = stage2_same[2];
  assign same12 = stage2_same[3];
  assign same13 = stage2_same[4];
  assign same23 = stage2_same[5];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign lane_length[lane] = {2'd0, stage2_length[14*lane +: 14]};
      assign lane_threshold[lane] = stage2_threshold[24*lane +: 24];
      assign lane_bank[lane] = stage2_hash[46*lane +: 3];
      assign lane_leader[lane] = stage2_leader[2*lane +: 2];
      assign is_leader[lane] = stage2_mask[lane] & (lane_leader[lane] == lane);
    end
  endgenerate

  // offsets within the group
  assign group_offset[0] = 16'd0;
  assign group_offset[1] = (same01 ? lane_length[0] : 16'd0);
  assign group_offset[2] = (same02 ? lane_length[0] : 16'd0) + (same12 ? lane_length[1] : 16'd0);
  assign group_offset[3] = (same03 ? lane_length[0] : 16'd0) + (same13 ? lane_length[1] : 16'd0) + (same23 ? lane_length[2] : 16'd0);

  // group totals, valid at the leader lane
  assign group_total[0] = lane_length[0] + (same01 ? lane_length[1] : 16'd0) + (same02 ? lane_length[2] : 16'd0) + (same03 ? lane_length[3] : 16'd0);
  assign group_total[1] = lane_length[1] + (same12 ? lane_length[2] : 16'd0) + (same13 ? lane_length[3] : 16'd0);
  assign group_total[2] = lane_length[2] + (same23 ? lane_length[3] : 16'd0);
  assign group_total[3] = lane_length[3];

  // last lane of the group, which sets the cut threshold
  assign last_lane[0] = same03 ? 2'd3 : (same02 ? 2'd2 : (same01 ? 2'd1 : 2'd0));
  assign last_lane[1] = same13 ? 2'd3 : (same12 ? 2'd2 : 2'd1);
  assign last_lane[2] = same23 ? 2'd3 : 2'd2;
  assign last_lane[3] = 2'd3;

  // bank order of the groups and the beat's largest bank load
  integer index;
  integer other;
  always @(*) begin
    last_step_next = 2'd0;
    for (index = 0; index < 4; index = index + 1) begin
      leader_rank[index] = 2'd0;
      for (other = 0; other < index; other = other + 1) begin
        if (is_leader[other] && lane_bank[other] == lane_bank[index]) begin
          leader_rank[index] = leader_rank[index] + 2'd1;
        end
      end
      if (is_leader[index] && leader_rank[index] > last_step_next) begin
        last_step_next = leader_rank[index];
      end
    end
    rank_next[0] = leader_rank[lane_leader[1]][0];
    rank_next[2:1] = leader_rank[lane_leader[2]];
    rank_next[4:3] = leader_rank[lane_leader[3]];
  end

  // cut threshold and class of the group's last lane
  always @(*) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (index < 3) begin
        cut_threshold_next[24*index +: 24] = lane_threshold[last_lane[index]];
      end
      cut_class_next[4*index +: 4] = stage2_class[4*last_lane[index] +: 4];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      mask <= stage2_mask;
      hash <= stage2_hash;
      length <= stage2_length;
      offset <= {group_offset[3], group_offset[2][14:0], group_offset[1][13:0]};
      threshold <= stage2_threshold;
      leader <= is_leader[3:1];
      rank <= rank_next;
      last_step <= last_step_next;
      total <= {group_total[2][14:0], group_total[1], group_total[0]};
      cut_threshold <= cut_threshold_next;
      cut_class <= cut_class_next;
    end
  end

  assign stage3_valid = valid;
  assign stage3_mask = mask;
  assign stage3_hash = hash;
  assign stage3_length = length;
  assign stage3_offset = {offset[44:29], 1'b0, offset[28:14], 2'd0, offset[13:0], 16'd0};
  assign stage3_threshold = threshold;
  assign stage3_leader = {leader, mask[0]};
  assign stage3_rank = {rank[4:1], 1'b0, rank[0], 2'd0};
  assign stage3_last_step = last_step;
  assign stage3_total = {2'd0, length[55:42], 1'b0, total[46:32], total[31:0]};
  assign stage3_cut_threshold = {threshold[95:72], cut_threshold};
  assign stage3_cut_class = cut_class;

endmodule
