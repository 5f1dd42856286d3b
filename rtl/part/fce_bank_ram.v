module fce_bank_ram (
  input         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input         rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input         test_mode,
  input         scan_en,
  input         rd_en,
  input  [6:0]  rd_index,
  output [63:0] rd_data,
  input         wr_en,
  input  [6:0]  wr_index,
  input  [63:0] wr_data,
  input         bist_active,
  input         bist_rd_en,
  input         bist_wr_en,
  input  [6:0]  bist_index,
  input  [63:0] bist_wr_data
);

  wire        sram_read;
  wire        sram_write;
  wire [6:0]  sram_read_index;
  wire [6:0]  sram_write_index;
  wire [63:0] sram_write_data;
  wire [63:0] sram_read_data;
  reg  [63:0] bypass_data;
  wire        read_clk;
  wire        write_clk;
  wire        bypass_load;
  wire        bypass_clk;

  // collar input mux
  // the SRAM is kept idle in test_mode, so shift and capture never write or read it
  assign sram_read = ~test_mode & (bist_active ? bist_rd_en : rd_en);
  assign sram_write = ~test_mode & (bist_active ? bist_wr_en : wr_en);
  assign sram_read_index = bist_active ? bist_index : rd_index;
  assign sram_write_index = bist_active ? bist_index : wr_index;
  assign sram_write_data = bist_active ? bist_wr_data : wr_data;

  // SRAM port clock gates
  // the SRAM model draws its energy on every edge of rclk and wclk, whatever the enables
  // are, so each port clock runs only in the cycles whose enable is set. The enables are
  // the nets that drive ren_in and wen_in. No scan flop is behind these gates and the SRAM
  // is idle in test_mode, so their test enable is held low, as for the BIST clock gate.
  fce_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(sram_read),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  fce_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(sram_write),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_sram (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(sram_read),
    .wen_in(sram_write),
    .raddr_in(sram_read_index),
    .waddr_in(sram_write_index),
    .wdata_in(sram_write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(sram_read_data)
  );

  // scan bypass
  // in test_mode the read data comes from this register, which observes the write data
  // cone and keeps the SRAM's unknown output out of capture
  // the register loads only in test_mode, so its clock gate holds it in every other cycle
  assign bypass_load = test_mode & wr_en;

  fce_clock_gate u_bypass_clock_gate (
    .clk(clk),
    .enable(bypass_load),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always @(posedge bypass_clk) begin
    bypass_data <= wr_data;
  end

  assign rd_data = test_mode ? bypass_data : sram_read_data;

endmodule
