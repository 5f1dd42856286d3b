module fce_issue (
  input          clk,
  input          rst_n,
  input  [1:0]   ts_epoch,
  input  [7:0]   pass_active,
  input          stage3_valid,
  input  [3:0]   stage3_mask,
  input  [183:0] stage3_hash,
  input  [55:0]  stage3_length,
  input  [63:0]  stage3_offset,
  input  [95:0]  stage3_threshold,
  input  [3:0]   stage3_leader,
  input  [7:0]   stage3_rank,
  input  [1:0]   stage3_last_step,
  input  [63:0]  stage3_total,
  input  [95:0]  stage3_cut_threshold,
  input  [15:0]  stage3_cut_class,
  output         advance,
  output         replay,
  output         scrub_start,
  output         slot_valid,
  output         slot_last,
  output [3:0]   slot_mask,
  output [3:0]   slot_issue,
  output [3:0]   slot_complete,
  output [183:0] slot_hash,
  output [55:0]  slot_length,
  output [95:0]  slot_room,
  output [63:0]  slot_total,
  output [99:0]  slot_delta,
  output [15:0]  slot_class,
  output [1:0]   read_epoch,
  output [1:0]   merge_epoch
);

  reg  [1:0]   epoch;
  reg          epoch_change;
  reg  [7:0]   slot_timer;
  reg          forced;
  reg  [1:0]   step;

  reg          valid;
  reg          last;
  reg  [3:0]   mask;
  reg  [3:1]   issue;
  reg  [3:0]   complete;
  reg  [183:0] hash;
  reg  [55:0]  length;
  reg  [95:0]  room;
  reg  [46:0]  total;
  reg  [99:0]  delta;
  reg  [15:0]  class_reg;
  reg  [1:0]   issue_epoch;
  reg  [1:0]   read_epoch_reg;
  reg  [1:0]   merge_epoch_reg;

  reg  [3:1]   issue_next;
  reg  [3:0]   complete_next;
  reg  [95:0]  room_next;
  reg  [99:0]  delta_next;
  reg  [24:0]  difference;

  wire         done;

  // epoch and scrub passes
  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 2'd0;
      epoch_change <= 1'b0;
    end else begin
      epoch <= ts_epoch;
      epoch_change <= ts_epoch != epoch;
    end
  end

  // forced scrub slot
  // every 256 cycles of a pass one slot is kept from issue, so that banks that never see
  // an idle slot still finish the pass within the epoch
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_timer <= 8'd0;
      forced <= 1'b0;
    end else begin
      if (epoch_change) begin
        slot_timer <= 8'd0;
      end else begin
        slot_timer <= slot_timer + 8'd1;
      end
      forced <= (slot_timer == 8'd254) & (pass_active != 8'd0);
    end
  end

  // issue steps of the beat in stage 4
  // the groups of one bank go out one per cycle in lane order, so a group issues in the
  // step equal to its rank in its bank
  assign done = stage3_valid & ~forced & (step == stage3_last_step);
  assign advance = ~stage3_valid | done;
  assign replay = stage3_valid & ~done;

  always @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (advance) begin
      step <= 2'd0;
    end else if (!forced) begin
      step <= step + 2'd1;
    end
  end

  integer lane;
  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      complete_next[lane] = stage3_mask[lane] & (stage3_rank[2*lane +: 2] == step);
      if (lane > 0) begin
        issue_next[lane] = stage3_leader[lane] & (stage3_rank[2*lane +: 2] == step);
      end
      difference = {1'b0, stage3_threshold[24*lane +: 24]} - {9'd0, stage3_offset[16*lane +: 16]};
      room_next[24*lane +: 24] = difference[24] ? 24'd0 : difference[23:0];
      delta_next[25*lane +: 25] = {1'b0, stage3_cut_threshold[24*lane +: 24]} - {9'd0, stage3_total[16*lane +: 16]};
    end
  end

  // slot register
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= stage3_valid & ~forced;
    end
  end

  always @(posedge clk) begin
    last <= done;
    mask <= stage3_mask;
    issue <= issue_next;
    complete <= complete_next;
    hash <= stage3_hash;
    length <= stage3_length;
    room <= room_next;
    total <= stage3_total[46:0];
    delta <= delta_next;
    class_reg <= stage3_cut_class;
    issue_epoch <= epoch;
  end

  // epoch of the slots in stages 6 and 7, the same for every bank
  always @(posedge clk) begin
    read_epoch_reg <= issue_epoch;
    merge_epoch_reg <= read_epoch_reg;
  end

  assign scrub_start = epoch_change;
  assign slot_valid = valid;
  assign slot_last = last;
  assign slot_mask = mask;
  assign slot_issue = {issue, complete[0]};
  assign slot_complete = complete;
  assign slot_hash = hash;
  assign slot_length = length;
  assign slot_room = room;
  assign slot_total = {2'd0, length[55:42], 1'b0, total[46:32], total[31:0]};
  assign slot_delta = delta;
  assign slot_class = class_reg;
  assign read_epoch = read_epoch_reg;
  assign merge_epoch = merge_epoch_reg;

endmodule
