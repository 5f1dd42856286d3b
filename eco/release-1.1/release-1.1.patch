--- a/rtl/top/fce_axi_slave.v
+++ b/rtl/top/fce_axi_slave.v
@@ -29,7 +29,7 @@
   input  [1:0]  rsp_tag
 );
 
-  localparam [31:0] ID_VALUE = 32'h7FCE0001;
+  localparam [31:0] ID_VALUE = 32'h7FCE0002;
 
   localparam [2:0] STATE_IDLE = 3'd0;
   localparam [2:0] STATE_READ_ACCEPT = 3'd1;
--- a/rtl/top/fce_column.v
+++ b/rtl/top/fce_column.v
@@ -261,9 +261,12 @@
   reg [31:0] stat_count [0:13];
   integer counter;
 
+  // clear by a CONTROL write with bit 1 set, in the cycle that it passes
+  wire stat_clear = req_valid && req_write && req_addr == 10'h001 && req_wdata[1];
+
   always @(posedge clk) begin
     for (counter = 0; counter < 14; counter = counter + 1) begin
-      if (!reset_column) begin
+      if (!reset_column || stat_clear) begin
         stat_count[counter] <= 32'd0;
       end else begin
         stat_count[counter] <= stat_count[counter] + {28'd0, stat_increment[counter]};
--- a/rtl/top/fce_tap.v
+++ b/rtl/top/fce_tap.v
@@ -31,7 +31,7 @@
   localparam IR_BIST_STATUS = 4'b0011;
   localparam IR_SCAN_MODE = 4'b0100;
   localparam IR_CAPTURE = 4'b0101;
-  localparam IDCODE = 32'h1FCE0A01;
+  localparam IDCODE = 32'h2FCE0A01;
 
   reg [3:0]  state;
   reg [3:0]  next_state;
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -438,13 +438,14 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x7FCE0001
+     - 0x7FCE0002
      - design identifier
    * - 0x004
      - ``CONTROL``
      - RW
      - 0x00000001
-     - bit 0 enables the record export
+     - bit 0 enables the record export. Writing bit 1 = 1 clears every
+       ``STAT_*`` counter (see Statistics clear), and bit 1 reads 0.
    * - 0x008
      - ``EPOCH_SHIFT``
      - RW
@@ -634,7 +635,7 @@
      - bypass (EXTEST is not implemented)
    * - IDCODE
      - 0001
-     - 32 bits, 0x1FCE0A01
+     - 32 bits, 0x2FCE0A01
    * - BIST_CTRL
      - 0010
      - 1 bit, bist_run (set on Update-DR)
--- a/model/fce_ref_model.sv
+++ b/model/fce_ref_model.sv
@@ -82,6 +82,12 @@
     longint count_matched;
     longint count_skipped;
 
+    // edge from which the counters count, moved by a statistics clear, and
+    // the replay cycles of beats that span that edge, which may or may not
+    // count
+    longint count_from;
+    longint count_replay_open;
+
     function new();
       reset();
     endfunction
@@ -112,6 +118,23 @@
       count_records = 0;
       count_matched = 0;
       count_skipped = 0;
+      count_from = 0;
+      count_replay_open = 0;
+    endfunction
+
+    // A clearing CONTROL write that transferred on edge A passes the column
+    // of this partition on edge A + 3 + column, and the counters then hold
+    // what the partition presented from edge A + 2 + column on. Records
+    // made stay counted, since exports and drops are held against them.
+    function void clear_statistics(longint transfer_edge, int column);
+      count_from = transfer_edge + 2 + column;
+      count_desc = 0;
+      count_hit = 0;
+      count_new = 0;
+      count_evict = 0;
+      count_cut = 0;
+      count_replay = 0;
+      count_replay_open = 0;
     endfunction
 
     function bit expired(int b, int i);
@@ -181,6 +204,7 @@
       int saved_offset [4];
       int saved = 0;
       int bank_groups [NUM_BANKS];
+      int load = beat_load(mask, data);
 
       foreach (keep[lane]) keep[lane] = 0;
       foreach (lane_done[lane]) lane_done[lane] = 0;
@@ -195,6 +219,7 @@
         int members [$];
         int trigger_class;
         int round;
+        bit counted;
         longint base;
         longint total;
         bit cut_before;
@@ -215,6 +240,11 @@
         signature = hash[45:10];
         round = bank_groups[b]++;
 
+        // The decision comes two edges after the last round is applied, and
+        // each earlier round one edge before the next. last_cycle is the
+        // edge after the decision edge.
+        counted = (last_cycle - 3 - (load - 1 - round)) >= count_from;
+
         saved_bank[saved] = b;
         saved_index[saved] = i;
         saved_valid[saved] = entry_valid[b][i];
@@ -234,16 +264,18 @@
         if (entry_valid[b][i] && entry_signature[b][i] == signature) begin
           base = entry_offset[b][i];
           cut_before = entry_cut[b][i];
-          if (commit) count_hit++;
+          if (commit && counted) count_hit++;
         end else if (entry_valid[b][i]) begin
           if (commit) begin
             add_record(KIND_EVICT, flow_hash(b, i, entry_signature[b][i]), entry_offset[b][i],
                        entry_age[b][i], trigger_class, seq, round, first_cycle, last_cycle);
-            count_evict++;
-            count_new++;
+            if (counted) begin
+              count_evict++;
+              count_new++;
+            end
           end
         end else begin
-          if (commit) count_new++;
+          if (commit && counted) count_new++;
         end
 
         total = 0;
@@ -260,7 +292,7 @@
         cut_after = cut_before || (offset_after >= thresholds[trigger_class]);
         if (commit && cut_after && !cut_before) begin
           add_record(KIND_CUTOFF, hash, offset_after, epoch, trigger_class, seq, round, first_cycle, last_cycle);
-          count_cut++;
+          if (counted) count_cut++;
         end
 
         entry_valid[b][i] = 1;
@@ -273,8 +305,14 @@
       if (commit) begin
         beat_records.sort(record) with (record.order);
         foreach (beat_records[n]) ordered.push_back(beat_records[n]);
-        count_desc += $countones(mask);
-        count_replay += beat_load(mask, data) - 1;
+        // The replay cycles of a beat lie between its acceptance and its
+        // decision edge, and the interface ties them to no port edge.
+        if (first_cycle >= count_from) begin
+          count_desc += $countones(mask);
+          count_replay += load - 1;
+        end else if (last_cycle - 1 >= count_from) begin
+          count_replay_open += load - 1;
+        end
       end else begin
         // restore in reverse, so that an entry touched twice gets its first copy
         for (int n = saved - 1; n >= 0; n--) begin
--- a/tb/tb_tatting_fce.sv
+++ b/tb/tb_tatting_fce.sv
@@ -40,8 +40,8 @@
   localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
-  localparam logic [31:0] AXI_ID = 32'h7FCE0001;
-  localparam logic [31:0] TAP_IDCODE = 32'h1FCE0A01;
+  localparam logic [31:0] AXI_ID = 32'h7FCE0002;
+  localparam logic [31:0] TAP_IDCODE = 32'h2FCE0A01;
 
   // run control
   string test_name;
@@ -194,6 +194,7 @@
     logic [31:0] data;
     logic [3:0] strobe;
     logic [1:0] response;
+    longint taken_cycle = -1;
     bit done;
   endclass
 
@@ -243,6 +244,9 @@
   longint last_decision [PARTITIONS];
   longint exported [PARTITIONS];
   longint exported_total = 0;
+  // drops before the last statistics clear, and STAT_DROP as last read
+  longint drops_before_clear [PARTITIONS];
+  longint drops_read [PARTITIONS];
   int thresholds [PARTITIONS][16];
   bit threshold_switched [PARTITIONS];
   int threshold_pending_class [PARTITIONS];
@@ -709,6 +713,7 @@
           axi_edge();
           if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1;
           if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
+          if (address_done && data_done) write_taken(request);
           drive_edge();
           if (address_done) s_axi_awvalid <= 0;
           if (data_done) s_axi_wvalid <= 0;
@@ -737,6 +742,7 @@
           taken = 1;
         end
         if (taken) begin
+          if (address_done && data_done) write_taken(request);
           drive_edge();
           if (address_done) s_axi_awvalid <= 0;
           if (data_done) s_axi_wvalid <= 0;
@@ -760,6 +766,25 @@
     end
   end
 
+  // the edge of the transfer, and the clear of a CONTROL write with bit 1 set
+  function automatic void write_taken(axi_request request);
+    if (request.taken_cycle >= 0) return;
+    request.taken_cycle = cycle;
+    if (request.address == REG_CONTROL && request.strobe == 4'hF && request.data[1])
+      note_clear(cycle);
+  endfunction
+
+  longint last_clear = -1;
+
+  function automatic void note_clear(longint transfer_edge);
+    last_clear = transfer_edge;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      models[p].clear_statistics(transfer_edge, p % 4);
+      drops_before_clear[p] += drops_read[p];
+      drops_read[p] = 0;
+    end
+  endfunction
+
   task automatic axi_wait(axi_request request);
     do @(posedge clk); while (!request.done);
   endtask
@@ -853,20 +878,27 @@
       if (value < 32'(models[p].count_replay))
         fail($sformatf("%s: STAT_REPLAY %0d reads %0d, below the %0d that the beats' bank loads give",
                        where, p, value, models[p].count_replay));
+      // the clear tests make no drop between a check and the next clear
       read_register(partition_register(p, STAT_DROP), value);
-      if (longint'(value) + exported[p] != models[p].count_records)
-        fail($sformatf("%s: partition %0d exported %0d and dropped %0d records of %0d made",
-                       where, p, exported[p], value, models[p].count_records));
+      drops_read[p] = value;
+      if (longint'(value) + drops_before_clear[p] + exported[p] != models[p].count_records)
+        fail($sformatf("%s: partition %0d exported %0d and dropped %0d + %0d records of %0d made",
+                       where, p, exported[p], drops_before_clear[p], value, models[p].count_records));
     end
   endtask
 
-  // replays are exact while no scrub pass can force a slot
+  // replays are exact while no scrub pass can force a slot, except those of
+  // beats that span the edge of a clear
   task automatic run_check_replays(string where);
     logic [31:0] value;
     for (int p = 0; p < PARTITIONS; p++) begin
       read_register(partition_register(p, STAT_REPLAY), value);
-      if (value !== 32'(models[p].count_replay))
+      if (models[p].count_replay_open == 0 && value !== 32'(models[p].count_replay))
         fail($sformatf("%s: STAT_REPLAY %0d reads %0d, expected %0d", where, p, value, models[p].count_replay));
+      if (models[p].count_replay_open > 0 &&
+          (value < models[p].count_replay || value > models[p].count_replay + models[p].count_replay_open))
+        fail($sformatf("%s: STAT_REPLAY %0d reads %0d, expected %0d to %0d", where, p, value,
+                       models[p].count_replay, models[p].count_replay + models[p].count_replay_open));
     end
   endtask
 
@@ -1153,6 +1185,8 @@
       accepted_desc[p] = 0;
       decided_beats[p] = 0;
       exported[p] = 0;
+      drops_before_clear[p] = 0;
+      drops_read[p] = 0;
       expect_not_ready[p] = 0;
       beat_seq[p] = 0;
       line_queue_peak[p] = 0;
@@ -1390,6 +1424,8 @@
       "tap": test_tap();
       "scan": test_scan();
       "bist_fault": test_bist_fault();
+      "clear": test_clear();
+      "clear_reset": test_clear_reset();
       default: fail($sformatf("no test %s", test_name));
     endcase
 
--- a/tb/tb_tatting_fce_tests.svh
+++ b/tb/tb_tatting_fce_tests.svh
@@ -1138,3 +1138,222 @@
   task automatic test_bist_fault();
     run_bist("stuck bit", {64{1'b1}});
   endtask
+
+  // statistics clear
+
+  // Each bank of a partition has three flows on entries of their own and a
+  // rare fourth on the entry of the first, so that hits dominate, with some
+  // evictions and cutoffs among them. The class follows the flow.
+  logic [45:0] clear_flows [PARTITIONS][8][4];
+
+  function automatic void build_clear_flows();
+    for (int p = 0; p < PARTITIONS; p++)
+      for (int bank = 0; bank < 8; bank++)
+        for (int f = 0; f < 4; f++)
+          clear_flows[p][bank][f] = flow_hash(bank, 10 + f % 3, random_hash());
+  endfunction
+
+  task automatic program_clear_thresholds();
+    for (int p = 0; p < PARTITIONS; p++) begin
+      set_threshold(p, 1, 2500);
+      set_threshold(p, 2, 600);
+    end
+  endtask
+
+  function automatic logic [63:0] clear_descriptor(int p, int bank);
+    int f = ($urandom_range(127) == 0) ? 3 : $urandom_range(2);
+    int class_id = (f == 1) ? 1 : (f == 2) ? 0 : 2;
+    return descriptor(clear_flows[p][bank][f], $urandom_range(1, 200), class_id);
+  endfunction
+
+  // Beats whose lanes share banks 0 and 1, and so replay, before and after
+  // a stretch of beats whose lanes each keep to a bank pair of their own,
+  // where no beat is held by a replay.
+  task automatic queue_clear_traffic(int replayed, int spread, int tail);
+    for (int p = 0; p < PARTITIONS; p++) begin
+      source_mode[p] = SOURCE_QUEUE;
+      for (int n = 0; n < replayed + spread + tail; n++) begin
+        bit spread_lanes = (n >= replayed) && (n < replayed + spread);
+        logic [255:0] data;
+        for (int lane = 0; lane < 4; lane++)
+          data[64*lane +: 64] = clear_descriptor(p, spread_lanes ? 2 * lane + $urandom_range(1) : $urandom_range(1));
+        source_queue[p].push_back(make_beat(4'hF, data));
+        if ($urandom_range(1) == 0) source_queue[p].push_back(make_beat(4'h0, '0));
+      end
+    end
+  endtask
+
+  // until every partition has taken the given number of beats since start
+  task automatic wait_beats(longint start [PARTITIONS], int beats);
+    bit behind = 1;
+    while (behind) begin
+      @(posedge clk);
+      behind = 0;
+      for (int p = 0; p < PARTITIONS; p++)
+        if (beat_seq[p] < start[p] + beats) behind = 1;
+    end
+  endtask
+
+  // one or more CONTROL writes in the middle of the spread beats, or of
+  // replayed ones, then the counts of every partition against the model
+  task automatic clear_in_traffic(string where, logic [31:0] control, int writes, bit replayed = 0);
+    longint start [PARTITIONS];
+    longint exported_before;
+    longint records_before;
+    foreach (start[p]) start[p] = beat_seq[p];
+    if (replayed) queue_clear_traffic(270, 0, 0);
+    else queue_clear_traffic(60, 150, 60);
+    wait_beats(start, 90);
+    repeat (writes) write_register(REG_CONTROL, control);
+    if (writes > 0 && control[1]) $display("%s: last clear on edge %0d", where, last_clear);
+    expect_register(REG_CONTROL, control & 32'h1);
+    exported_before = exported_total;
+    records_before = models[0].count_records;
+    if (!control[0]) begin
+      // export stops, and the records made meanwhile wait or are dropped
+      wait_cycles(200);
+      if (exported_total != exported_before)
+        fail($sformatf("%s: %0d records left while export was turned off", where, exported_total - exported_before));
+      write_register(REG_CONTROL, 1);
+    end
+    wait_queues_empty();
+    if (models[0].count_records == records_before)
+      fail($sformatf("%s: no record was made after the write", where));
+    if (control[0] && exported_total == exported_before)
+      fail($sformatf("%s: no record left after the write", where));
+    settle(where);
+    check_replays(where);
+  endtask
+
+  task automatic test_clear();
+    logic [127:0] captured;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] response;
+    logic [1:0] read_response;
+
+    record_checking = 1;
+
+    // revision
+    expect_register(REG_ID, AXI_ID);
+    tap_instruction(IR_IDCODE);
+    tap_data(32, '0, captured);
+    if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE reads %08h", captured[31:0]));
+
+    build_clear_flows();
+    program_clear_thresholds();
+
+    // counts from reset, then a clear that keeps the export running, two
+    // clears back to back, one among replays, and one that stops the export
+    clear_in_traffic("no clear", 32'h1, 0);
+    clear_in_traffic("clear with export on", 32'h3, 1);
+    clear_in_traffic("two clears back to back", 32'h3, 2);
+    clear_in_traffic("clear among replayed beats", 32'h3, 1, 1);
+    clear_in_traffic("clear with export off", 32'h2, 1);
+
+    // writes with bit 1 clear count on from the last clear
+    clear_in_traffic("export off without clear", 32'h0, 1);
+    clear_in_traffic("export on without clear", 32'h1, 1);
+
+    // a read that waits together with the clearing write goes first and
+    // returns the count from before the clear
+    expected = 32'(models[7].count_desc);
+    if (expected == 0) fail("no descriptors counted before the read");
+    fork
+      axi_read(partition_register(7, STAT_DESC), data, read_response);
+      axi_write(REG_CONTROL, 32'h3, response);
+    join
+    expect_response("read meeting a clear", read_response, 2'b00);
+    expect_response("clear meeting a read", response, 2'b00);
+    if (data !== expected)
+      fail($sformatf("read meeting a clear returned %0d, expected %0d from before the clear", data, expected));
+    expect_register(partition_register(7, STAT_DESC), 0);
+    settle("after a clear without traffic");
+    clear_in_traffic("after a clear without traffic", 32'h1, 0);
+
+    // the clears leave the export and drop totals alone
+    begin
+      longint drops = 0;
+      for (int p = 0; p < PARTITIONS; p++) drops += drops_before_clear[p] + drops_read[p];
+      if (drops == 0) fail("no record was dropped");
+      expect_register(REG_DROPS, 32'(drops));
+      expect_register(REG_EXPORTED, 32'(exported_total));
+    end
+  endtask
+
+  // A clearing write that rst_n meets while it waits ends with SLVERR. One
+  // offered during rst_n is taken in the first cycle that the port accepts
+  // and performed, so its export stop shows.
+  task automatic test_clear_reset();
+    logic [1:0] response;
+    logic [1:0] first_response;
+    bit finished = 0;
+    bit first_finished = 0;
+    bit offered = 0;
+    longint released;
+    longint first_accept = -1;
+    longint exported_before;
+
+    record_checking = 1;
+    build_clear_flows();
+    program_clear_thresholds();
+    queue_clear_traffic(60, 150, 60);
+    wait_cycles(200);
+
+    axi_taken = 0;
+    fork
+      begin
+        axi_write(REG_CONTROL, 32'h2, response);
+        finished = 1;
+      end
+      watch_request();
+    join_none
+    wait (axi_taken);
+    in_reset = 1;
+    axi_phase_check = 0;
+    set_rst_n(0);
+    fork
+      begin
+        axi_write(REG_CONTROL, 32'h2, first_response);
+        first_finished = 1;
+      end
+    join_none
+    wait_cycles(5);
+    if (finished) fail("the clearing write ended before rst_n could meet it");
+    flush_bench();
+    wait_cycles(15);
+    set_rst_n(1);
+    released = cycle;
+    wait_cycles(4);
+    in_reset = 0;
+
+    // the second write waits at the port until the reset flag clears
+    while (first_accept < 0 && cycle < released + 2000) begin
+      axi_edge();
+      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) first_accept = cycle;
+      else if (s_axi_awvalid && s_axi_wvalid) offered = 1;
+    end
+    wait (finished);
+    wait (first_finished);
+    if (!offered) fail("the write after rst_n was not waiting when the port began to accept");
+    expect_response("clearing write met by rst_n", response, 2'b10);
+    expect_response("clearing write in the first cycle after rst_n", first_response, 2'b00);
+    expect_register(REG_CONTROL, 0);
+    axi_phase_check = 1;
+    calibrate_time();
+    wait_ready();
+
+    // the export stays off until it is turned on again, and the counts run
+    // from the reset
+    program_clear_thresholds();
+    exported_before = exported_total;
+    queue_clear_traffic(60, 150, 60);
+    wait_cycles(300);
+    if (models[0].count_records == 0) fail("no record was made after rst_n");
+    if (exported_total != exported_before)
+      fail($sformatf("%0d records left after the write that turned export off", exported_total - exported_before));
+    write_register(REG_CONTROL, 1);
+    wait_queues_empty();
+    settle("after rst_n");
+    check_replays("after rst_n");
+  endtask
