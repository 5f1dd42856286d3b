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

  localparam PORTS = 4;
  localparam ROWS = 8 / PORTS;

  wire [92:0]  entry [0:7];
  reg  [2:0]   first;
  reg  [3:0]   count;
  reg  [2:0]   pending;
  reg          head_valid;
  reg  [92:0]  head;
  reg  [3:0]   dropped;
  reg  [14:0]  record_time;
  reg  [15:0]  select [0:PORTS-1];
  reg  [2:0]   column_entry [0:PORTS-1];
  reg  [ROWS-1:0] row_write [0:PORTS-1];

  reg  [15:0]  candidate_valid;
  reg  [77:0]  candidate [0:15];
  reg  [2:0]   ahead [0:15];
  reg  [2:0]   rank [0:15];
  reg  [4:0]   made;
  reg  [77:0]  column [0:PORTS-1];
  reg  [2:0]   column_rank [0:PORTS-1];
  reg  [3:0]   room;
  reg  [3:0]   taken;
  reg  [4:0]   lost;
  reg  [2:0]   tail;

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
  // a prefix tree counts the valid candidates ahead of each one, held at the port count.
  // The record of rank r goes to entry tail + r, so column c takes rank c - tail and no
  // rotation is needed.
  integer lane;
  integer source;
  integer span;
  always @(*) begin
    tail = first + count[2:0];
    made = 5'd0;
    for (source = 0; source < 16; source = source + 1) begin
      made = made + {4'd0, candidate_valid[source]};
      ahead[source] = {2'd0, candidate_valid[source]};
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
    rank[0] = 3'd0;
    for (source = 1; source < 16; source = source + 1) begin
      rank[source] = ahead[source-1];
    end
    for (lane = 0; lane < PORTS; lane = lane + 1) begin
      column_rank[lane] = (lane[2:0] - tail) & (PORTS - 1);
      column_entry[lane] = tail + column_rank[lane];
    end
  end

  // records beyond the free entries or the write ports are dropped
  // free entries are counted before this cycle's read, so rec_ready stays off the write
  // path. At most twelve records are made in a cycle, so the lost count fits in four bits.
  always @(*) begin
    room = 4'd8 - count - {3'd0, head_valid};
    if (room > PORTS) begin
      room = PORTS;
    end
    if (made > {1'b0, room}) begin
      taken = room;
    end else begin
      taken = made[3:0];
    end
    lost = made - {1'b0, taken};
  end

  // column selects and the row each column writes, for the next cycle
  integer port;
  integer row;
  always @(posedge clk) begin
    for (port = 0; port < PORTS; port = port + 1) begin
      for (source = 0; source < 16; source = source + 1) begin
        select[port][source] <= candidate_valid[source] & (rank[source] == column_rank[port]);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (port = 0; port < PORTS; port = port + 1) begin
        row_write[port] <= {ROWS{1'b0}};
      end
    end else begin
      for (port = 0; port < PORTS; port = port + 1) begin
        for (row = 0; row < ROWS; row = row + 1) begin
          row_write[port][row] <= ({1'b0, column_rank[port]} < taken) & ({29'd0, column_entry[port]} / PORTS == row);
        end
      end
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

  // each entry has a clock gate enabled by its row write, since an entry is written in
  // few cycles and holds in the rest
  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_entry
      wire        entry_clk;
      reg  [92:0] value;

      fce_clock_gate u_clock_gate (
        .clk(clk),
        .enable(row_write[position % PORTS][position / PORTS]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= {column[position % PORTS], record_time};
      end

      assign entry[position] = value;
    end
  endgenerate

  // output register
  // entries whose data is still on its way are not loaded, and the late rec_ready only
  // enables the register's clock gate
  assign load = (count != {1'b0, pending}) & (~head_valid | rec_ready);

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
      pending <= 3'd0;
      head_valid <= 1'b0;
      dropped <= 4'd0;
    end else begin
      first <= first + {2'd0, load};
      count <= count - {3'd0, load} + taken;
      pending <= taken[2:0];
      head_valid <= (count != {1'b0, pending}) | (head_valid & ~rec_ready);
      dropped <= lost[3:0];
    end
  end

  assign rec_valid = head_valid;
  assign rec_data = head;
  assign rec_drop = dropped;

endmodule
