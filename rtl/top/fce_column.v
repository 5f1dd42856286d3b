module fce_column (
  input         clk,
  input         scan_en,
  input  [1:0]  column,
  input         reset_in_n,
  output        north_rst_n,
  output        south_rst_n,
  input         req_west_valid,
  input         req_west_write,
  input  [9:0]  req_west_addr,
  input  [31:0] req_west_wdata,
  input  [1:0]  req_west_tag,
  output        req_east_valid,
  output        req_east_write,
  output [9:0]  req_east_addr,
  output [31:0] req_east_wdata,
  output [1:0]  req_east_tag,
  input         rsp_east_valid,
  input  [31:0] rsp_east_data,
  input  [1:0]  rsp_east_tag,
  output        rsp_west_valid,
  output [31:0] rsp_west_data,
  output [1:0]  rsp_west_tag,
  output        north_cfg_valid,
  output        south_cfg_valid,
  output        cfg_write,
  output [5:0]  cfg_addr,
  output [31:0] cfg_wdata,
  output [1:0]  cfg_tag,
  input         north_cfg_rvalid,
  input  [31:0] north_cfg_rdata,
  input  [1:0]  north_cfg_rtag,
  input         south_cfg_rvalid,
  input  [31:0] south_cfg_rdata,
  input  [1:0]  south_cfg_rtag,
  input  [2:0]  north_stat_desc,
  input  [2:0]  north_stat_hit,
  input  [2:0]  north_stat_new,
  input  [3:0]  north_stat_evict,
  input  [2:0]  north_stat_cut,
  input         north_stat_replay,
  input  [3:0]  north_rec_drop,
  input  [2:0]  south_stat_desc,
  input  [2:0]  south_stat_hit,
  input  [2:0]  south_stat_new,
  input  [3:0]  south_stat_evict,
  input  [2:0]  south_stat_cut,
  input         south_stat_replay,
  input  [3:0]  south_rec_drop,
  input         north_rec_valid,
  input  [92:0] north_rec_data,
  output        north_rec_ready,
  input         south_rec_valid,
  input  [92:0] south_rec_data,
  output        south_rec_ready,
  input         west_valid,
  input  [95:0] west_data,
  output        west_ready,
  output        east_valid,
  output [95:0] east_data,
  input         east_ready,
  input  [6:0]  drop_west,
  output [6:0]  drop_east,
  input  [1:0]  ts_epoch_west,
  input  [14:0] ts_time_west,
  output [1:0]  ts_epoch,
  output [14:0] ts_time,
  input         bist_run_west,
  output        bist_run,
  input         north_bist_done,
  input  [7:0]  north_bist_fail,
  input         south_bist_done,
  input  [7:0]  south_bist_fail,
  output [1:0]  bist_done,
  output [15:0] bist_fail
);

  // reset pipeline, stages 2 and 3
  reg reset_column;
  reg reset_north;
  reg reset_south;

  always @(posedge clk) begin
    reset_column <= reset_in_n;
    reset_north <= reset_column;
    reset_south <= reset_column;
  end

  assign north_rst_n = reset_north;
  assign south_rst_n = reset_south;

  // time and bist repeaters
  reg [1:0]  epoch_repeat;
  reg [14:0] time_repeat;
  reg        bist_run_repeat;
  reg [1:0]  bist_done_repeat;
  reg [15:0] bist_fail_repeat;

  always @(posedge clk) begin
    epoch_repeat <= ts_epoch_west;
    time_repeat <= ts_time_west;
  end

  always @(posedge clk) begin
    if (!reset_column) begin
      bist_run_repeat <= 1'b0;
      bist_done_repeat <= 2'b00;
      bist_fail_repeat <= 16'd0;
    end else begin
      bist_run_repeat <= bist_run_west;
      bist_done_repeat <= {south_bist_done, north_bist_done};
      bist_fail_repeat <= {south_bist_fail, north_bist_fail};
    end
  end

  assign ts_epoch = epoch_repeat;
  assign ts_time = time_repeat;
  assign bist_run = bist_run_repeat;
  assign bist_done = bist_done_repeat;
  assign bist_fail = bist_fail_repeat;

  // configuration request repeater
  reg        req_valid;
  reg        req_write;
  reg [9:0]  req_addr;
  reg [31:0] req_wdata;
  reg [1:0]  req_tag;

  always @(posedge clk) begin
    if (!reset_column) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_west_valid;
    end
  end

  // The data of a request loads only with its valid, so each request register has a clock
  // gate enabled by the valid that comes with it, as have the local read and the response.
  wire req_clk;

  fce_clock_gate u_req_clock_gate (
    .clk(clk),
    .enable(req_west_valid),
    .test_enable(scan_en),
    .gated_clk(req_clk)
  );

  always @(posedge req_clk) begin
    req_write <= req_west_write;
    req_addr <= req_west_addr;
    req_wdata <= req_west_wdata;
    req_tag <= req_west_tag;
  end

  assign req_east_valid = req_valid;
  assign req_east_write = req_write;
  assign req_east_addr = req_addr;
  assign req_east_wdata = req_wdata;
  assign req_east_tag = req_tag;

  // request decode
  // Partition p has word block p + 2. Column c serves partitions c and c + 4.
  wire [4:0] north_block = {3'd0, column} + 5'd2;
  wire [4:0] south_block = {3'd0, column} + 5'd6;
  wire [4:0] request_block = req_addr[9:5];
  wire [4:0] request_offset = req_addr[4:0];
  wire       request_north = req_valid && request_block == north_block;
  wire       request_south = req_valid && request_block == south_block;
  wire       partition_register = request_offset <= 5'h10;
  wire [4:0] stat_field = request_offset - 5'h14;

  // partition configuration port
  reg        north_request;
  reg        south_request;
  reg        request_write;
  reg [4:0]  request_addr;
  reg [31:0] request_wdata;
  reg [1:0]  request_tag;

  always @(posedge clk) begin
    if (!reset_column) begin
      north_request <= 1'b0;
      south_request <= 1'b0;
    end else begin
      north_request <= request_north && partition_register;
      south_request <= request_south && partition_register;
    end
  end

  wire request_clk;

  fce_clock_gate u_request_clock_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always @(posedge request_clk) begin
    request_write <= req_write;
    request_addr <= request_offset;
    request_wdata <= req_wdata;
    request_tag <= req_tag;
  end

  assign north_cfg_valid = north_request;
  assign south_cfg_valid = south_request;
  assign cfg_write = request_write;
  assign cfg_addr = {1'b0, request_addr};
  assign cfg_wdata = request_wdata;
  assign cfg_tag = request_tag;

  // statistics inputs
  reg [2:0] north_desc;
  reg [2:0] north_hit;
  reg [2:0] north_new;
  reg [3:0] north_evict;
  reg [2:0] north_cut;
  reg       north_replay;
  reg [3:0] north_drop;
  reg [2:0] south_desc;
  reg [2:0] south_hit;
  reg [2:0] south_new;
  reg [3:0] south_evict;
  reg [2:0] south_cut;
  reg       south_replay;
  reg [3:0] south_drop;

  always @(posedge clk) begin
    if (!reset_column) begin
      north_desc <= 3'd0;
      north_hit <= 3'd0;
      north_new <= 3'd0;
      north_evict <= 4'd0;
      north_cut <= 3'd0;
      north_replay <= 1'b0;
      north_drop <= 4'd0;
      south_desc <= 3'd0;
      south_hit <= 3'd0;
      south_new <= 3'd0;
      south_evict <= 4'd0;
      south_cut <= 3'd0;
      south_replay <= 1'b0;
      south_drop <= 4'd0;
    end else begin
      north_desc <= north_stat_desc;
      north_hit <= north_stat_hit;
      north_new <= north_stat_new;
      north_evict <= north_stat_evict;
      north_cut <= north_stat_cut;
      north_replay <= north_stat_replay;
      north_drop <= north_rec_drop;
      south_desc <= south_stat_desc;
      south_hit <= south_stat_hit;
      south_new <= south_stat_new;
      south_evict <= south_stat_evict;
      south_cut <= south_stat_cut;
      south_replay <= south_stat_replay;
      south_drop <= south_rec_drop;
    end
  end

  // statistics counters
  // Entries 0 to 6 hold the north fields in register order, 7 to 13 the south.
  wire [3:0] stat_increment [0:13];

  assign stat_increment[0] = {1'b0, north_desc};
  assign stat_increment[1] = {1'b0, north_hit};
  assign stat_increment[2] = {1'b0, north_new};
  assign stat_increment[3] = north_evict;
  assign stat_increment[4] = {1'b0, north_cut};
  assign stat_increment[5] = {3'd0, north_replay};
  assign stat_increment[6] = north_drop;
  assign stat_increment[7] = {1'b0, south_desc};
  assign stat_increment[8] = {1'b0, south_hit};
  assign stat_increment[9] = {1'b0, south_new};
  assign stat_increment[10] = south_evict;
  assign stat_increment[11] = {1'b0, south_cut};
  assign stat_increment[12] = {3'd0, south_replay};
  assign stat_increment[13] = south_drop;

  reg [31:0] stat_count [0:13];
  integer counter;

  // clear by a CONTROL write with bit 1 set, in the cycle that it passes
  wire stat_clear = req_valid && req_write && req_addr == 10'h001 && req_wdata[1];

  always @(posedge clk) begin
    for (counter = 0; counter < 14; counter = counter + 1) begin
      if (!reset_column || stat_clear) begin
        stat_count[counter] <= 32'd0;
      end else begin
        stat_count[counter] <= stat_count[counter] + {28'd0, stat_increment[counter]};
      end
    end
  end

  // statistics read
  reg        local_valid;
  reg [31:0] local_data;
  reg [1:0]  local_tag;
  reg [31:0] stat_value;
  wire       local_access = (request_north || request_south) && !partition_register;
  wire [3:0] stat_base = request_south ? 4'd7 : 4'd0;

  always @(*) begin
    case (stat_field)
      5'd0: stat_value = stat_count[stat_base];
      5'd1: stat_value = stat_count[stat_base + 4'd1];
      5'd2: stat_value = stat_count[stat_base + 4'd2];
      5'd3: stat_value = stat_count[stat_base + 4'd3];
      5'd4: stat_value = stat_count[stat_base + 4'd4];
      5'd5: stat_value = stat_count[stat_base + 4'd5];
      5'd6: stat_value = stat_count[stat_base + 4'd6];
      default: stat_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!reset_column) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= local_access;
    end
  end

  wire local_clk;

  fce_clock_gate u_local_clock_gate (
    .clk(clk),
    .enable(local_access),
    .test_enable(scan_en),
    .gated_clk(local_clk)
  );

  always @(posedge local_clk) begin
    local_tag <= req_tag;
    if (req_write) begin
      local_data <= 32'd0;
    end else begin
      local_data <= stat_value;
    end
  end

  // response repeater
  // One request is outstanding at a time, and at most one source is valid.
  reg        rsp_valid;
  reg [31:0] rsp_data;
  reg [1:0]  rsp_tag;

  always @(posedge clk) begin
    if (!reset_column) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_east_valid || north_cfg_rvalid || south_cfg_rvalid || local_valid;
    end
  end

  wire rsp_clk;

  fce_clock_gate u_rsp_clock_gate (
    .clk(clk),
    .enable(rsp_east_valid || north_cfg_rvalid || south_cfg_rvalid || local_valid),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always @(posedge rsp_clk) begin
    if (rsp_east_valid) begin
      rsp_data <= rsp_east_data;
      rsp_tag <= rsp_east_tag;
    end else if (north_cfg_rvalid) begin
      rsp_data <= north_cfg_rdata;
      rsp_tag <= north_cfg_rtag;
    end else if (south_cfg_rvalid) begin
      rsp_data <= south_cfg_rdata;
      rsp_tag <= south_cfg_rtag;
    end else begin
      rsp_data <= local_data;
      rsp_tag <= local_tag;
    end
  end

  assign rsp_west_valid = rsp_valid;
  assign rsp_west_data = rsp_data;
  assign rsp_west_tag = rsp_tag;

  // drop count toward the export end
  reg [6:0] drop_sum;

  always @(posedge clk) begin
    if (!reset_column) begin
      drop_sum <= 7'd0;
    end else begin
      drop_sum <= drop_west + {3'd0, north_drop} + {3'd0, south_drop};
    end
  end

  assign drop_east = drop_sum;

  // record merge
  wire take_output;
  wire grant_north;
  wire grant_south;
  wire grant_west;

  // north skid buffer
  // rec_ready comes straight from a flop.
  reg        north_head_valid;
  reg [92:0] north_head_data;
  reg        north_skid_valid;
  reg [92:0] north_skid_data;
  wire       north_push = north_rec_valid && !north_skid_valid;
  wire       north_pop = grant_north;

  always @(posedge clk) begin
    if (!reset_column) begin
      north_head_valid <= 1'b0;
      north_skid_valid <= 1'b0;
    end else if (north_pop) begin
      north_head_valid <= north_skid_valid || north_push;
      north_skid_valid <= 1'b0;
    end else if (north_push) begin
      north_head_valid <= 1'b1;
      north_skid_valid <= north_head_valid;
    end
  end

  always @(posedge clk) begin
    if (north_pop && north_skid_valid) begin
      north_head_data <= north_skid_data;
    end else if (north_push && (north_pop || !north_head_valid)) begin
      north_head_data <= north_rec_data;
    end
    if (north_push && north_head_valid && !north_pop) begin
      north_skid_data <= north_rec_data;
    end
  end

  assign north_rec_ready = !north_skid_valid;

  // south skid buffer
  reg        south_head_valid;
  reg [92:0] south_head_data;
  reg        south_skid_valid;
  reg [92:0] south_skid_data;
  wire       south_push = south_rec_valid && !south_skid_valid;
  wire       south_pop = grant_south;

  always @(posedge clk) begin
    if (!reset_column) begin
      south_head_valid <= 1'b0;
      south_skid_valid <= 1'b0;
    end else if (south_pop) begin
      south_head_valid <= south_skid_valid || south_push;
      south_skid_valid <= 1'b0;
    end else if (south_push) begin
      south_head_valid <= 1'b1;
      south_skid_valid <= south_head_valid;
    end
  end

  always @(posedge clk) begin
    if (south_pop && south_skid_valid) begin
      south_head_data <= south_skid_data;
    end else if (south_push && (south_pop || !south_head_valid)) begin
      south_head_data <= south_rec_data;
    end
    if (south_push && south_head_valid && !south_pop) begin
      south_skid_data <= south_rec_data;
    end
  end

  assign south_rec_ready = !south_skid_valid;

  // weighted arbiter
  // The chain from the west carries the 2c partitions behind this column and
  // gets 2c grants for each north and south grant. With all queues busy, each
  // partition then gets one eighth of the export.
  // A west grant on another turn means that the inputs ahead of it were empty.
  // It counts as the first grant of the west turn, so an idle partition does
  // not cut the share of the chain. Column 0 never grants west, so
  // west_weight - 2 does not wrap.
  localparam [1:0] TURN_NORTH = 2'd0;
  localparam [1:0] TURN_SOUTH = 2'd1;
  localparam [1:0] TURN_WEST = 2'd2;

  reg  [1:0] turn;
  reg  [2:0] west_left;
  wire [2:0] west_weight = {column, 1'b0};
  wire       any_head = north_head_valid || south_head_valid || west_valid;
  reg        pick_north;
  reg        pick_south;
  reg        pick_west;

  always @(*) begin
    pick_north = 1'b0;
    pick_south = 1'b0;
    pick_west = 1'b0;
    case (turn)
      TURN_SOUTH: begin
        if (south_head_valid) begin
          pick_south = 1'b1;
        end else if (west_valid) begin
          pick_west = 1'b1;
        end else begin
          pick_north = north_head_valid;
        end
      end
      TURN_WEST: begin
        if (west_valid) begin
          pick_west = 1'b1;
        end else if (north_head_valid) begin
          pick_north = 1'b1;
        end else begin
          pick_south = south_head_valid;
        end
      end
      default: begin
        if (north_head_valid) begin
          pick_north = 1'b1;
        end else if (south_head_valid) begin
          pick_south = 1'b1;
        end else begin
          pick_west = west_valid;
        end
      end
    endcase
  end

  assign grant_north = take_output && pick_north;
  assign grant_south = take_output && pick_south;
  assign grant_west = take_output && pick_west;

  always @(posedge clk) begin
    if (!reset_column) begin
      turn <= TURN_NORTH;
      west_left <= 3'd0;
    end else if (grant_north) begin
      turn <= TURN_SOUTH;
    end else if (grant_south) begin
      turn <= west_weight == 3'd0 ? TURN_NORTH : TURN_WEST;
      west_left <= west_weight - 3'd1;
    end else if (grant_west && turn != TURN_WEST) begin
      turn <= TURN_WEST;
      west_left <= west_weight - 3'd2;
    end else if (grant_west) begin
      if (west_left != 3'd0) begin
        west_left <= west_left - 3'd1;
      end else begin
        turn <= TURN_NORTH;
      end
    end
  end

  // output buffer toward the east
  // The next stage takes the head of this buffer directly, and a column needs
  // no buffer at its west input. The arbiter fills it only while the second
  // entry is free, which keeps that ready a flop. The partition number goes in
  // at bits 93:91.
  reg        east_head_valid;
  reg [95:0] east_head_data;
  reg        east_skid_valid;
  reg [95:0] east_skid_data;
  reg [95:0] granted_data;
  wire       east_push = take_output;
  wire       east_pop = east_head_valid && east_ready;

  assign take_output = any_head && !east_skid_valid;

  always @(*) begin
    if (pick_north) begin
      granted_data = {north_head_data[92:91], 1'b0, column, north_head_data[90:0]};
    end else if (pick_south) begin
      granted_data = {south_head_data[92:91], 1'b1, column, south_head_data[90:0]};
    end else begin
      granted_data = west_data;
    end
  end

  always @(posedge clk) begin
    if (!reset_column) begin
      east_head_valid <= 1'b0;
      east_skid_valid <= 1'b0;
    end else if (east_pop) begin
      east_head_valid <= east_skid_valid || east_push;
      east_skid_valid <= 1'b0;
    end else if (east_push) begin
      east_head_valid <= 1'b1;
      east_skid_valid <= east_head_valid;
    end
  end

  always @(posedge clk) begin
    if (east_pop && east_skid_valid) begin
      east_head_data <= east_skid_data;
    end else if (east_push && (east_pop || !east_head_valid)) begin
      east_head_data <= granted_data;
    end
    if (east_push && east_head_valid && !east_pop) begin
      east_skid_data <= granted_data;
    end
  end

  assign west_ready = grant_west;
  assign east_valid = east_head_valid;
  assign east_data = east_head_data;

endmodule
