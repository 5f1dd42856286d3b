module fce_export (
  input         clk,
  input         rst_n,
  input         west_valid,
  input  [95:0] west_data,
  output        west_ready,
  input  [6:0]  drop_west,
  output        rec_valid,
  output [95:0] rec_data,
  input         rec_ready,
  input         req_west_valid,
  input         req_west_write,
  input  [9:0]  req_west_addr,
  input  [31:0] req_west_wdata,
  input  [1:0]  req_west_tag,
  output        rsp_west_valid,
  output [31:0] rsp_west_data,
  output [1:0]  rsp_west_tag
);

  localparam [9:0] WORD_CONTROL = 10'h001;
  localparam [9:0] WORD_DROPS = 10'h006;
  localparam [9:0] WORD_EXPORTED = 10'h007;

  // configuration request
  reg        req_valid;
  reg        req_write;
  reg [9:0]  req_addr;
  reg        req_enable;
  reg [1:0]  req_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_west_valid;
    end
  end

  always @(posedge clk) begin
    req_write <= req_west_write;
    req_addr <= req_west_addr;
    req_enable <= req_west_wdata[0];
    req_tag <= req_west_tag;
  end

  wire hit_control = req_addr == WORD_CONTROL;
  wire hit_drops = req_addr == WORD_DROPS;
  wire hit_exported = req_addr == WORD_EXPORTED;
  wire local_access = req_valid && (hit_control || hit_drops || hit_exported);
  wire write_control = local_access && req_write && hit_control;
  wire read_drops = local_access && !req_write && hit_drops;

  // export enable
  reg export_enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      export_enable <= 1'b1;
    end else if (write_control) begin
      export_enable <= req_enable;
    end
  end

  // input skid buffer
  reg        head_valid;
  reg [95:0] head_data;
  reg        skid_valid;
  reg [95:0] skid_data;
  reg        output_valid;
  reg [95:0] output_data;
  wire       push = west_valid && !skid_valid;
  wire       pop = head_valid && export_enable && (!output_valid || rec_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      head_valid <= 1'b1;
      skid_valid <= head_valid;
    end
  end

  always @(posedge clk) begin
    if (pop && skid_valid) begin
      head_data <= skid_data;
    end else if (push && (pop || !head_valid)) begin
      head_data <= west_data;
    end
    if (push && head_valid && !pop) begin
      skid_data <= west_data;
    end
  end

  assign west_ready = !skid_valid;

  // export port stage
  // A record already offered stays valid until it is taken, also after the
  // export is disabled. Records behind it are held, never dropped.
  always @(posedge clk) begin
    if (!output_valid || rec_ready) begin
      output_valid <= pop;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      output_data <= head_data;
    end
  end

  assign rec_valid = output_valid;
  assign rec_data = output_data;

  // counters
  reg  [31:0] drop_count;
  reg  [31:0] export_count;
  wire [32:0] drop_total = {1'b0, drop_count} + {26'd0, drop_west};

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end else if (read_drops) begin
      drop_count <= {25'd0, drop_west};
    end else if (drop_total[32]) begin
      drop_count <= 32'hFFFFFFFF;
    end else begin
      drop_count <= drop_total[31:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      export_count <= 32'd0;
    end else if (output_valid && rec_ready) begin
      export_count <= export_count + 32'd1;
    end
  end

  // response
  reg        rsp_valid;
  reg [31:0] rsp_data;
  reg [1:0]  rsp_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= local_access;
    end
  end

  always @(posedge clk) begin
    rsp_tag <= req_tag;
    if (req_write) begin
      rsp_data <= 32'd0;
    end else if (hit_control) begin
      rsp_data <= {31'd0, export_enable};
    end else if (hit_drops) begin
      rsp_data <= drop_count;
    end else begin
      rsp_data <= export_count;
    end
  end

  assign rsp_west_valid = rsp_valid;
  assign rsp_west_data = rsp_data;
  assign rsp_west_tag = rsp_tag;

endmodule
