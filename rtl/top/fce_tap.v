module fce_tap (
  input        tck,
  input        trst_n,
  input        tms,
  input        tdi,
  output       tdo,
  input [64:0] bist_status_tck,
  output       bist_run_tck,
  output       test_mode_tck
);

  localparam TEST_LOGIC_RESET = 4'hF;
  localparam RUN_TEST_IDLE = 4'hC;
  localparam SELECT_DR = 4'h7;
  localparam CAPTURE_DR = 4'h6;
  localparam SHIFT_DR = 4'h2;
  localparam EXIT1_DR = 4'h1;
  localparam PAUSE_DR = 4'h3;
  localparam EXIT2_DR = 4'h0;
  localparam UPDATE_DR = 4'h5;
  localparam SELECT_IR = 4'h4;
  localparam CAPTURE_IR = 4'hE;
  localparam SHIFT_IR = 4'hA;
  localparam EXIT1_IR = 4'h9;
  localparam PAUSE_IR = 4'hB;
  localparam EXIT2_IR = 4'h8;
  localparam UPDATE_IR = 4'hD;

  localparam IR_IDCODE = 4'b0001;
  localparam IR_BIST_CTRL = 4'b0010;
  localparam IR_BIST_STATUS = 4'b0011;
  localparam IR_SCAN_MODE = 4'b0100;
  localparam IR_CAPTURE = 4'b0101;
  localparam IDCODE = 32'h3FCE0A01;

  reg [3:0]  state;
  reg [3:0]  next_state;
  reg [3:0]  instruction;
  reg [3:0]  ir_shift;
  reg [64:0] dr_shift;
  reg [64:0] dr_capture;
  reg [64:0] dr_next;
  reg        bist_run;
  reg        test_mode;
  reg        tdo_out;

  wire select_idcode;
  wire select_status;
  wire select_bist_ctrl;
  wire select_scan_mode;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_BIST_STATUS;
  assign select_bist_ctrl = instruction == IR_BIST_CTRL;
  assign select_scan_mode = instruction == IR_SCAN_MODE;

  // controller state
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // the instruction and the test registers update on the falling edge, so that they
  // take effect in Update-IR or Update-DR even when tck then stops low
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data register capture and shift
  // one 65-bit register serves every instruction. tdi enters at the top bit of the
  // selected length, and tdo always leaves from bit 0
  always @(*) begin
    dr_capture = 65'd0;
    if (select_idcode) begin
      dr_capture[31:0] = IDCODE;
    end else if (select_status) begin
      dr_capture = bist_status_tck;
    end else if (select_bist_ctrl) begin
      dr_capture[0] = bist_run;
    end else if (select_scan_mode) begin
      dr_capture[0] = test_mode;
    end
  end

  always @(*) begin
    dr_next = {tdi, dr_shift[64:1]};
    if (select_idcode) begin
      dr_next[31] = tdi;
    end else if (!select_status) begin
      dr_next[0] = tdi;
    end
  end

  always @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // test registers
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && select_bist_ctrl) begin
      bist_run <= dr_shift[0];
    end else if (state == UPDATE_DR && select_scan_mode) begin
      test_mode <= dr_shift[0];
    end
  end

  assign bist_run_tck = bist_run;
  assign test_mode_tck = test_mode;

  // test data out on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_out <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_out <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_out <= dr_shift[0];
    end else begin
      tdo_out <= 1'b0;
    end
  end

  assign tdo = tdo_out;

endmodule
