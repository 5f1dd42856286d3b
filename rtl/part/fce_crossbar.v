module fce_crossbar (
  input          slot_valid,
  input  [3:0]   slot_issue,
  input  [183:0] slot_hash,
  input  [63:0]  slot_total,
  input  [99:0]  slot_delta,
  input  [15:0]  slot_class,
  output [7:0]   request_valid,
  output [55:0]  request_index,
  output [287:0] request_signature,
  output [127:0] request_total,
  output [199:0] request_delta,
  output [31:0]  request_class,
  input  [191:0] bank_offset,
  input  [11:0]  return_bank,
  output [95:0]  return_offset
);

  reg  [7:0]   valid;
  reg  [55:0]  index;
  reg  [287:0] signature;
  reg  [127:0] total;
  reg  [199:0] delta;
  reg  [31:0]  class_reg;
  reg  [95:0]  offset;
  reg          select;

  // lanes to banks
  // issue sends at most one group to a bank in a slot, so the selects are one-hot
  integer bank;
  integer lane;
  always @(*) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      valid[bank] = 1'b0;
      index[7*bank +: 7] = 7'd0;
      signature[36*bank +: 36] = 36'd0;
      total[16*bank +: 16] = 16'd0;
      delta[25*bank +: 25] = 25'd0;
      class_reg[4*bank +: 4] = 4'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        select = slot_valid & slot_issue[lane] & (slot_hash[46*lane +: 3] == bank[2:0]);
        if (select) begin
          valid[bank] = 1'b1;
          index[7*bank +: 7] = index[7*bank +: 7] | slot_hash[46*lane+3 +: 7];
          signature[36*bank +: 36] = signature[36*bank +: 36] | slot_hash[46*lane+10 +: 36];
          total[16*bank +: 16] = total[16*bank +: 16] | slot_total[16*lane +: 16];
          delta[25*bank +: 25] = delta[25*bank +: 25] | slot_delta[25*lane +: 25];
          class_reg[4*bank +: 4] = class_reg[4*bank +: 4] | slot_class[4*lane +: 4];
        end
      end
    end
  end

  // banks back to lanes
  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      offset[24*lane +: 24] = bank_offset[24*return_bank[3*lane +: 3] +: 24];
    end
  end

  assign request_valid = valid;
  assign request_index = index;
  assign request_signature = signature;
  assign request_total = total;
  assign request_delta = delta;
  assign request_class = class_reg;
  assign return_offset = offset;

endmodule
