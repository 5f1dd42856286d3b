module fce_partition (
  input          clk,
  input          rst_n,
  input  [3:0]   desc_valid,
  input  [255:0] desc_data,
  output         desc_ready,
  output [3:0]   keep_valid,
  output [55:0]  keep_len,
  output         rec_valid,
  output [92:0]  rec_data,
  input          rec_ready,
  output [3:0]   rec_drop,
  input          cfg_valid,
  input          cfg_write,
  input  [5:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  input  [1:0]   cfg_tag,
  output         cfg_rvalid,
  output [31:0]  cfg_rdata,
  output [1:0]   cfg_rtag,
  output [2:0]   stat_desc,
  output [2:0]   stat_hit,
  output [2:0]   stat_new,
  output [3:0]   stat_evict,
  output [2:0]   stat_cut,
  output         stat_replay,
  input  [1:0]   ts_epoch,
  input  [14:0]  ts_time,
  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,
  input          bist_run,
  output         bist_done,
  output [7:0]   bist_fail
);

  localparam NUM_BANKS = 8;

  // control
  wire           advance;
  wire           beat_done;
  wire           bank_busy;
  wire           sweep_active;
  wire [6:0]     sweep_index;
  wire           bist_start;
  wire           bist_busy;
  wire           run_mode;
  wire [2:0]     accept_count;
  wire           replay;
  wire           scrub_start;

  // stage 1
  wire           stage1_valid;
  wire [3:0]     stage1_mask;
  wire [255:0]   stage1_data;

  // stage 2
  wire [15:0]    lookup_class;
  wire [95:0]    lookup_threshold;
  wire           stage2_valid;
  wire [3:0]     stage2_mask;
  wire [183:0]   stage2_hash;
  wire [55:0]    stage2_length;
  wire [15:0]    stage2_class;
  wire [95:0]    stage2_threshold;
  wire [5:0]     stage2_same;
  wire [7:0]     stage2_leader;

  // stage 3
  wire           stage3_valid;
  wire [3:0]     stage3_mask;
  wire [183:0]   stage3_hash;
  wire [55:0]    stage3_length;
  wire [63:0]    stage3_offset;
  wire [95:0]    stage3_threshold;
  wire [3:0]     stage3_leader;
  wire [7:0]     stage3_rank;
  wire [1:0]     stage3_last_step;
  wire [63:0]    stage3_total;
  wire [95:0]    stage3_cut_threshold;
  wire [15:0]    stage3_cut_class;

  // stage 4
  wire           slot_valid;
  wire           slot_last;
  wire [3:0]     slot_mask;
  wire [3:0]     slot_issue;
  wire [3:0]     slot_complete;
  wire [183:0]   slot_hash;
  wire [55:0]    slot_length;
  wire [95:0]    slot_room;
  wire [63:0]    slot_total;
  wire [99:0]    slot_delta;
  wire [15:0]    slot_class;
  wire [11:0]    slot_bank;
  wire [1:0]     read_epoch;
  wire [1:0]     merge_epoch;

  // banks
  wire [NUM_BANKS-1:0]      request_valid;
  wire [7*NUM_BANKS-1:0]    request_index;
  wire [36*NUM_BANKS-1:0]   request_signature;
  wire [16*NUM_BANKS-1:0]   request_total;
  wire [25*NUM_BANKS-1:0]   request_delta;
  wire [4*NUM_BANKS-1:0]    request_class;
  wire [24*NUM_BANKS-1:0]   bank_offset;
  wire [NUM_BANKS-1:0]      group_hit;
  wire [NUM_BANKS-1:0]      group_new;
  wire [NUM_BANKS-1:0]      evict_valid;
  wire [NUM_BANKS-1:0]      evict_expired;
  wire [NUM_BANKS-1:0]      cut_valid;
  wire [7*NUM_BANKS-1:0]    record_index;
  wire [4*NUM_BANKS-1:0]    record_class;
  wire [36*NUM_BANKS-1:0]   evict_signature;
  wire [24*NUM_BANKS-1:0]   evict_offset;
  wire [2*NUM_BANKS-1:0]    evict_age;
  wire [36*NUM_BANKS-1:0]   cut_signature;
  wire [24*NUM_BANKS-1:0]   cut_offset;
  wire [2*NUM_BANKS-1:0]    cut_age;
  wire [NUM_BANKS-1:0]      pass_active;
  wire [NUM_BANKS-1:0]      busy;
  wire [64*NUM_BANKS-1:0]   bank_read_data;

  // stage 8
  wire [11:0]    return_bank;
  wire [95:0]    return_offset;
  wire           keep_slot_valid;
  wire           keep_slot_last;
  wire [3:0]     keep_mask;
  wire [3:0]     keep_complete;
  wire [55:0]    keep_length;

  // configuration
  wire           write_valid;
  wire [3:0]     write_class;
  wire [23:0]    write_data;
  wire [383:0]   table_view;

  // memory test
  wire           bist_active;
  wire           bist_rd_en;
  wire           bist_wr_en;
  wire [6:0]     bist_index;
  wire [63:0]    bist_wr_data;

  fce_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .advance(advance),
    .beat_done(beat_done),
    .bank_busy(bank_busy),
    .bist_run(bist_run),
    .bist_busy(bist_busy),
    .stage1_valid(stage1_valid),
    .stage1_mask(stage1_mask),
    .stage1_data(stage1_data),
    .sweep_active(sweep_active),
    .sweep_index(sweep_index),
    .bist_start(bist_start),
    .run_mode(run_mode),
    .accept_count(accept_count)
  );

  fce_match u_match (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .stage1_valid(stage1_valid),
    .stage1_mask(stage1_mask),
    .stage1_data(stage1_data),
    .lookup_class(lookup_class),
    .lookup_threshold(lookup_threshold),
    .stage2_valid(stage2_valid),
    .stage2_mask(stage2_mask),
    .stage2_hash(stage2_hash),
    .stage2_length(stage2_length),
    .stage2_class(stage2_class),
    .stage2_threshold(stage2_threshold),
    .stage2_same(stage2_same),
    .stage2_leader(stage2_leader)
  );

  fce_prefix u_prefix (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .stage2_valid(stage2_valid),
    .stage2_mask(stage2_mask),
    .stage2_hash(stage2_hash),
    .stage2_length(stage2_length),
    .stage2_class(stage2_class),
    .stage2_threshold(stage2_threshold),
    .stage2_same(stage2_same),
    .stage2_leader(stage2_leader),
    .stage3_valid(stage3_valid),
    .stage3_mask(stage3_mask),
    .stage3_hash(stage3_hash),
    .stage3_length(stage3_length),
    .stage3_offset(stage3_offset),
    .stage3_threshold(stage3_threshold),
    .stage3_leader(stage3_leader),
    .stage3_rank(stage3_rank),
    .stage3_last_step(stage3_last_step),
    .stage3_total(stage3_total),
    .stage3_cut_threshold(stage3_cut_threshold),
    .stage3_cut_class(stage3_cut_class)
  );

  fce_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .ts_epoch(ts_epoch),
    .pass_active(pass_active),
    .stage3_valid(stage3_valid),
    .stage3_mask(stage3_mask),
    .stage3_hash(stage3_hash),
    .stage3_length(stage3_length),
    .stage3_offset(stage3_offset),
    .stage3_threshold(stage3_threshold),
    .stage3_leader(stage3_leader),
    .stage3_rank(stage3_rank),
    .stage3_last_step(stage3_last_step),
    .stage3_total(stage3_total),
    .stage3_cut_threshold(stage3_cut_threshold),
    .stage3_cut_class(stage3_cut_class),
    .advance(advance),
    .replay(replay),
    .scrub_start(scrub_start),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_mask(slot_mask),
    .slot_issue(slot_issue),
    .slot_complete(slot_complete),
    .slot_hash(slot_hash),
    .slot_length(slot_length),
    .slot_room(slot_room),
    .slot_total(slot_total),
    .slot_delta(slot_delta),
    .slot_class(slot_class),
    .read_epoch(read_epoch),
    .merge_epoch(merge_epoch)
  );

  fce_crossbar u_crossbar (
    .slot_valid(slot_valid),
    .slot_issue(slot_issue),
    .slot_hash(slot_hash),
    .slot_total(slot_total),
    .slot_delta(slot_delta),
    .slot_class(slot_class),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_signature(request_signature),
    .request_total(request_total),
    .request_delta(request_delta),
    .request_class(request_class),
    .bank_offset(bank_offset),
    .return_bank(return_bank),
    .return_offset(return_offset)
  );

  genvar bank;
  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : g_bank
      wire        ram_rd_en;
      wire [6:0]  ram_rd_index;
      wire [63:0] ram_rd_data;
      wire        ram_wr_en;
      wire [6:0]  ram_wr_index;
      wire [63:0] ram_wr_data;

      fce_bank u_bank (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .read_epoch(read_epoch),
        .merge_epoch(merge_epoch),
        .scrub_start(scrub_start),
        .run_mode(run_mode),
        .sweep_active(sweep_active),
        .sweep_index(sweep_index),
        .request_valid(request_valid[bank]),
        .request_index(request_index[7*bank +: 7]),
        .request_signature(request_signature[36*bank +: 36]),
        .request_total(request_total[16*bank +: 16]),
        .request_delta(request_delta[25*bank +: 25]),
        .request_class(request_class[4*bank +: 4]),
        .ram_rd_en(ram_rd_en),
        .ram_rd_index(ram_rd_index),
        .ram_rd_data(ram_rd_data),
        .ram_wr_en(ram_wr_en),
        .ram_wr_index(ram_wr_index),
        .ram_wr_data(ram_wr_data),
        .result_offset(bank_offset[24*bank +: 24]),
        .group_hit(group_hit[bank]),
        .group_new(group_new[bank]),
        .evict_valid(evict_valid[bank]),
        .evict_expired(evict_expired[bank]),
        .cut_valid(cut_valid[bank]),
        .record_index(record_index[7*bank +: 7]),
        .record_class(record_class[4*bank +: 4]),
        .evict_signature(evict_signature[36*bank +: 36]),
        .evict_offset(evict_offset[24*bank +: 24]),
        .evict_age(evict_age[2*bank +: 2]),
        .cut_signature(cut_signature[36*bank +: 36]),
        .cut_offset(cut_offset[24*bank +: 24]),
        .cut_age(cut_age[2*bank +: 2]),
        .pass_active(pass_active[bank]),
        .busy(busy[bank])
      );

      fce_bank_ram u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .rd_en(ram_rd_en),
        .rd_index(ram_rd_index),
        .rd_data(ram_rd_data),
        .wr_en(ram_wr_en),
        .wr_index(ram_wr_index),
        .wr_data(ram_wr_data),
        .bist_active(bist_active),
        .bist_rd_en(bist_rd_en),
        .bist_wr_en(bist_wr_en),
        .bist_index(bist_index),
        .bist_wr_data(bist_wr_data)
      );

      assign bank_read_data[64*bank +: 64] = ram_rd_data;
    end
  endgenerate

  assign bank_busy = |busy;

  fce_cutoff u_cutoff (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_class(write_class),
    .write_data(write_data),
    .table_view(table_view),
    .lookup_class(lookup_class),
    .lookup_threshold(lookup_threshold),
    .slot_valid(slot_valid),
    .slot_last(slot_last),
    .slot_mask(slot_mask),
    .slot_complete(slot_complete),
    .slot_bank(slot_bank),
    .slot_room(slot_room),
    .slot_length(slot_length),
    .return_bank(return_bank),
    .return_offset(return_offset),
    .keep_slot_valid(keep_slot_valid),
    .keep_slot_last(keep_slot_last),
    .keep_mask(keep_mask),
    .keep_complete(keep_complete),
    .keep_length(keep_length)
  );

  assign slot_bank = {slot_hash[140:138], slot_hash[94:92], slot_hash[48:46], slot_hash[2:0]};

  fce_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .keep_slot_valid(keep_slot_valid),
    .keep_slot_last(keep_slot_last),
    .keep_mask(keep_mask),
    .keep_complete(keep_complete),
    .keep_length(keep_length),
    .keep_valid(keep_valid),
    .keep_len(keep_len),
    .beat_done(beat_done)
  );

  fce_record_queue u_record_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .evict_valid(evict_valid),
    .evict_expired(evict_expired),
    .cut_valid(cut_valid),
    .record_index(record_index),
    .record_class(record_class),
    .evict_signature(evict_signature),
    .evict_offset(evict_offset),
    .evict_age(evict_age),
    .cut_signature(cut_signature),
    .cut_offset(cut_offset),
    .cut_age(cut_age),
    .ts_time(ts_time),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .rec_drop(rec_drop)
  );

  fce_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_tag(cfg_tag),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_rtag(cfg_rtag),
    .write_valid(write_valid),
    .write_class(write_class),
    .write_data(write_data),
    .table_view(table_view),
    .status_ready(run_mode),
    .status_bist_busy(bist_busy)
  );

  fce_stats u_stats (
    .clk(clk),
    .rst_n(rst_n),
    .accept_count(accept_count),
    .group_hit(group_hit),
    .group_new(group_new),
    .evict_valid(evict_valid),
    .cut_valid(cut_valid),
    .replay(replay),
    .stat_desc(stat_desc),
    .stat_hit(stat_hit),
    .stat_new(stat_new),
    .stat_evict(stat_evict),
    .stat_cut(stat_cut),
    .stat_replay(stat_replay)
  );

  fce_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_run(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_active(bist_active),
    .bist_rd_en(bist_rd_en),
    .bist_wr_en(bist_wr_en),
    .bist_index(bist_index),
    .bist_wr_data(bist_wr_data),
    .bist_rd_data(bank_read_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
