module fce_egress (
  input         clk,
  input         rst_n,
  input         keep_slot_valid,
  input         keep_slot_last,
  input  [3:0]  keep_mask,
  input  [3:0]  keep_complete,
  input  [55:0] keep_length,
  output [3:0]  keep_valid,
  output [55:0] keep_len,
  output        beat_done
);

  reg [3:0]  valid;
  reg [55:0] length;

  // beat assembly
  // lanes of a replayed beat arrive in several slots and are collected in the output
  // register itself, which is qualified only when keep_valid is set
  integer lane;
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
      length <= 56'd0;
    end else begin
      valid <= (keep_slot_valid & keep_slot_last) ? keep_mask : 4'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (keep_slot_valid && keep_complete[lane]) begin
          length[14*lane +: 14] <= keep_length[14*lane +: 14];
        end
      end
    end
  end

  assign keep_valid = valid;
  assign keep_len = length;
  assign beat_done = valid != 4'd0;

endmodule
