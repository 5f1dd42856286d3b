/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // enable is taken only while the clock is low, so the gated clock cannot glitch. The
  // latch assigns at once: a scheduled assignment made the simulator evaluate every gated
  // clock a second time in each cycle, which tripled the bench's run time.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DLLx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  always @(CLK or D) begin
    if (!CLK) begin
      Q <= D;
    end
  end

endmodule

module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
