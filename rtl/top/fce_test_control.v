module fce_test_control (
  input         clk,
  input         rst_n,
  output        bist_run_clk,
  output        test_mode_clk,
  input  [7:0]  bist_done,
  input  [63:0] bist_fail,
  input         tck,
  input         trst_n,
  input         bist_run_tck,
  input         test_mode_tck,
  output [64:0] bist_status_tck
);

  wire [7:0]  done_tck;
  wire [63:0] fail_tck;

  // into clk
  fce_sync u_bist_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(bist_run_tck),
    .data_out(bist_run_clk)
  );

  // test_mode ignores rst_n so that a reset applied in capture cannot leave test mode,
  // and settles from the trst_n value of its source within two clk cycles
  fce_sync u_test_mode_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(test_mode_tck),
    .data_out(test_mode_clk)
  );

  // status into tck
  // done and fail are static by the time BIST_STATUS is captured
  fce_sync #(
    .WIDTH(72)
  ) u_status_sync (
    .clk(tck),
    .rst_n(trst_n),
    .data_in({bist_fail, bist_done}),
    .data_out({fail_tck, done_tck})
  );

  assign bist_status_tck = {fail_tck, &done_tck};

endmodule
