module fce_clock_mux (
  input  clk_a,
  input  clk_b,
  input  select,
  output clk_out
);

  wire select_n;

  // select must be static while either clock runs, because the and-or gives no glitch protection
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_a),
    .A2(select_n),
    .B1(clk_b),
    .B2(select),
    .Y(clk_out)
  );

endmodule
