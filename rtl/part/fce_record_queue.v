module fce_record_queue (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [7:0]   evict_valid,
  input  [7:0]   evict_expired,
  input  [7:0]   cut_valid,
  input  [55:0]  record_index,
  input  [31:0]  record_class,
  input  [287:0] evict_signature,
  input  [191:0] evict_offset,
  input  [15:0]  evict_age,
  input  [287:0] cut_signature,
  input  [191:0] cut_offset,
  input  [15:0]  cut_age,
  input  [14:0]  ts_time,
  output         rec_valid,
  output [92:0]  rec_data,
  input          rec_ready,
  output [3:0]   rec_drop
);

  localparam PORTS = 8;

  wire [92:0]  entry [0:7];
  reg  [2:0]   first;
  reg  [3:0]   count;
  reg  [3:0]   pending;
  reg          head_valid;
  reg  [92:0]  head;
  reg  [3:0]   dropped;
  reg  [14:0]  record_time;
  reg  [15:0]  select [0:PORTS-1];
  reg  [2:0]   column_rank [0:PORTS-1];
  reg  [PORTS-1:0] entry_write;

  reg  [15:0]  candidate_valid;
  reg  [77:0]  candidate [0:15];
  reg  [3:0]   ahead [0:15];
  reg  [3:0]   rank [0:15];
  reg  [4:0]   made;
  reg  [77:0]  column [0:PORTS-1];
  reg  [3:0]   room_held;
  reg  [3:0]   room_freed;
  reg  [3:0]   taken_held;
  reg  [3:0]   taken_freed;
  reg  [3:0]   taken;
  reg  [4:0]   lost_held;
  reg  [4:0]   lost_freed;
  reg  [PORTS-1:0] write_held;
  reg  [PORTS-1:0] write_freed;
  reg  [2:0]   tail;
  wire         head_leaves;

  wire         load;

  // candidates, two a bank: eviction first, then cutoff
  // the valid flags arrive a cycle ahead of the record data
  integer bank;
  always @(*) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      candidate_valid[2*bank] = evict_valid[bank];
      candidate_valid[2*bank+1] = cut_valid[bank];
      candidate[2*bank] = {evict_expired[bank] ? 2'b10 : 2'b01, evict_signature[36*bank +: 36], record_index[7*bank +: 7], bank[2:0], evict_offset[24*bank +: 24], evict_age[2*bank +: 2], record_class[4*bank +: 4]};
      candidate[2*bank+1] = {2'b11, cut_signature[36*bank +: 36], record_index[7*bank +: 7], bank[2:0], cut_offset[24*bank +: 24], cut_age[2*bank +: 2], record_class[4*bank +: 4]};
    end
  end

  // ranks, in candidate order
  // a prefix tree counts the valid candidates ahead of each one, held at eight.
  // The record of rank r goes to entry tail + r, so entry e takes rank e - tail and no
  // rotation is needed.
  integer lane;
  integer source;
  integer span;
  always @(*) begin
    tail = first + count[2:0];
    made = 5'd0;
    for (source = 0; source < 16; source = source + 1) begin
      made = made + {4'd0, candidate_valid[source]};
      ahead[source] = {3'd0, candidate_valid[source]};
    end
    for (span = 1; span < 16; span = span * 2) begin
      for (source = 15; source >= span; source = source - 1) begin
        if (ahead[source] + ahead[source-span] > PORTS) begin
          ahead[source] = PORTS;
        end else begin
          ahead[source] = ahead[source] + ahead[source-span];
        end
      end
    end
    rank[0] = 4'd0;
    for (source = 1; source < 16; source = source + 1) begin
      rank[source] = ahead[source-1];
    end
    for (lane = 0; lane < PORTS; lane = lane + 1) begin
      column_rank[lane] = lane[2:0] - tail;
    end
  end

  // records beyond the free entries are dropped
  // An entry that the head's transfer to the top frees in this cycle counts as free.
  // Both outcomes are formed ahead, and the late rec_ready only selects between them.
  // At most twelve records are made in a cycle, so the lost count fits in four bits.
  assign head_leaves = head_valid & rec_ready;

  always @(*) begin
    room_held = 4'd8 - count - {3'd0, head_valid};
    room_freed = 4'd8 - count;
    taken_held = (made > {1'b0, room_held}) ? room_held : made[3:0];
    taken_freed = (made > {1'b0, room_freed}) ? room_freed : made[3:0];
    lost_held = made - {1'b0, taken_held};
    lost_freed = made - {1'b0, taken_freed};
    for (lane = 0; lane < PORTS; lane = lane + 1) begin
      write_held[lane] = {1'b0, column_rank[lane]} < taken_held;
      write_freed[lane] = {1'b0, column_rank[lane]} < taken_freed;
    end
    taken = head_leaves ? taken_freed : taken_held;
  end

  // column selects and the entries written, for the next cycle
  integer port;
  always @(posedge clk) begin
    for (port = 0; port < PORTS; port = port + 1) begin
      for (source = 0; source < 16; source = source + 1) begin
        select[port][source] <= candidate_valid[source] & (rank[source] == {1'b0, column_rank[port]});
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= {PORTS{1'b0}};
    end else begin
      entry_write <= head_leaves ? write_freed : write_held;
    end
  end

  // time of the slot that made the records
  always @(posedge clk) begin
    record_time <= ts_time;
  end

  // buffer behind the output register
  always @(*) begin
    for (lane = 0; lane < PORTS; lane = lane + 1) begin
      column[lane] = 78'd0;
      for (source = 0; source < 16; source = source + 1) begin
        if (select[lane][source]) begin
          column[lane] = column[lane] | candidate[source];
        end
      end
    end
  end

  // each entry has a clock gate enabled by its write, since an entry is written in
  // few cycles and holds in the rest
  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_entry
      wire        entry_clk;
      reg  [92:0] value;

      fce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(entry_write[position]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= {column[position], record_time};
      end

      assign entry[position] = value;
    end
  endgenerate

  // output register
  // entries whose data is still on its way are not loaded, and the late rec_ready only
  // enables the register's clock gate
  assign load = (count != pending) & (~head_valid | rec_ready);

  // the register changes only on a load, so its clock gate is enabled by load alone
  wire head_clk;

  fce_clock_gate u_head_clock_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk) begin
    head <= entry[first];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      first <= 3'd0;
      count <= 4'd0;
      pending <= 4'd0;
      head_valid <= 1'b0;
      dropped <= 4'd0;
    end else begin
      first <= first + {2'd0, load};
      count <= count - {3'd0, load} + taken;
      pending <= taken;
      head_valid <= (count != pending) | (head_valid & ~rec_ready);
      dropped <= head_leaves ? lost_freed[3:0] : lost_held[3:0];
    end
  end

  assign rec_valid = head_valid;
  assign rec_data = head;
  assign rec_drop = dropped;

endmodule
