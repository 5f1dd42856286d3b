module fce_stats (
  input        clk,
  input        rst_n,
  input  [2:0] accept_count,
  input  [7:0] group_hit,
  input  [7:0] group_new,
  input  [7:0] evict_valid,
  input  [7:0] cut_valid,
  input        replay,
  output [2:0] stat_desc,
  output [2:0] stat_hit,
  output [2:0] stat_new,
  output [3:0] stat_evict,
  output [2:0] stat_cut,
  output       stat_replay
);

  reg [2:0] desc_count;
  reg [2:0] hit_count;
  reg [2:0] new_count;
  reg [3:0] evict_count;
  reg [2:0] cut_count;
  reg       replay_flag;

  reg [3:0] hit_sum;
  reg [3:0] new_sum;
  reg [3:0] evict_sum;
  reg [3:0] cut_sum;

  integer bank;
  always @(*) begin
    hit_sum = 4'd0;
    new_sum = 4'd0;
    evict_sum = 4'd0;
    cut_sum = 4'd0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      hit_sum = hit_sum + {3'd0, group_hit[bank]};
      new_sum = new_sum + {3'd0, group_new[bank]};
      evict_sum = evict_sum + {3'd0, evict_valid[bank]};
      cut_sum = cut_sum + {3'd0, cut_valid[bank]};
    end
  end

  // a slot carries at most four groups, so hits, allocations and cutoffs fit in three bits
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= 3'd0;
      hit_count <= 3'd0;
      new_count <= 3'd0;
      evict_count <= 4'd0;
      cut_count <= 3'd0;
      replay_flag <= 1'b0;
    end else begin
      desc_count <= accept_count;
      hit_count <= hit_sum[2:0];
      new_count <= new_sum[2:0];
      evict_count <= evict_sum;
      cut_count <= cut_sum[2:0];
      replay_flag <= replay;
    end
  end

  assign stat_desc = desc_count;
  assign stat_hit = hit_count;
  assign stat_new = new_count;
  assign stat_evict = evict_count;
  assign stat_cut = cut_count;
  assign stat_replay = replay_flag;

endmodule
