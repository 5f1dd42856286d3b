module fce_ingress (
  input          clk,
  input          rst_n,
  input  [3:0]   desc_valid,
  input  [255:0] desc_data,
  output         desc_ready,
  input          advance,
  input          beat_done,
  input          bank_busy,
  input          bist_run,
  input          bist_busy,
  output         stage1_valid,
  output [3:0]   stage1_mask,
  output [255:0] stage1_data,
  output         sweep_active,
  output [6:0]   sweep_index,
  output         bist_start,
  output         run_mode,
  output [2:0]   accept_count
);

  localparam SWEEP = 2'd0;
  localparam RUN = 2'd1;
  localparam DRAIN = 2'd2;
  localparam BIST = 2'd3;

  reg  [1:0]   state;
  reg  [6:0]   sweep_count;
  reg          start;
  reg          ready;
  reg  [3:0]   in_flight;
  reg          skid_valid;
  reg  [3:0]   skid_mask;
  reg  [255:0] skid_data;
  reg          hold_valid;
  reg  [3:0]   hold_mask;
  reg  [255:0] hold_data;

  reg  [1:0]   state_next;
  reg          skid_valid_next;
  wire         accept;
  wire         drained;

  assign accept = ready & (desc_valid != 4'd0);
  assign drained = (in_flight == 4'd0) & ~bank_busy;

  // mode control
  always @(*) begin
    state_next = state;
    case (state)
      SWEEP: begin
        if (sweep_count == 7'd127) begin
          state_next = bist_run ? DRAIN : RUN;
        end
      end
      RUN: begin
        if (bist_run) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = bist_run ? BIST : SWEEP;
        end
      end
      default: begin
        if (!bist_run && !start && !bist_busy) begin
          state_next = SWEEP;
        end
      end
    endcase
  end

  // the sweep waits until the memory test has seen its start fall and left the collars,
  // so that no sweep write goes to the test side
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_count <= 7'd0;
      start <= 1'b0;
    end else begin
      state <= state_next;
      start <= (state == BIST) & bist_run;
      if (state == SWEEP) begin
        sweep_count <= sweep_count + 7'd1;
      end else begin
        sweep_count <= 7'd0;
      end
    end
  end

  // beats between acceptance and decision
  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else if (accept && !beat_done) begin
      in_flight <= in_flight + 4'd1;
    end else if (!accept && beat_done) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  // skid register
  // a beat accepted while stage 1 is held waits here, and desc_ready stays low until it
  // has moved on
  always @(*) begin
    skid_valid_next = skid_valid;
    if (advance) begin
      skid_valid_next = 1'b0;
    end else if (hold_valid && accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready <= (state_next == RUN) & ~bist_run & ~skid_valid_next;
    end
  end

  always @(posedge clk) begin
    if (!skid_valid) begin
      skid_mask <= desc_valid;
      skid_data <= desc_data;
    end
  end

  // stage 1 register
  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (advance || !hold_valid) begin
      hold_valid <= skid_valid | accept;
    end
  end

  always @(posedge clk) begin
    if (advance || !hold_valid) begin
      hold_mask <= skid_valid ? skid_mask : desc_valid;
      hold_data <= skid_valid ? skid_data : desc_data;
    end
  end

  assign desc_ready = ready;
  assign stage1_valid = hold_valid;
  assign stage1_mask = hold_mask;
  assign stage1_data = hold_data;
  assign sweep_active = (state == SWEEP);
  assign sweep_index = sweep_count;
  assign bist_start = start;
  assign run_mode = (state == RUN);
  assign accept_count = accept ? ({2'd0, desc_valid[0]} + {2'd0, desc_valid[1]} + {2'd0, desc_valid[2]} + {2'd0, desc_valid[3]}) : 3'd0;

endmodule
