module fce_bist (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          bist_run,
  output         bist_busy,
  output         bist_done,
  output [7:0]   bist_fail,
  output         bist_active,
  output         bist_rd_en,
  output         bist_wr_en,
  output [6:0]   bist_index,
  output [63:0]  bist_wr_data,
  input  [511:0] bist_rd_data
);

  localparam LAST_ELEMENT = 3'd5;

  wire       bist_clk;
  wire       clock_enable;
  wire       start;
  wire       stop;
  wire       read_phase;
  wire       write_phase;
  wire       last_index;
  wire       element_end;
  wire       descending;
  wire       expect_value;
  wire [63:0] byte_mismatch;

  reg       awake;
  reg       running;
  reg       done;
  reg [2:0] element;
  reg [6:0] index;
  reg       phase_write;
  reg       check_read;
  reg       check_expect;
  reg       check_compare;
  reg       last_read;
  reg       last_compare;
  reg [63:0] mismatch;
  reg [7:0] fail;

  integer bank_number;

  // clock
  // the clock also runs for the one edge that returns the engine to idle after bist_run
  // falls, and during rst_n so that the synchronous reset takes effect. test_mode stops it
  // in every case
  assign clock_enable = ~test_mode & ((bist_run ^ awake) | (awake & ~done) | ~rst_n);

  fce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(1'b0),
    .gated_clk(bist_clk)
  );

  // march c- sequence
  // element 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign start = bist_run & ~awake;
  assign stop = ~bist_run & awake;
  assign read_phase = running & ~phase_write;
  assign write_phase = running & phase_write;
  assign descending = element >= 3'd3;
  assign last_index = descending ? (index == 7'd0) : (index == 7'd127);
  assign element_end = last_index & (phase_write | element == LAST_ELEMENT);
  assign expect_value = ~element[0];

  always @(posedge bist_clk) begin
    if (!rst_n || stop) begin
      awake <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      index <= 7'd0;
      phase_write <= 1'b0;
    end else if (start) begin
      awake <= 1'b1;
      running <= 1'b1;
      element <= 3'd0;
      index <= 7'd0;
      phase_write <= 1'b1;
    end else if (running) begin
      if (element_end) begin
        if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end
        element <= element + 3'd1;
        index <= (element >= 3'd2) ? 7'd127 : 7'd0;
        phase_write <= 1'b0;
      end else if (phase_write || element == LAST_ELEMENT) begin
        index <= descending ? index - 7'd1 : index + 7'd1;
        phase_write <= (element == 3'd0);
      end else begin
        phase_write <= 1'b1;
      end
    end
  end

  // read compare pipeline
  // the bank read data is reduced to one mismatch bit a byte in the cycle it arrives, and
  // the fail bits take the or of those bits one cycle later
  genvar bank;
  genvar byte_lane;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_byte
        assign byte_mismatch[8*bank+byte_lane] = |(bist_rd_data[64*bank+8*byte_lane +: 8] ^ {8{check_expect}});
      end
    end
  endgenerate

  always @(posedge bist_clk) begin
    if (!rst_n || stop || start) begin
      check_read <= 1'b0;
      check_compare <= 1'b0;
      last_read <= 1'b0;
      last_compare <= 1'b0;
      done <= 1'b0;
      fail <= 8'd0;
    end else begin
      check_read <= read_phase;
      check_compare <= check_read;
      last_read <= read_phase & element == LAST_ELEMENT & last_index;
      last_compare <= last_read;
      if (last_compare) begin
        done <= 1'b1;
      end
      for (bank_number = 0; bank_number < 8; bank_number = bank_number + 1) begin
        if (check_compare && mismatch[8*bank_number +: 8] != 8'd0) begin
          fail[bank_number] <= 1'b1;
        end
      end
    end
  end

  // compare data registers without reset
  always @(posedge bist_clk) begin
    check_expect <= expect_value;
    mismatch <= byte_mismatch;
  end

  // outputs
  // the engine's registers are not on a scan chain, so every control output is forced low
  // in test_mode to keep their unknown state out of capture
  assign bist_busy = awake & ~test_mode;
  assign bist_active = awake & ~test_mode;
  assign bist_done = done & ~test_mode;
  assign bist_fail = fail & {8{~test_mode}};
  assign bist_rd_en = read_phase & ~test_mode;
  assign bist_wr_en = write_phase & ~test_mode;
  assign bist_index = index;
  assign bist_wr_data = {64{element[0]}};

endmodule
