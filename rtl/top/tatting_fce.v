module tatting_fce (
  input          clk,
  input          rst_n,
  input  [3:0]   desc0_valid,
  input  [255:0] desc0_data,
  output         desc0_ready,
  input  [3:0]   desc1_valid,
  input  [255:0] desc1_data,
  output         desc1_ready,
  input  [3:0]   desc2_valid,
  input  [255:0] desc2_data,
  output         desc2_ready,
  input  [3:0]   desc3_valid,
  input  [255:0] desc3_data,
  output         desc3_ready,
  input  [3:0]   desc4_valid,
  input  [255:0] desc4_data,
  output         desc4_ready,
  input  [3:0]   desc5_valid,
  input  [255:0] desc5_data,
  output         desc5_ready,
  input  [3:0]   desc6_valid,
  input  [255:0] desc6_data,
  output         desc6_ready,
  input  [3:0]   desc7_valid,
  input  [255:0] desc7_data,
  output         desc7_ready,
  output [3:0]   keep0_valid,
  output [55:0]  keep0_len,
  output [3:0]   keep1_valid,
  output [55:0]  keep1_len,
  output [3:0]   keep2_valid,
  output [55:0]  keep2_len,
  output [3:0]   keep3_valid,
  output [55:0]  keep3_len,
  output [3:0]   keep4_valid,
  output [55:0]  keep4_len,
  output [3:0]   keep5_valid,
  output [55:0]  keep5_len,
  output [3:0]   keep6_valid,
  output [55:0]  keep6_len,
  output [3:0]   keep7_valid,
  output [55:0]  keep7_len,
  output         rec_valid,
  output [95:0]  rec_data,
  input          rec_ready,
  input          s_axi_aresetn,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [11:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,
  output         axi_phase,
  input          tck,
  input          tms,
  input          tdi,
  input          trst_n,
  output         tdo,
  input          scan_en,
  input  [35:0]  scan_in,
  output [35:0]  scan_out
);

  // clocks and resets
  wire axi_clk;
  wire reset_n;
  wire reset_flag;
  wire test_mode;
  wire [7:0] partition_rst_n;

  // The partition reset pipelines all have three stages, and the reset flag
  // follows the one at the far end of the spine.
  fce_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_last_n(partition_rst_n[3]),
    .reset_n(reset_n),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .reset_flag(reset_flag)
  );

  // test access
  wire        bist_run_tck;
  wire        test_mode_tck;
  wire [64:0] bist_status_tck;
  wire        bist_run_clk;
  wire [7:0]  bist_done;
  wire [63:0] bist_fail;

  fce_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_status_tck(bist_status_tck),
    .bist_run_tck(bist_run_tck),
    .test_mode_tck(test_mode_tck)
  );

  fce_test_control u_test (
    .clk(clk),
    .rst_n(reset_n),
    .bist_run_clk(bist_run_clk),
    .test_mode_clk(test_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .tck(tck),
    .trst_n(trst_n),
    .bist_run_tck(bist_run_tck),
    .test_mode_tck(test_mode_tck),
    .bist_status_tck(bist_status_tck)
  );

  // configuration access
  wire        axi_req_valid;
  wire        axi_req_write;
  wire [9:0]  axi_req_addr;
  wire [31:0] axi_req_wdata;
  wire [1:0]  axi_req_tag;
  wire        axi_rsp_valid;
  wire [31:0] axi_rsp_data;
  wire [1:0]  axi_rsp_tag;

  fce_axi_slave u_axi (
    .axi_clk(axi_clk),
    .s_axi_aresetn(s_axi_aresetn),
    .reset_flag(reset_flag),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .req_valid(axi_req_valid),
    .req_write(axi_req_write),
    .req_addr(axi_req_addr),
    .req_wdata(axi_req_wdata),
    .req_tag(axi_req_tag),
    .rsp_valid(axi_rsp_valid),
    .rsp_data(axi_rsp_data),
    .rsp_tag(axi_rsp_tag)
  );

  // spine chains
  // Slice k of a chain runs between column k and the unit west of it, and
  // slice 4 between column 3 and the export stage.
  wire [4:0]   req_chain_valid;
  wire [4:0]   req_chain_write;
  wire [49:0]  req_chain_addr;
  wire [159:0] req_chain_wdata;
  wire [9:0]   req_chain_tag;
  wire [4:0]   rsp_chain_valid;
  wire [159:0] rsp_chain_data;
  wire [9:0]   rsp_chain_tag;
  wire [4:0]   record_chain_valid;
  wire [479:0] record_chain_data;
  wire [4:0]   record_chain_ready;
  wire [34:0]  drop_chain;
  wire [9:0]   epoch_chain;
  wire [74:0]  time_chain;
  wire [4:0]   bist_run_chain;

  assign record_chain_valid[0] = 1'b0;
  assign record_chain_data[95:0] = 96'd0;
  assign drop_chain[6:0] = 7'd0;
  assign bist_run_chain[0] = bist_run_clk;

  fce_timestamp u_timestamp (
    .clk(clk),
    .rst_n(reset_n),
    .axi_phase(axi_phase),
    .reset_flag(reset_flag),
    .axi_req_valid(axi_req_valid),
    .axi_req_write(axi_req_write),
    .axi_req_addr(axi_req_addr),
    .axi_req_wdata(axi_req_wdata),
    .axi_req_tag(axi_req_tag),
    .axi_rsp_valid(axi_rsp_valid),
    .axi_rsp_data(axi_rsp_data),
    .axi_rsp_tag(axi_rsp_tag),
    .req_valid(req_chain_valid[0]),
    .req_write(req_chain_write[0]),
    .req_addr(req_chain_addr[9:0]),
    .req_wdata(req_chain_wdata[31:0]),
    .req_tag(req_chain_tag[1:0]),
    .rsp_valid(rsp_chain_valid[0]),
    .rsp_data(rsp_chain_data[31:0]),
    .rsp_tag(rsp_chain_tag[1:0]),
    .ts_epoch(epoch_chain[1:0]),
    .ts_time(time_chain[14:0])
  );

  // partition side signals, partition p at slice p
  wire [7:0]   partition_cfg_valid;
  wire [3:0]   column_cfg_write;
  wire [23:0]  column_cfg_addr;
  wire [127:0] column_cfg_wdata;
  wire [7:0]   column_cfg_tag;
  wire [7:0]   partition_cfg_rvalid;
  wire [255:0] partition_cfg_rdata;
  wire [15:0]  partition_cfg_rtag;
  wire [23:0]  partition_stat_desc;
  wire [23:0]  partition_stat_hit;
  wire [23:0]  partition_stat_new;
  wire [31:0]  partition_stat_evict;
  wire [23:0]  partition_stat_cut;
  wire [7:0]   partition_stat_replay;
  wire [31:0]  partition_rec_drop;
  wire [7:0]   partition_rec_valid;
  wire [743:0] partition_rec_data;
  wire [7:0]   partition_rec_ready;
  wire [7:0]   partition_bist_done;
  wire [63:0]  partition_bist_fail;
  wire [7:0]   column_bist_done;
  wire [63:0]  column_bist_fail;

  fce_column u_column0 (
    .clk(clk),
    .scan_en(scan_en),
    .column(2'd0),
    .reset_in_n(reset_n),
    .north_rst_n(partition_rst_n[0]),
    .south_rst_n(partition_rst_n[4]),
    .req_west_valid(req_chain_valid[0]),
    .req_west_write(req_chain_write[0]),
    .req_west_addr(req_chain_addr[9:0]),
    .req_west_wdata(req_chain_wdata[31:0]),
    .req_west_tag(req_chain_tag[1:0]),
    .req_east_valid(req_chain_valid[1]),
    .req_east_write(req_chain_write[1]),
    .req_east_addr(req_chain_addr[19:10]),
    .req_east_wdata(req_chain_wdata[63:32]),
    .req_east_tag(req_chain_tag[3:2]),
    .rsp_east_valid(rsp_chain_valid[1]),
    .rsp_east_data(rsp_chain_data[63:32]),
    .rsp_east_tag(rsp_chain_tag[3:2]),
    .rsp_west_valid(rsp_chain_valid[0]),
    .rsp_west_data(rsp_chain_data[31:0]),
    .rsp_west_tag(rsp_chain_tag[1:0]),
    .north_cfg_valid(partition_cfg_valid[0]),
    .south_cfg_valid(partition_cfg_valid[4]),
    .cfg_write(column_cfg_write[0]),
    .cfg_addr(column_cfg_addr[5:0]),
    .cfg_wdata(column_cfg_wdata[31:0]),
    .cfg_tag(column_cfg_tag[1:0]),
    .north_cfg_rvalid(partition_cfg_rvalid[0]),
    .north_cfg_rdata(partition_cfg_rdata[31:0]),
    .north_cfg_rtag(partition_cfg_rtag[1:0]),
    .south_cfg_rvalid(partition_cfg_rvalid[4]),
    .south_cfg_rdata(partition_cfg_rdata[159:128]),
    .south_cfg_rtag(partition_cfg_rtag[9:8]),
    .north_stat_desc(partition_stat_desc[2:0]),
    .north_stat_hit(partition_stat_hit[2:0]),
    .north_stat_new(partition_stat_new[2:0]),
    .north_stat_evict(partition_stat_evict[3:0]),
    .north_stat_cut(partition_stat_cut[2:0]),
    .north_stat_replay(partition_stat_replay[0]),
    .north_rec_drop(partition_rec_drop[3:0]),
    .south_stat_desc(partition_stat_desc[14:12]),
    .south_stat_hit(partition_stat_hit[14:12]),
    .south_stat_new(partition_stat_new[14:12]),
    .south_stat_evict(partition_stat_evict[19:16]),
    .south_stat_cut(partition_stat_cut[14:12]),
    .south_stat_replay(partition_stat_replay[4]),
    .south_rec_drop(partition_rec_drop[19:16]),
    .north_rec_valid(partition_rec_valid[0]),
    .north_rec_data(partition_rec_data[92:0]),
    .north_rec_ready(partition_rec_ready[0]),
    .south_rec_valid(partition_rec_valid[4]),
    .south_rec_data(partition_rec_data[464:372]),
    .south_rec_ready(partition_rec_ready[4]),
    .west_valid(record_chain_valid[0]),
    .west_data(record_chain_data[95:0]),
    .west_ready(record_chain_ready[0]),
    .east_valid(record_chain_valid[1]),
    .east_data(record_chain_data[191:96]),
    .east_ready(record_chain_ready[1]),
    .drop_west(drop_chain[6:0]),
    .drop_east(drop_chain[13:7]),
    .ts_epoch_west(epoch_chain[1:0]),
    .ts_time_west(time_chain[14:0]),
    .ts_epoch(epoch_chain[3:2]),
    .ts_time(time_chain[29:15]),
    .bist_run_west(bist_run_chain[0]),
    .bist_run(bist_run_chain[1]),
    .north_bist_done(partition_bist_done[0]),
    .north_bist_fail(partition_bist_fail[7:0]),
    .south_bist_done(partition_bist_done[4]),
    .south_bist_fail(partition_bist_fail[39:32]),
    .bist_done(column_bist_done[1:0]),
    .bist_fail(column_bist_fail[15:0])
  );

  fce_column u_column1 (
    .clk(clk),
    .scan_en(scan_en),
    .column(2'd1),
    .reset_in_n(reset_n),
    .north_rst_n(partition_rst_n[1]),
    .south_rst_n(partition_rst_n[5]),
    .req_west_valid(req_chain_valid[1]),
    .req_west_write(req_chain_write[1]),
    .req_west_addr(req_chain_addr[19:10]),
    .req_west_wdata(req_chain_wdata[63:32]),
    .req_west_tag(req_chain_tag[3:2]),
    .req_east_valid(req_chain_valid[2]),
    .req_east_write(req_chain_write[2]),
    .req_east_addr(req_chain_addr[29:20]),
    .req_east_wdata(req_chain_wdata[95:64]),
    .req_east_tag(req_chain_tag[5:4]),
    .rsp_east_valid(rsp_chain_valid[2]),
    .rsp_east_data(rsp_chain_data[95:64]),
    .rsp_east_tag(rsp_chain_tag[5:4]),
    .rsp_west_valid(rsp_chain_valid[1]),
    .rsp_west_data(rsp_chain_data[63:32]),
    .rsp_west_tag(rsp_chain_tag[3:2]),
    .north_cfg_valid(partition_cfg_valid[1]),
    .south_cfg_valid(partition_cfg_valid[5]),
    .cfg_write(column_cfg_write[1]),
    .cfg_addr(column_cfg_addr[11:6]),
    .cfg_wdata(column_cfg_wdata[63:32]),
    .cfg_tag(column_cfg_tag[3:2]),
    .north_cfg_rvalid(partition_cfg_rvalid[1]),
    .north_cfg_rdata(partition_cfg_rdata[63:32]),
    .north_cfg_rtag(partition_cfg_rtag[3:2]),
    .south_cfg_rvalid(partition_cfg_rvalid[5]),
    .south_cfg_rdata(partition_cfg_rdata[191:160]),
    .south_cfg_rtag(partition_cfg_rtag[11:10]),
    .north_stat_desc(partition_stat_desc[5:3]),
    .north_stat_hit(partition_stat_hit[5:3]),
    .north_stat_new(partition_stat_new[5:3]),
    .north_stat_evict(partition_stat_evict[7:4]),
    .north_stat_cut(partition_stat_cut[5:3]),
    .north_stat_replay(partition_stat_replay[1]),
    .north_rec_drop(partition_rec_drop[7:4]),
    .south_stat_desc(partition_stat_desc[17:15]),
    .south_stat_hit(partition_stat_hit[17:15]),
    .south_stat_new(partition_stat_new[17:15]),
    .south_stat_evict(partition_stat_evict[23:20]),
    .south_stat_cut(partition_stat_cut[17:15]),
    .south_stat_replay(partition_stat_replay[5]),
    .south_rec_drop(partition_rec_drop[23:20]),
    .north_rec_valid(partition_rec_valid[1]),
    .north_rec_data(partition_rec_data[185:93]),
    .north_rec_ready(partition_rec_ready[1]),
    .south_rec_valid(partition_rec_valid[5]),
    .south_rec_data(partition_rec_data[557:465]),
    .south_rec_ready(partition_rec_ready[5]),
    .west_valid(record_chain_valid[1]),
    .west_data(record_chain_data[191:96]),
    .west_ready(record_chain_ready[1]),
    .east_valid(record_chain_valid[2]),
    .east_data(record_chain_data[287:192]),
    .east_ready(record_chain_ready[2]),
    .drop_west(drop_chain[13:7]),
    .drop_east(drop_chain[20:14]),
    .ts_epoch_west(epoch_chain[3:2]),
    .ts_time_west(time_chain[29:15]),
    .ts_epoch(epoch_chain[5:4]),
    .ts_time(time_chain[44:30]),
    .bist_run_west(bist_run_chain[1]),
    .bist_run(bist_run_chain[2]),
    .north_bist_done(partition_bist_done[1]),
    .north_bist_fail(partition_bist_fail[15:8]),
    .south_bist_done(partition_bist_done[5]),
    .south_bist_fail(partition_bist_fail[47:40]),
    .bist_done(column_bist_done[3:2]),
    .bist_fail(column_bist_fail[31:16])
  );

  fce_column u_column2 (
    .clk(clk),
    .scan_en(scan_en),
    .column(2'd2),
    .reset_in_n(reset_n),
    .north_rst_n(partition_rst_n[2]),
    .south_rst_n(partition_rst_n[6]),
    .req_west_valid(req_chain_valid[2]),
    .req_west_write(req_chain_write[2]),
    .req_west_addr(req_chain_addr[29:20]),
    .req_west_wdata(req_chain_wdata[95:64]),
    .req_west_tag(req_chain_tag[5:4]),
    .req_east_valid(req_chain_valid[3]),
    .req_east_write(req_chain_write[3]),
    .req_east_addr(req_chain_addr[39:30]),
    .req_east_wdata(req_chain_wdata[127:96]),
    .req_east_tag(req_chain_tag[7:6]),
    .rsp_east_valid(rsp_chain_valid[3]),
    .rsp_east_data(rsp_chain_data[127:96]),
    .rsp_east_tag(rsp_chain_tag[7:6]),
    .rsp_west_valid(rsp_chain_valid[2]),
    .rsp_west_data(rsp_chain_data[95:64]),
    .rsp_west_tag(rsp_chain_tag[5:4]),
    .north_cfg_valid(partition_cfg_valid[2]),
    .south_cfg_valid(partition_cfg_valid[6]),
    .cfg_write(column_cfg_write[2]),
    .cfg_addr(column_cfg_addr[17:12]),
    .cfg_wdata(column_cfg_wdata[95:64]),
    .cfg_tag(column_cfg_tag[5:4]),
    .north_cfg_rvalid(partition_cfg_rvalid[2]),
    .north_cfg_rdata(partition_cfg_rdata[95:64]),
    .north_cfg_rtag(partition_cfg_rtag[5:4]),
    .south_cfg_rvalid(partition_cfg_rvalid[6]),
    .south_cfg_rdata(partition_cfg_rdata[223:192]),
    .south_cfg_rtag(partition_cfg_rtag[13:12]),
    .north_stat_desc(partition_stat_desc[8:6]),
    .north_stat_hit(partition_stat_hit[8:6]),
    .north_stat_new(partition_stat_new[8:6]),
    .north_stat_evict(partition_stat_evict[11:8]),
    .north_stat_cut(partition_stat_cut[8:6]),
    .north_stat_replay(partition_stat_replay[2]),
    .north_rec_drop(partition_rec_drop[11:8]),
    .south_stat_desc(partition_stat_desc[20:18]),
    .south_stat_hit(partition_stat_hit[20:18]),
    .south_stat_new(partition_stat_new[20:18]),
    .south_stat_evict(partition_stat_evict[27:24]),
    .south_stat_cut(partition_stat_cut[20:18]),
    .south_stat_replay(partition_stat_replay[6]),
    .south_rec_drop(partition_rec_drop[27:24]),
    .north_rec_valid(partition_rec_valid[2]),
    .north_rec_data(partition_rec_data[278:186]),
    .north_rec_ready(partition_rec_ready[2]),
    .south_rec_valid(partition_rec_valid[6]),
    .south_rec_data(partition_rec_data[650:558]),
    .south_rec_ready(partition_rec_ready[6]),
    .west_valid(record_chain_valid[2]),
    .west_data(record_chain_data[287:192]),
    .west_ready(record_chain_ready[2]),
    .east_valid(record_chain_valid[3]),
    .east_data(record_chain_data[383:288]),
    .east_ready(record_chain_ready[3]),
    .drop_west(drop_chain[20:14]),
    .drop_east(drop_chain[27:21]),
    .ts_epoch_west(epoch_chain[5:4]),
    .ts_time_west(time_chain[44:30]),
    .ts_epoch(epoch_chain[7:6]),
    .ts_time(time_chain[59:45]),
    .bist_run_west(bist_run_chain[2]),
    .bist_run(bist_run_chain[3]),
    .north_bist_done(partition_bist_done[2]),
    .north_bist_fail(partition_bist_fail[23:16]),
    .south_bist_done(partition_bist_done[6]),
    .south_bist_fail(partition_bist_fail[55:48]),
    .bist_done(column_bist_done[5:4]),
    .bist_fail(column_bist_fail[47:32])
  );

  fce_column u_column3 (
    .clk(clk),
    .scan_en(scan_en),
    .column(2'd3),
    .reset_in_n(reset_n),
    .north_rst_n(partition_rst_n[3]),
    .south_rst_n(partition_rst_n[7]),
    .req_west_valid(req_chain_valid[3]),
    .req_west_write(req_chain_write[3]),
    .req_west_addr(req_chain_addr[39:30]),
    .req_west_wdata(req_chain_wdata[127:96]),
    .req_west_tag(req_chain_tag[7:6]),
    .req_east_valid(req_chain_valid[4]),
    .req_east_write(req_chain_write[4]),
    .req_east_addr(req_chain_addr[49:40]),
    .req_east_wdata(req_chain_wdata[159:128]),
    .req_east_tag(req_chain_tag[9:8]),
    .rsp_east_valid(rsp_chain_valid[4]),
    .rsp_east_data(rsp_chain_data[159:128]),
    .rsp_east_tag(rsp_chain_tag[9:8]),
    .rsp_west_valid(rsp_chain_valid[3]),
    .rsp_west_data(rsp_chain_data[127:96]),
    .rsp_west_tag(rsp_chain_tag[7:6]),
    .north_cfg_valid(partition_cfg_valid[3]),
    .south_cfg_valid(partition_cfg_valid[7]),
    .cfg_write(column_cfg_write[3]),
    .cfg_addr(column_cfg_addr[23:18]),
    .cfg_wdata(column_cfg_wdata[127:96]),
    .cfg_tag(column_cfg_tag[7:6]),
    .north_cfg_rvalid(partition_cfg_rvalid[3]),
    .north_cfg_rdata(partition_cfg_rdata[127:96]),
    .north_cfg_rtag(partition_cfg_rtag[7:6]),
    .south_cfg_rvalid(partition_cfg_rvalid[7]),
    .south_cfg_rdata(partition_cfg_rdata[255:224]),
    .south_cfg_rtag(partition_cfg_rtag[15:14]),
    .north_stat_desc(partition_stat_desc[11:9]),
    .north_stat_hit(partition_stat_hit[11:9]),
    .north_stat_new(partition_stat_new[11:9]),
    .north_stat_evict(partition_stat_evict[15:12]),
    .north_stat_cut(partition_stat_cut[11:9]),
    .north_stat_replay(partition_stat_replay[3]),
    .north_rec_drop(partition_rec_drop[15:12]),
    .south_stat_desc(partition_stat_desc[23:21]),
    .south_stat_hit(partition_stat_hit[23:21]),
    .south_stat_new(partition_stat_new[23:21]),
    .south_stat_evict(partition_stat_evict[31:28]),
    .south_stat_cut(partition_stat_cut[23:21]),
    .south_stat_replay(partition_stat_replay[7]),
    .south_rec_drop(partition_rec_drop[31:28]),
    .north_rec_valid(partition_rec_valid[3]),
    .north_rec_data(partition_rec_data[371:279]),
    .north_rec_ready(partition_rec_ready[3]),
    .south_rec_valid(partition_rec_valid[7]),
    .south_rec_data(partition_rec_data[743:651]),
    .south_rec_ready(partition_rec_ready[7]),
    .west_valid(record_chain_valid[3]),
    .west_data(record_chain_data[383:288]),
    .west_ready(record_chain_ready[3]),
    .east_valid(record_chain_valid[4]),
    .east_data(record_chain_data[479:384]),
    .east_ready(record_chain_ready[4]),
    .drop_west(drop_chain[27:21]),
    .drop_east(drop_chain[34:28]),
    .ts_epoch_west(epoch_chain[7:6]),
    .ts_time_west(time_chain[59:45]),
    .ts_epoch(epoch_chain[9:8]),
    .ts_time(time_chain[74:60]),
    .bist_run_west(bist_run_chain[3]),
    .bist_run(bist_run_chain[4]),
    .north_bist_done(partition_bist_done[3]),
    .north_bist_fail(partition_bist_fail[31:24]),
    .south_bist_done(partition_bist_done[7]),
    .south_bist_fail(partition_bist_fail[63:56]),
    .bist_done(column_bist_done[7:6]),
    .bist_fail(column_bist_fail[63:48])
  );

  // bist status in partition order

  assign bist_done[0] = column_bist_done[0];
  assign bist_done[4] = column_bist_done[1];
  assign bist_fail[7:0] = column_bist_fail[7:0];
  assign bist_fail[39:32] = column_bist_fail[15:8];
  assign bist_done[1] = column_bist_done[2];
  assign bist_done[5] = column_bist_done[3];
  assign bist_fail[15:8] = column_bist_fail[23:16];
  assign bist_fail[47:40] = column_bist_fail[31:24];
  assign bist_done[2] = column_bist_done[4];
  assign bist_done[6] = column_bist_done[5];
  assign bist_fail[23:16] = column_bist_fail[39:32];
  assign bist_fail[55:48] = column_bist_fail[47:40];
  assign bist_done[3] = column_bist_done[6];
  assign bist_done[7] = column_bist_done[7];
  assign bist_fail[31:24] = column_bist_fail[55:48];
  assign bist_fail[63:56] = column_bist_fail[63:56];

  fce_export u_export (
    .clk(clk),
    .rst_n(reset_n),
    .west_valid(record_chain_valid[4]),
    .west_data(record_chain_data[479:384]),
    .west_ready(record_chain_ready[4]),
    .drop_west(drop_chain[34:28]),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .req_west_valid(req_chain_valid[4]),
    .req_west_write(req_chain_write[4]),
    .req_west_addr(req_chain_addr[49:40]),
    .req_west_wdata(req_chain_wdata[159:128]),
    .req_west_tag(req_chain_tag[9:8]),
    .rsp_west_valid(rsp_chain_valid[4]),
    .rsp_west_data(rsp_chain_data[159:128]),
    .rsp_west_tag(rsp_chain_tag[9:8])
  );

  // descriptor ready gates
  // A partition sees the reset three edges after rst_n, so its ready is
  // masked from the first edge that samples rst_n low until the stretched
  // reset ends. A beat that the partition takes on the edges in between
  // never transfers at the port, and its own reset discards it.
  wire [7:0] partition_desc_ready;
  reg  [7:0] desc_ready_gate;

  always @(posedge clk) begin
    desc_ready_gate <= {8{rst_n & reset_n}};
  end

  assign desc0_ready = partition_desc_ready[0] & desc_ready_gate[0];
  assign desc1_ready = partition_desc_ready[1] & desc_ready_gate[1];
  assign desc2_ready = partition_desc_ready[2] & desc_ready_gate[2];
  assign desc3_ready = partition_desc_ready[3] & desc_ready_gate[3];
  assign desc4_ready = partition_desc_ready[4] & desc_ready_gate[4];
  assign desc5_ready = partition_desc_ready[5] & desc_ready_gate[5];
  assign desc6_ready = partition_desc_ready[6] & desc_ready_gate[6];
  assign desc7_ready = partition_desc_ready[7] & desc_ready_gate[7];

  // partitions
  // Descriptors, decisions and partition scan chains connect straight to the
  // top ports, except desc_ready, which passes its gate. The top's own chains
  // are stitched by the flow.

  fce_partition u_partition0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .desc_valid(desc0_valid),
    .desc_data(desc0_data),
    .desc_ready(partition_desc_ready[0]),
    .keep_valid(keep0_valid),
    .keep_len(keep0_len),
    .rec_valid(partition_rec_valid[0]),
    .rec_data(partition_rec_data[92:0]),
    .rec_ready(partition_rec_ready[0]),
    .rec_drop(partition_rec_drop[3:0]),
    .cfg_valid(partition_cfg_valid[0]),
    .cfg_write(column_cfg_write[0]),
    .cfg_addr(column_cfg_addr[5:0]),
    .cfg_wdata(column_cfg_wdata[31:0]),
    .cfg_tag(column_cfg_tag[1:0]),
    .cfg_rvalid(partition_cfg_rvalid[0]),
    .cfg_rdata(partition_cfg_rdata[31:0]),
    .cfg_rtag(partition_cfg_rtag[1:0]),
    .stat_desc(partition_stat_desc[2:0]),
    .stat_hit(partition_stat_hit[2:0]),
    .stat_new(partition_stat_new[2:0]),
    .stat_evict(partition_stat_evict[3:0]),
    .stat_cut(partition_stat_cut[2:0]),
    .stat_replay(partition_stat_replay[0]),
    .ts_epoch(epoch_chain[3:2]),
    .ts_time(time_chain[29:15]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .bist_run(bist_run_chain[1]),
    .bist_done(partition_bist_done[0]),
    .bist_fail(partition_bist_fail[7:0])
  );

  fce_partition u_partition1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .desc_valid(desc1_valid),
    .desc_data(desc1_data),
    .desc_ready(partition_desc_ready[1]),
    .keep_valid(keep1_valid),
    .keep_len(keep1_len),
    .rec_valid(partition_rec_valid[1]),
    .rec_data(partition_rec_data[185:93]),
    .rec_ready(partition_rec_ready[1]),
    .rec_drop(partition_rec_drop[7:4]),
    .cfg_valid(partition_cfg_valid[1]),
    .cfg_write(column_cfg_write[1]),
    .cfg_addr(column_cfg_addr[11:6]),
    .cfg_wdata(column_cfg_wdata[63:32]),
    .cfg_tag(column_cfg_tag[3:2]),
    .cfg_rvalid(partition_cfg_rvalid[1]),
    .cfg_rdata(partition_cfg_rdata[63:32]),
    .cfg_rtag(partition_cfg_rtag[3:2]),
    .stat_desc(partition_stat_desc[5:3]),
    .stat_hit(partition_stat_hit[5:3]),
    .stat_new(partition_stat_new[5:3]),
    .stat_evict(partition_stat_evict[7:4]),
    .stat_cut(partition_stat_cut[5:3]),
    .stat_replay(partition_stat_replay[1]),
    .ts_epoch(epoch_chain[5:4]),
    .ts_time(time_chain[44:30]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .bist_run(bist_run_chain[2]),
    .bist_done(partition_bist_done[1]),
    .bist_fail(partition_bist_fail[15:8])
  );

  fce_partition u_partition2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .desc_valid(desc2_valid),
    .desc_data(desc2_data),
    .desc_ready(partition_desc_ready[2]),
    .keep_valid(keep2_valid),
    .keep_len(keep2_len),
    .rec_valid(partition_rec_valid[2]),
    .rec_data(partition_rec_data[278:186]),
    .rec_ready(partition_rec_ready[2]),
    .rec_drop(partition_rec_drop[11:8]),
    .cfg_valid(partition_cfg_valid[2]),
    .cfg_write(column_cfg_write[2]),
    .cfg_addr(column_cfg_addr[17:12]),
    .cfg_wdata(column_cfg_wdata[95:64]),
    .cfg_tag(column_cfg_tag[5:4]),
    .cfg_rvalid(partition_cfg_rvalid[2]),
    .cfg_rdata(partition_cfg_rdata[95:64]),
    .cfg_rtag(partition_cfg_rtag[5:4]),
    .stat_desc(partition_stat_desc[8:6]),
    .stat_hit(partition_stat_hit[8:6]),
    .stat_new(partition_stat_new[8:6]),
    .stat_evict(partition_stat_evict[11:8]),
    .stat_cut(partition_stat_cut[8:6]),
    .stat_replay(partition_stat_replay[2]),
    .ts_epoch(epoch_chain[7:6]),
    .ts_time(time_chain[59:45]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .bist_run(bist_run_chain[3]),
    .bist_done(partition_bist_done[2]),
    .bist_fail(partition_bist_fail[23:16])
  );

  fce_partition u_partition3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .desc_valid(desc3_valid),
    .desc_data(desc3_data),
    .desc_ready(partition_desc_ready[3]),
    .keep_valid(keep3_valid),
    .keep_len(keep3_len),
    .rec_valid(partition_rec_valid[3]),
    .rec_data(partition_rec_data[371:279]),
    .rec_ready(partition_rec_ready[3]),
    .rec_drop(partition_rec_drop[15:12]),
    .cfg_valid(partition_cfg_valid[3]),
    .cfg_write(column_cfg_write[3]),
    .cfg_addr(column_cfg_addr[23:18]),
    .cfg_wdata(column_cfg_wdata[127:96]),
    .cfg_tag(column_cfg_tag[7:6]),
    .cfg_rvalid(partition_cfg_rvalid[3]),
    .cfg_rdata(partition_cfg_rdata[127:96]),
    .cfg_rtag(partition_cfg_rtag[7:6]),
    .stat_desc(partition_stat_desc[11:9]),
    .stat_hit(partition_stat_hit[11:9]),
    .stat_new(partition_stat_new[11:9]),
    .stat_evict(partition_stat_evict[15:12]),
    .stat_cut(partition_stat_cut[11:9]),
    .stat_replay(partition_stat_replay[3]),
    .ts_epoch(epoch_chain[9:8]),
    .ts_time(time_chain[74:60]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .bist_run(bist_run_chain[4]),
    .bist_done(partition_bist_done[3]),
    .bist_fail(partition_bist_fail[31:24])
  );

  fce_partition u_partition4 (
    .clk(clk),
    .rst_n(partition_rst_n[4]),
    .desc_valid(desc4_valid),
    .desc_data(desc4_data),
    .desc_ready(partition_desc_ready[4]),
    .keep_valid(keep4_valid),
    .keep_len(keep4_len),
    .rec_valid(partition_rec_valid[4]),
    .rec_data(partition_rec_data[464:372]),
    .rec_ready(partition_rec_ready[4]),
    .rec_drop(partition_rec_drop[19:16]),
    .cfg_valid(partition_cfg_valid[4]),
    .cfg_write(column_cfg_write[0]),
    .cfg_addr(column_cfg_addr[5:0]),
    .cfg_wdata(column_cfg_wdata[31:0]),
    .cfg_tag(column_cfg_tag[1:0]),
    .cfg_rvalid(partition_cfg_rvalid[4]),
    .cfg_rdata(partition_cfg_rdata[159:128]),
    .cfg_rtag(partition_cfg_rtag[9:8]),
    .stat_desc(partition_stat_desc[14:12]),
    .stat_hit(partition_stat_hit[14:12]),
    .stat_new(partition_stat_new[14:12]),
    .stat_evict(partition_stat_evict[19:16]),
    .stat_cut(partition_stat_cut[14:12]),
    .stat_replay(partition_stat_replay[4]),
    .ts_epoch(epoch_chain[3:2]),
    .ts_time(time_chain[29:15]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .bist_run(bist_run_chain[1]),
    .bist_done(partition_bist_done[4]),
    .bist_fail(partition_bist_fail[39:32])
  );

  fce_partition u_partition5 (
    .clk(clk),
    .rst_n(partition_rst_n[5]),
    .desc_valid(desc5_valid),
    .desc_data(desc5_data),
    .desc_ready(partition_desc_ready[5]),
    .keep_valid(keep5_valid),
    .keep_len(keep5_len),
    .rec_valid(partition_rec_valid[5]),
    .rec_data(partition_rec_data[557:465]),
    .rec_ready(partition_rec_ready[5]),
    .rec_drop(partition_rec_drop[23:20]),
    .cfg_valid(partition_cfg_valid[5]),
    .cfg_write(column_cfg_write[1]),
    .cfg_addr(column_cfg_addr[11:6]),
    .cfg_wdata(column_cfg_wdata[63:32]),
    .cfg_tag(column_cfg_tag[3:2]),
    .cfg_rvalid(partition_cfg_rvalid[5]),
    .cfg_rdata(partition_cfg_rdata[191:160]),
    .cfg_rtag(partition_cfg_rtag[11:10]),
    .stat_desc(partition_stat_desc[17:15]),
    .stat_hit(partition_stat_hit[17:15]),
    .stat_new(partition_stat_new[17:15]),
    .stat_evict(partition_stat_evict[23:20]),
    .stat_cut(partition_stat_cut[17:15]),
    .stat_replay(partition_stat_replay[5]),
    .ts_epoch(epoch_chain[5:4]),
    .ts_time(time_chain[44:30]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .bist_run(bist_run_chain[2]),
    .bist_done(partition_bist_done[5]),
    .bist_fail(partition_bist_fail[47:40])
  );

  fce_partition u_partition6 (
    .clk(clk),
    .rst_n(partition_rst_n[6]),
    .desc_valid(desc6_valid),
    .desc_data(desc6_data),
    .desc_ready(partition_desc_ready[6]),
    .keep_valid(keep6_valid),
    .keep_len(keep6_len),
    .rec_valid(partition_rec_valid[6]),
    .rec_data(partition_rec_data[650:558]),
    .rec_ready(partition_rec_ready[6]),
    .rec_drop(partition_rec_drop[27:24]),
    .cfg_valid(partition_cfg_valid[6]),
    .cfg_write(column_cfg_write[2]),
    .cfg_addr(column_cfg_addr[17:12]),
    .cfg_wdata(column_cfg_wdata[95:64]),
    .cfg_tag(column_cfg_tag[5:4]),
    .cfg_rvalid(partition_cfg_rvalid[6]),
    .cfg_rdata(partition_cfg_rdata[223:192]),
    .cfg_rtag(partition_cfg_rtag[13:12]),
    .stat_desc(partition_stat_desc[20:18]),
    .stat_hit(partition_stat_hit[20:18]),
    .stat_new(partition_stat_new[20:18]),
    .stat_evict(partition_stat_evict[27:24]),
    .stat_cut(partition_stat_cut[20:18]),
    .stat_replay(partition_stat_replay[6]),
    .ts_epoch(epoch_chain[7:6]),
    .ts_time(time_chain[59:45]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .bist_run(bist_run_chain[3]),
    .bist_done(partition_bist_done[6]),
    .bist_fail(partition_bist_fail[55:48])
  );

  fce_partition u_partition7 (
    .clk(clk),
    .rst_n(partition_rst_n[7]),
    .desc_valid(desc7_valid),
    .desc_data(desc7_data),
    .desc_ready(partition_desc_ready[7]),
    .keep_valid(keep7_valid),
    .keep_len(keep7_len),
    .rec_valid(partition_rec_valid[7]),
    .rec_data(partition_rec_data[743:651]),
    .rec_ready(partition_rec_ready[7]),
    .rec_drop(partition_rec_drop[31:28]),
    .cfg_valid(partition_cfg_valid[7]),
    .cfg_write(column_cfg_write[3]),
    .cfg_addr(column_cfg_addr[23:18]),
    .cfg_wdata(column_cfg_wdata[127:96]),
    .cfg_tag(column_cfg_tag[7:6]),
    .cfg_rvalid(partition_cfg_rvalid[7]),
    .cfg_rdata(partition_cfg_rdata[255:224]),
    .cfg_rtag(partition_cfg_rtag[15:14]),
    .stat_desc(partition_stat_desc[23:21]),
    .stat_hit(partition_stat_hit[23:21]),
    .stat_new(partition_stat_new[23:21]),
    .stat_evict(partition_stat_evict[31:28]),
    .stat_cut(partition_stat_cut[23:21]),
    .stat_replay(partition_stat_replay[7]),
    .ts_epoch(epoch_chain[9:8]),
    .ts_time(time_chain[74:60]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .bist_run(bist_run_chain[4]),
    .bist_done(partition_bist_done[7]),
    .bist_fail(partition_bist_fail[63:56])
  );

  assign scan_out[35:32] = 4'd0;

endmodule
