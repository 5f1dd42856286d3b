module fce_bank (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  read_epoch,
  input  [1:0]  merge_epoch,
  input         scrub_start,
  input         run_mode,
  input         sweep_active,
  input  [6:0]  sweep_index,
  input         request_valid,
  input  [6:0]  request_index,
  input  [35:0] request_signature,
  input  [15:0] request_total,
  input  [24:0] request_delta,
  input  [3:0]  request_class,
  output        ram_rd_en,
  output [6:0]  ram_rd_index,
  input  [63:0] ram_rd_data,
  output        ram_wr_en,
  output [6:0]  ram_wr_index,
  output [63:0] ram_wr_data,
  output [23:0] result_offset,
  output        group_hit,
  output        group_new,
  output        evict_valid,
  output        evict_expired,
  output        cut_valid,
  output [6:0]  record_index,
  output [3:0]  record_class,
  output [35:0] evict_signature,
  output [23:0] evict_offset,
  output [1:0]  evict_age,
  output [35:0] cut_signature,
  output [23:0] cut_offset,
  output [1:0]  cut_age,
  output        pass_active,
  output        busy
);

  // table entry: valid, cut, age, signature, offset
  localparam VALID = 63;
  localparam CUT = 62;
  localparam AGE = 60;
  localparam SIGNATURE = 24;

  // stage clocks
  // Each pipeline stage's data registers load only with a slot, so each stage has a clock
  // gate enabled by the valid that comes with that slot: a descriptor group or an age
  // scrub step. The valid flags themselves and the reset registers keep the free clock.
  wire         read_clk;
  wire         merge_clk;
  wire         write_clk;
  wire         landed_clk;

  // age scrub
  reg          pass;
  reg  [6:0]   scrub_index;
  wire         scrub_issue;

  // stage 6: read
  reg          read_valid;
  reg          read_scrub;
  reg  [6:0]   read_index;
  reg  [35:0]  read_signature;
  reg  [15:0]  read_total;
  reg  [24:0]  read_delta;
  reg  [3:0]   read_class;

  // stage 7: merge
  reg          merge_valid;
  reg          merge_scrub;
  reg  [6:0]   merge_index;
  reg  [35:0]  merge_signature;
  reg  [15:0]  merge_total;
  reg  [24:0]  merge_delta;
  reg  [3:0]   merge_class;
  reg          merge_young;
  reg          merge_young_expired;
  reg          take_young;
  reg          take_merged;
  reg  [63:0]  merge_entry;
  reg          merge_expired;

  // write register and the write landed behind it
  reg          write_valid;
  reg          write_scrub;
  reg  [6:0]   write_index;
  reg  [63:0]  write_entry;
  reg  [23:0]  write_offset;
  reg          write_hit;
  reg          write_evict;
  reg          write_expired;
  reg          write_cut;
  reg  [3:0]   write_class;
  reg  [35:0]  evicted_signature;
  reg  [23:0]  evicted_offset;
  reg  [1:0]   evicted_age;
  reg          landed_valid;
  reg  [6:0]   landed_index;
  reg  [63:0]  landed_entry;
  reg          record_expired;
  reg  [3:0]   record_class_reg;
  reg  [35:0]  record_signature;
  reg  [23:0]  record_offset;
  reg  [1:0]   record_age;

  // stage 6 compares
  wire         landed_match;
  wire         write_match;
  wire         older_match;
  wire         young_match;
  wire         write_same;
  wire         landed_same;
  wire         sram_same;
  wire         merge_same;
  wire         group_same;
  wire         write_live;
  wire         landed_live;
  wire         sram_live;
  wire         group_live;
  wire [63:0]  older_entry;
  wire         older_hit;
  wire         older_expired;
  wire         read_hit;
  wire         read_expired;
  wire [63:0]  young_entry;
  wire         young_kept;
  wire         young_live;
  wire         young_hit;
  wire         young_expired;

  // stage 7 update
  reg  [63:0]  entry;
  reg          hit;
  reg          expired;
  reg  [23:0]  base;
  reg  [16:0]  low_sum;
  reg  [7:0]   high_sum;
  reg  [23:0]  new_offset;
  reg          cut_before;
  reg          cut_after;
  reg  [63:0]  written;

  // stage 5: bank slot to the read port
  // a slot that issue leaves idle takes the next scrub step
  assign scrub_issue = ~request_valid & pass & run_mode;
  assign ram_rd_en = request_valid | scrub_issue;
  assign ram_rd_index = request_valid ? request_index : scrub_index;

  always @(posedge clk) begin
    if (!rst_n || sweep_active) begin
      pass <= 1'b0;
      scrub_index <= 7'd0;
    end else if (scrub_start) begin
      pass <= 1'b1;
      scrub_index <= 7'd0;
    end else if (scrub_issue) begin
      scrub_index <= scrub_index + 7'd1;
      if (scrub_index == 7'd127) begin
        pass <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid | scrub_issue;
    end
  end

  fce_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(ram_rd_en),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_scrub <= ~request_valid;
    read_index <= ram_rd_index;
    read_signature <= request_signature;
    read_total <= request_total;
    read_delta <= request_delta;
    read_class <= request_class;
  end

  // stage 6: updates that the read missed
  // the landed write and the write register replace the SRAM word after its signature
  // compare. The update in stage 7 is only flagged here because its result comes out of
  // the loop. Each source has its own compare, so no compare waits for a select.
  assign landed_match = landed_valid & (landed_index == read_index);
  assign write_match = write_valid & (write_index == read_index);
  assign older_match = landed_match | write_match;
  assign young_match = merge_valid & (merge_index == read_index);

  assign write_same = write_entry[SIGNATURE +: 36] == read_signature;
  assign landed_same = landed_entry[SIGNATURE +: 36] == read_signature;
  assign sram_same = ram_rd_data[SIGNATURE +: 36] == read_signature;
  assign merge_same = merge_entry[SIGNATURE +: 36] == read_signature;
  assign group_same = merge_signature == read_signature;

  assign write_live = ((read_epoch - write_entry[AGE +: 2]) & 2'b10) == 2'b00;
  assign landed_live = ((read_epoch - landed_entry[AGE +: 2]) & 2'b10) == 2'b00;
  assign sram_live = ((read_epoch - ram_rd_data[AGE +: 2]) & 2'b10) == 2'b00;
  assign group_live = ((read_epoch - merge_epoch) & 2'b10) == 2'b00;

  assign older_entry = write_match ? write_entry : landed_entry;
  assign older_hit = write_match ? (write_entry[VALID] & write_live & write_same) : (landed_entry[VALID] & landed_live & landed_same);
  assign older_expired = write_match ? (write_entry[VALID] & ~write_live) : (landed_entry[VALID] & ~landed_live);
  assign read_hit = older_match ? older_hit : (ram_rd_data[VALID] & sram_live & sram_same);
  assign read_expired = older_match ? older_expired : (ram_rd_data[VALID] & ~sram_live);

  // entry that the update in stage 7 writes: a group writes its own flow, a scrub step
  // writes back what it found, invalid if expired
  assign young_entry = merge_young ? write_entry : merge_entry;
  assign young_kept = young_entry[VALID] & ~(merge_young ? merge_young_expired : merge_expired);
  assign young_live = ((read_epoch - young_entry[AGE +: 2]) & 2'b10) == 2'b00;
  assign young_hit = merge_scrub ? (young_kept & young_live & (merge_young ? write_same : merge_same)) : (group_live & group_same);
  assign young_expired = merge_scrub ? (young_kept & ~young_live) : ~group_live;

  always @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  fce_clock_gate u_merge_clock_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always @(posedge merge_clk) begin
    merge_scrub <= read_scrub;
    merge_index <= read_index;
    merge_signature <= read_signature;
    merge_total <= read_total;
    merge_delta <= read_delta;
    merge_class <= read_class;
    merge_young <= young_match;
    merge_young_expired <= young_expired;
    take_young <= young_match & young_hit;
    take_merged <= ~young_match & read_hit;
    merge_entry <= older_match ? older_entry : ram_rd_data;
    merge_expired <= read_expired;
  end

  // stage 7: forward mux, add, cut and select
  // the youngest update in flight replaces the whole entry, so hit, eviction and offset
  // are decided on the entry that this write overwrites. The loop is an and-or, a
  // sixteen-bit add and the carry into the upper byte.
  always @(*) begin
    entry = merge_young ? write_entry : merge_entry;
    expired = merge_young ? merge_young_expired : merge_expired;
    hit = take_young | take_merged;

    base = ({24{take_young}} & write_entry[23:0]) | ({24{take_merged}} & merge_entry[23:0]);
    low_sum = {1'b0, base[15:0]} + {1'b0, merge_total};
    high_sum = base[23:16] + 8'd1;
    if (low_sum[16] && base[23:16] == 8'hff) begin
      new_offset = 24'hffffff;
    end else if (low_sum[16]) begin
      new_offset = {high_sum, low_sum[15:0]};
    end else begin
      new_offset = {base[23:16], low_sum[15:0]};
    end
    cut_before = (take_young & write_entry[CUT]) | (take_merged & merge_entry[CUT]);
    cut_after = cut_before | merge_delta[24] | (base >= merge_delta[23:0]);

    if (merge_scrub) begin
      written = {entry[VALID] & ~expired, entry[62:0]};
    end else begin
      written = {1'b1, cut_after, merge_epoch, merge_signature, new_offset};
    end
  end

  // write register
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_hit <= 1'b0;
      write_evict <= 1'b0;
      write_cut <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      write_hit <= merge_valid & ~merge_scrub & hit;
      write_evict <= merge_valid & entry[VALID] & (merge_scrub ? expired : ~hit);
      write_cut <= merge_valid & ~merge_scrub & cut_after & ~cut_before;
      landed_valid <= write_valid;
    end
  end

  fce_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(merge_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_scrub <= merge_scrub;
    write_index <= merge_index;
    write_entry <= written;
    write_offset <= base;
    write_expired <= expired;
    write_class <= merge_scrub ? 4'd0 : merge_class;
    evicted_signature <= entry[SIGNATURE +: 36];
    evicted_offset <= entry[23:0];
    evicted_age <= entry[AGE +: 2];
  end

  // landed write and record data, loaded behind a valid write register
  // the record data is one cycle behind the record flags: the record queue ranks the flags
  // a cycle before it takes the data, and a record comes only from a valid write register
  fce_clock_gate u_landed_clock_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(landed_clk)
  );

  always @(posedge landed_clk) begin
    landed_index <= write_index;
    landed_entry <= write_entry;
  end

  always @(posedge landed_clk) begin
    record_expired <= write_expired;
    record_class_reg <= write_class;
    record_signature <= evicted_signature;
    record_offset <= evicted_offset;
    record_age <= evicted_age;
  end

  // write port, shared with the sweep after reset and memory test
  assign ram_wr_en = sweep_active | write_valid;
  assign ram_wr_index = sweep_active ? sweep_index : write_index;
  assign ram_wr_data = sweep_active ? 64'd0 : write_entry;

  assign result_offset = write_offset;
  assign group_hit = write_hit;
  assign group_new = write_valid & ~write_scrub & ~write_hit;
  assign evict_valid = write_evict;
  assign evict_expired = record_expired;
  assign cut_valid = write_cut;
  assign record_index = landed_index;
  assign record_class = record_class_reg;
  assign evict_signature = record_signature;
  assign evict_offset = record_offset;
  assign evict_age = record_age;
  assign cut_signature = landed_entry[SIGNATURE +: 36];
  assign cut_offset = landed_entry[23:0];
  assign cut_age = landed_entry[AGE +: 2];
  assign pass_active = pass;
  assign busy = read_valid | merge_valid | write_valid;

endmodule
