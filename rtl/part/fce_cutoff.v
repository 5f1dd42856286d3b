module fce_cutoff (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          write_valid,
  input  [3:0]   write_class,
  input  [23:0]  write_data,
  output [383:0] table_view,
  input  [15:0]  lookup_class,
  output [95:0]  lookup_threshold,
  input          slot_valid,
  input          slot_last,
  input  [3:0]   slot_mask,
  input  [3:0]   slot_complete,
  input  [11:0]  slot_bank,
  input  [95:0]  slot_room,
  input  [55:0]  slot_length,
  output [11:0]  return_bank,
  input  [95:0]  return_offset,
  output         keep_slot_valid,
  output         keep_slot_last,
  output [3:0]   keep_mask,
  output [3:0]   keep_complete,
  output [55:0]  keep_length
);

  reg  [2:0]   context_valid;
  wire [2:0]   context_last;
  wire [3:0]   context_mask [0:2];
  wire [3:0]   context_complete [0:2];
  wire [11:0]  context_bank [0:2];
  wire [95:0]  context_room [0:2];
  wire [55:0]  context_length [0:2];

  reg          result_valid;
  reg          result_last;
  reg  [3:0]   result_mask;
  reg  [3:0]   result_complete;
  reg  [95:0]  result_room;
  reg  [55:0]  result_length;
  reg  [95:0]  result_offset;

  reg          final_valid;
  reg          final_last;
  reg  [3:0]   final_mask;
  reg  [3:0]   final_complete;
  reg  [55:0]  final_length;

  reg  [55:0]  keep_next;
  reg  [24:0]  remaining;
  reg  [24:0]  beyond;
  reg  [13:0]  lane_length;

  // threshold table
  // each class has its own clock gate because the table is written only by configuration
  genvar class_number;
  generate
    for (class_number = 0; class_number < 16; class_number = class_number + 1) begin : g_class
      wire        class_clk;
      wire        class_enable;
      reg  [23:0] threshold;

      assign class_enable = ~rst_n | (write_valid & (write_class == class_number));

      fce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(class_enable),
        .test_enable(scan_en),
        .gated_clk(class_clk)
      );

      always @(posedge class_clk) begin
        if (!rst_n) begin
          threshold <= 24'hffffff;
        end else begin
          threshold <= write_data;
        end
      end

      assign table_view[24*class_number +: 24] = threshold;
    end
  endgenerate

  // class lookup for stage 2
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lookup
      assign lookup_threshold[24*lane +: 24] = table_view[24*lookup_class[4*lane +: 4] +: 24];
    end
  endgenerate

  // keep context, aligned with the bank pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 3'd0;
    end else begin
      context_valid <= {context_valid[1:0], slot_valid};
    end
  end

  // Each step of the context, the result and the final register load only with a valid
  // slot, so each has a clock gate enabled by the valid that comes with the slot. The valid
  // flags keep the free clock.
  wire [2:0]   step_enable;

  assign step_enable = {context_valid[1:0], slot_valid};

  genvar step;
  generate
    for (step = 0; step < 3; step = step + 1) begin : g_context
      wire         step_clk;
      wire         last_in;
      wire [3:0]   mask_in;
      wire [3:0]   complete_in;
      wire [11:0]  bank_in;
      wire [95:0]  room_in;
      wire [55:0]  length_in;
      reg          last;
      reg  [3:0]   mask;
      reg  [3:0]   complete;
      reg  [11:0]  bank;
      reg  [95:0]  room;
      reg  [55:0]  length;

      if (step == 0) begin : g_first
        assign last_in = slot_last;
        assign mask_in = slot_mask;
        assign complete_in = slot_complete;
        assign bank_in = slot_bank;
        assign room_in = slot_room;
        assign length_in = slot_length;
      end else begin : g_next
        assign last_in = context_last[step-1];
        assign mask_in = context_mask[step-1];
        assign complete_in = context_complete[step-1];
        assign bank_in = context_bank[step-1];
        assign room_in = context_room[step-1];
        assign length_in = context_length[step-1];
      end

      fce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(step_enable[step]),
        .test_enable(scan_en),
        .gated_clk(step_clk)
      );

      always @(posedge step_clk) begin
        last <= last_in;
        mask <= mask_in;
        complete <= complete_in;
        bank <= bank_in;
        room <= room_in;
        length <= length_in;
      end

      assign context_last[step] = last;
      assign context_mask[step] = mask;
      assign context_complete[step] = complete;
      assign context_bank[step] = bank;
      assign context_room[step] = room;
      assign context_length[step] = length;
    end
  endgenerate

  assign return_bank = context_bank[2];

  // offsets back from the banks
  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= context_valid[2];
    end
  end

  wire         result_clk;

  fce_clock_gate u_result_clock_gate (
    .clk(clk),
    .enable(context_valid[2]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always @(posedge result_clk) begin
    result_last <= context_last[2];
    result_mask <= context_mask[2];
    result_complete <= context_complete[2];
    result_room <= context_room[2];
    result_length <= context_length[2];
    result_offset <= return_offset;
  end

  // keep computation
  // the room after the offset and the room after the whole descriptor are two separate
  // subtractions, so no compare waits for a carry chain
  integer index;
  always @(*) begin
    for (index = 0; index < 4; index = index + 1) begin
      lane_length = result_length[14*index +: 14];
      remaining = {1'b0, result_room[24*index +: 24]} - {1'b0, result_offset[24*index +: 24]};
      beyond = {1'b0, result_room[24*index +: 24]} - {1'b0, result_offset[24*index +: 24]} - {11'd0, lane_length};
      if (!beyond[24]) begin
        keep_next[14*index +: 14] = lane_length;
      end else if (remaining[24]) begin
        keep_next[14*index +: 14] = 14'd0;
      end else begin
        keep_next[14*index +: 14] = remaining[13:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= result_valid;
    end
  end

  wire         final_clk;

  fce_clock_gate u_final_clock_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  always @(posedge final_clk) begin
    final_last <= result_last;
    final_mask <= result_mask;
    final_complete <= result_complete;
    final_length <= keep_next;
  end

  assign keep_slot_valid = final_valid;
  assign keep_slot_last = final_last;
  assign keep_mask = final_mask;
  assign keep_complete = final_complete;
  assign keep_length = final_length;

endmodule
