module fce_config (
  input          clk,
  input          rst_n,
  input          cfg_valid,
  input          cfg_write,
  input  [5:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  input  [1:0]   cfg_tag,
  output         cfg_rvalid,
  output [31:0]  cfg_rdata,
  output [1:0]   cfg_rtag,
  output         write_valid,
  output [3:0]   write_class,
  output [23:0]  write_data,
  input  [383:0] table_view,
  input          status_ready,
  input          status_bist_busy
);

  reg         request_valid;
  reg         request_write;
  reg  [5:0]  request_addr;
  reg  [23:0] request_data;
  reg  [1:0]  request_tag;

  reg         response_valid;
  reg  [23:0] response_data;
  reg  [1:0]  response_tag;

  reg  [23:0] read_data;

  // request register
  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata[23:0];
    request_tag <= cfg_tag;
  end

  // register map
  always @(*) begin
    read_data = 24'd0;
    if (!request_write) begin
      if (request_addr[5:4] == 2'b00) begin
        read_data = table_view[24*request_addr[3:0] +: 24];
      end else if (request_addr == 6'h10) begin
        read_data = {22'd0, status_bist_busy, status_ready};
      end
    end
  end

  assign write_valid = request_valid & request_write & (request_addr[5:4] == 2'b00);
  assign write_class = request_addr[3:0];
  assign write_data = request_data;

  // response register
  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always @(posedge clk) begin
    response_data <= read_data;
    response_tag <= request_tag;
  end

  assign cfg_rvalid = response_valid;
  assign cfg_rdata = {8'd0, response_data};
  assign cfg_rtag = response_tag;

endmodule
