module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // read port
  // a read of the word being written on the same edge returns the inverse of the old word,
  // so that any use of the undefined collision result shows up in simulation; rclk and wclk
  // are taken as one clock for this check
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // every port clock edge must be an access: a port clock that runs without
  // its enable spends the model's edge energy for nothing
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      $error("fakeregfile_128x64: rclk edge without a read");
    end
  end

  always @(posedge wclk) begin
    if (wen_in !== 1'b1) begin
      $error("fakeregfile_128x64: wclk edge without a write");
    end
  end

endmodule
