module fce_timestamp (
  input         clk,
  input         rst_n,
  input         axi_phase,
  input         reset_flag,
  input         axi_req_valid,
  input         axi_req_write,
  input  [9:0]  axi_req_addr,
  input  [31:0] axi_req_wdata,
  input  [1:0]  axi_req_tag,
  output        axi_rsp_valid,
  output [31:0] axi_rsp_data,
  output [1:0]  axi_rsp_tag,
  output        req_valid,
  output        req_write,
  output [9:0]  req_addr,
  output [31:0] req_wdata,
  output [1:0]  req_tag,
  input         rsp_valid,
  input  [31:0] rsp_data,
  input  [1:0]  rsp_tag,
  output [1:0]  ts_epoch,
  output [14:0] ts_time
);

  localparam [9:0] WORD_EPOCH_SHIFT = 10'h002;
  localparam [9:0] WORD_EPOCH = 10'h003;
  localparam [9:0] WORD_TIME_LO = 10'h004;
  localparam [9:0] WORD_TIME_HI = 10'h005;
  localparam [9:0] WORD_EPOCH_ADVANCE = 10'h008;

  // request capture from the axi_clk domain
  // The slave changes its request registers on axi_clk edges only. They are
  // taken on the clk edge in the middle of the axi_clk cycle (axi_phase high),
  // which sees each request once. Requests are ignored while the reset flag is set.
  reg        capture_valid;
  reg        capture_write;
  reg [9:0]  capture_addr;
  reg [31:0] capture_wdata;
  reg [1:0]  capture_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= axi_req_valid && axi_phase && !reset_flag;
    end
  end

  always @(posedge clk) begin
    capture_write <= axi_req_write;
    capture_addr <= axi_req_addr;
    capture_wdata <= axi_req_wdata;
    capture_tag <= axi_req_tag;
  end

  assign req_valid = capture_valid;
  assign req_write = capture_write;
  assign req_addr = capture_addr;
  assign req_wdata = capture_wdata;
  assign req_tag = capture_tag;

  // local decode
  wire hit_shift = capture_addr == WORD_EPOCH_SHIFT;
  wire hit_epoch = capture_addr == WORD_EPOCH;
  wire hit_time_lo = capture_addr == WORD_TIME_LO;
  wire hit_time_hi = capture_addr == WORD_TIME_HI;
  wire hit_advance = capture_addr == WORD_EPOCH_ADVANCE;
  wire hit_local = hit_shift || hit_epoch || hit_time_lo || hit_time_hi || hit_advance;
  wire local_access = capture_valid && hit_local;
  wire write_shift = local_access && capture_write && hit_shift;
  wire write_advance = local_access && capture_write && hit_advance && capture_wdata[0];

  // timestamp
  reg [47:0] time_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      time_count <= 48'd0;
    end else begin
      time_count <= time_count + 48'd1;
    end
  end

  // epoch period
  // Shifts below 17 are raised to 17. The period counter has the width of the
  // timestamp, and shifts of 48 and above give a period of 2^48 cycles.
  reg [5:0] epoch_shift;

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch_shift <= 6'd20;
    end else if (write_shift) begin
      if (capture_wdata[5:0] < 6'd17) begin
        epoch_shift <= 6'd17;
      end else begin
        epoch_shift <= capture_wdata[5:0];
      end
    end
  end

  reg [47:0] period_mask;
  integer bit_index;

  always @(*) begin
    for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
      period_mask[bit_index] = bit_index < epoch_shift;
    end
  end

  reg  [47:0] period_count;
  wire        period_end = (period_count | ~period_mask) == {48{1'b1}};

  // forced advance
  // A requested advance waits until 3 x 2^14 cycles have passed since the last
  // epoch change, which leaves a busy bank's scrub pass (at most 2^15 cycles in
  // forced slots) 2^14 cycles of margin before the next pass starts. Requests that arrive while one is waiting are merged into it.
  // A period end in the same cycle takes the change, and the request waits on.
  reg  advance_pending;
  wire advance_allowed = period_count >= 48'd49152;
  wire advance_now = advance_pending && advance_allowed;
  wire epoch_change = period_end || advance_now;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_pending <= 1'b0;
    end else if (write_advance) begin
      advance_pending <= 1'b1;
    end else if (advance_now && !period_end) begin
      advance_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || epoch_change) begin
      period_count <= 48'd0;
    end else begin
      period_count <= period_count + 48'd1;
    end
  end

  reg [1:0] epoch;

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 2'd0;
    end else if (epoch_change) begin
      epoch <= epoch + 2'd1;
    end
  end

  assign ts_epoch = epoch;
  assign ts_time = time_count[14:0];

  // local response
  reg        local_valid;
  reg [31:0] local_data;
  reg [1:0]  local_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= local_access;
    end
  end

  always @(posedge clk) begin
    local_tag <= capture_tag;
    if (capture_write || hit_advance) begin
      local_data <= 32'd0;
    end else if (hit_shift) begin
      local_data <= {26'd0, epoch_shift};
    end else if (hit_epoch) begin
      local_data <= {30'd0, epoch};
    end else if (hit_time_lo) begin
      local_data <= time_count[31:0];
    end else begin
      local_data <= {16'd0, time_count[47:32]};
    end
  end

  // response hold toward the axi_clk domain
  // The hold register changes only on clk edges that are not axi_clk edges
  // (axi_phase high). It is then stable at the one axi_clk edge that samples
  // it, in simulation of the divided clock as well.
  reg        hold_valid;
  reg        hold_pending;
  reg [31:0] hold_data;
  reg [1:0]  hold_tag;
  wire       arrive_valid = rsp_valid || local_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_pending <= 1'b0;
    end else if (axi_phase) begin
      hold_valid <= hold_pending || arrive_valid;
      hold_pending <= 1'b0;
    end else if (arrive_valid) begin
      hold_pending <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rsp_valid) begin
      hold_data <= rsp_data;
      hold_tag <= rsp_tag;
    end else if (local_valid) begin
      hold_data <= local_data;
      hold_tag <= local_tag;
    end
  end

  assign axi_rsp_valid = hold_valid;
  assign axi_rsp_data = hold_data;
  assign axi_rsp_tag = hold_tag;

endmodule
