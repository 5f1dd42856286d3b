module fce_axi_slave (
  input         axi_clk,
  input         s_axi_aresetn,
  input         reset_flag,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [11:0] s_axi_awaddr,
  input         s_axi_wvalid,
  output        s_axi_wready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  output        s_axi_bvalid,
  input         s_axi_bready,
  output [1:0]  s_axi_bresp,
  input         s_axi_arvalid,
  output        s_axi_arready,
  input  [11:0] s_axi_araddr,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        req_valid,
  output        req_write,
  output [9:0]  req_addr,
  output [31:0] req_wdata,
  output [1:0]  req_tag,
  input         rsp_valid,
  input  [31:0] rsp_data,
  input  [1:0]  rsp_tag
);

  localparam [31:0] ID_VALUE = 32'h7FCE0003;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_READ_ACCEPT = 3'd1;
  localparam [2:0] STATE_WRITE_ACCEPT = 3'd2;
  localparam [2:0] STATE_WAIT = 3'd3;
  localparam [2:0] STATE_RESPOND = 3'd4;

  // address decode
  wire [9:0] read_word = s_axi_araddr[11:2];
  wire [9:0] write_word = s_axi_awaddr[11:2];
  wire [4:0] read_offset = read_word[4:0];
  wire [4:0] write_offset = write_word[4:0];

  wire read_in_partition = read_word >= 10'h040 && read_word <= 10'h13F;
  wire write_in_partition = write_word >= 10'h040 && write_word <= 10'h13F;
  wire read_offset_mapped = read_offset <= 5'h10 || (read_offset >= 5'h14 && read_offset <= 5'h1A);
  wire write_offset_mapped = write_offset <= 5'h10 || (write_offset >= 5'h14 && write_offset <= 5'h1A);
  wire read_mapped = read_word <= 10'h008 || (read_in_partition && read_offset_mapped);
  wire write_mapped = write_word <= 10'h008 || (write_in_partition && write_offset_mapped);
  wire read_id = read_word == 10'h000;
  wire write_id = write_word == 10'h000;
  wire write_strobe_full = s_axi_wstrb == 4'hF;

  // request tag
  // The tag advances once on each s_axi_aresetn, and a return for an access
  // from before that reset no longer matches. A clk-domain reset flushes every
  // request in flight and clears the tag through the reset flag.
  reg [1:0] tag;
  reg       aresetn_seen;

  always @(posedge axi_clk) begin
    aresetn_seen <= s_axi_aresetn;
  end

  always @(posedge axi_clk) begin
    if (reset_flag) begin
      tag <= 2'd0;
    end else if (!s_axi_aresetn && aresetn_seen) begin
      tag <= tag + 2'd1;
    end
  end

  // outstanding request
  // Every request gets one return, also after s_axi_aresetn has reset the
  // slave meanwhile. The next request waits for it, to avoid two returns
  // meeting in the spine.
  reg outstanding;
  reg request_valid;

  always @(posedge axi_clk) begin
    if (reset_flag) begin
      outstanding <= 1'b0;
    end else if (request_valid) begin
      outstanding <= 1'b1;
    end else if (rsp_valid) begin
      outstanding <= 1'b0;
    end
  end

  // access control
  reg [2:0]  state;
  reg        access_read;
  reg        arready;
  reg        awready;
  reg        wready;
  reg        bvalid;
  reg        bresp_error;
  reg        rvalid;
  reg [31:0] rdata;
  reg        rresp_error;
  reg        request_write;
  reg [9:0]  request_addr;
  reg [31:0] request_wdata;

  // ready outputs
  // The readies are gated by the reset flag after their registers, because
  // axi_clk has no edge between its stop for a clk-domain reset and the
  // restart. A ready raised on the edge before the stop falls with the flag
  // and is never taken.
  wire arready_port = arready && !reset_flag;
  wire awready_port = awready && !reset_flag;
  wire wready_port = wready && !reset_flag;

  wire read_taken = s_axi_arvalid && arready_port;
  wire write_taken = s_axi_awvalid && awready_port && s_axi_wvalid && wready_port;
  wire response_match = rsp_valid && rsp_tag == tag;

  always @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      state <= STATE_IDLE;
      access_read <= 1'b0;
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp_error <= 1'b0;
      rvalid <= 1'b0;
      rresp_error <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (!reset_flag && !outstanding) begin
            if (s_axi_arvalid) begin
              arready <= 1'b1;
              state <= STATE_READ_ACCEPT;
            end else if (s_axi_awvalid && s_axi_wvalid) begin
              awready <= 1'b1;
              wready <= 1'b1;
              state <= STATE_WRITE_ACCEPT;
            end
          end
        end

        // a ready that the reset flag gated off returns to idle untaken
        STATE_READ_ACCEPT: begin
          arready <= 1'b0;
          access_read <= 1'b1;
          if (!read_taken) begin
            state <= STATE_IDLE;
          end else if (!read_mapped) begin
            rvalid <= 1'b1;
            rresp_error <= 1'b1;
            state <= STATE_RESPOND;
          end else if (read_id) begin
            rvalid <= 1'b1;
            rresp_error <= 1'b0;
            state <= STATE_RESPOND;
          end else begin
            request_valid <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        STATE_WRITE_ACCEPT: begin
          awready <= 1'b0;
          wready <= 1'b0;
          access_read <= 1'b0;
          if (!write_taken) begin
            state <= STATE_IDLE;
          end else if (!write_mapped || !write_strobe_full) begin
            bvalid <= 1'b1;
            bresp_error <= 1'b1;
            state <= STATE_RESPOND;
          end else if (write_id) begin
            bvalid <= 1'b1;
            bresp_error <= 1'b0;
            state <= STATE_RESPOND;
          end else begin
            request_valid <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (reset_flag || response_match) begin
            rvalid <= access_read;
            bvalid <= !access_read;
            rresp_error <= reset_flag;
            bresp_error <= reset_flag;
            state <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (rvalid && s_axi_rready) begin
            rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
          if (bvalid && s_axi_bready) begin
            bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // read data and request fields
  always @(posedge axi_clk) begin
    if (state == STATE_READ_ACCEPT) begin
      rdata <= read_id ? ID_VALUE : 32'd0;
      request_write <= 1'b0;
      request_addr <= read_word;
    end else if (state == STATE_WRITE_ACCEPT) begin
      request_write <= 1'b1;
      request_addr <= write_word;
      request_wdata <= s_axi_wdata;
    end else if (state == STATE_WAIT && (reset_flag || response_match)) begin
      rdata <= reset_flag ? 32'd0 : rsp_data;
    end
  end

  assign s_axi_arready = arready_port;
  assign s_axi_awready = awready_port;
  assign s_axi_wready = wready_port;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rvalid = rvalid;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = {rresp_error, 1'b0};

  assign req_valid = request_valid;
  assign req_write = request_write;
  assign req_addr = request_addr;
  assign req_wdata = request_wdata;
  assign req_tag = tag;

endmodule
