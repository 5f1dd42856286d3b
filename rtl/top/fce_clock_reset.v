module fce_clock_reset (
  input  clk,
  input  rst_n,
  input  test_mode,
  input  reset_last_n,
  output reset_n,
  output axi_clk,
  output axi_phase,
  output reset_flag
);

  // reset stretch
  // A one-cycle pulse on rst_n still gives 16 cycles of reset at every stage
  // of the reset pipelines and at the divider.
  reg  [3:0] stretch_count;
  reg        reset_stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      stretch_count <= 4'd15;
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  always @(posedge clk) begin
    reset_stage <= rst_n && (stretch_count == 4'd0);
  end

  assign reset_n = reset_stage;

  // axi_clk divider
  // The divider is held at 1 during reset, which stops axi_clk high without a
  // rising edge. phase is a copy of the divider state for clk-domain logic.
  reg divider;
  reg phase;

  always @(posedge clk) begin
    if (!reset_stage) begin
      divider <= 1'b1;
      phase <= 1'b1;
    end else begin
      divider <= ~divider;
      phase <= ~phase;
    end
  end

  assign axi_phase = phase;

  // test clock mux
  fce_clock_mux u_test_clock_mux (
    .clk_a(divider),
    .clk_b(clk),
    .select(test_mode),
    .clk_out(axi_clk)
  );

  // reset flag for the axi slave
  // The flag changes only on clk edges that are not axi_clk edges, where the
  // slave does not sample it. It clears after four axi_clk edges have followed
  // the release of the last partition reset stage.
  reg [2:0] flag_edges;
  reg       flag;

  always @(posedge clk) begin
    if (phase) begin
      if (!reset_stage || !reset_last_n) begin
        flag <= 1'b1;
        flag_edges <= 3'd0;
      end else if (flag) begin
        flag_edges <= flag_edges + 3'd1;
        if (flag_edges == 3'd4) begin
          flag <= 1'b0;
        end
      end
    end
  end

  assign reset_flag = flag;

endmodule
