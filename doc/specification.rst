=========================
Tatting-FCE Specification
=========================

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter that taps
four 1.6TbE links in both directions. For every packet descriptor of the eight
receive streams it decides how many bytes of the packet are kept. Each flow is
kept up to the byte threshold of its class and cut after it.

The design is built in ASAP7 at 1.06 GHz (943 ps) as two levels. The partition
``fce_partition`` serves one receive stream. It is hardened once and placed
eight times (``u_partition0`` to ``u_partition7``), and partition p serves
stream p. The top ``tatting_fce`` holds the configuration port, the timestamp,
the statistics, the record export and the test controller.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed cells, first estimate
     - Placed cells, corrected plan
     - Memories
   * - partition
     - ``fce_partition``
     - 28,000
     - 38,900
     - ``NUM_BANKS`` x ``fakeregfile_128x64`` (1R1W, 128 x 64)
   * - top
     - ``tatting_fce``
     - 17,000 of its own, partitions excluded
     - 29,700 of its own after routing, partitions excluded
     - none

Placed cells are standard-cell instances after placement, without taps, fill
and decap. The requirements' figures of 28,000 and 17,000 were estimates made
before the bank count was fixed. With ``NUM_BANKS`` = 8, which the 64 SRAMs and
the BIST of 64 macros fix (Bank count), the partition placed about 38,900
cells (run p06) and the top about 26,500 after placement and 29,700 after the
tree, hold repair and routing (run t08). The plan is corrected to these
figures, and nothing was padded or cut to reach them. The die holds about
341,000 placed instances and 64 SRAMs.

The ports, registers, record formats and the outcome of colliding requests are
specified in the Tatting-FCE Interface.


Partition function
==================

Descriptors
-----------

A partition takes up to four descriptors a cycle over valid/ready. Each
descriptor is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - class (one of 16)
   * - 59:46
     - length in bytes (14 bits)
   * - 45:0
     - flow hash

The descriptors of one transfer form a beat. Lane order is arrival order, and
any lane mask is allowed. The partition returns one keep length for every
descriptor, in arrival order, with the lane mask of the beat.

Table and hash split
--------------------

Each of the ``NUM_BANKS`` banks holds a 128-entry flow table in one SRAM. With
``NUM_BANKS`` = 8 the hash splits as follows.

.. list-table::
   :header-rows: 1

   * - Hash bits
     - Use
   * - 2:0
     - bank
   * - 9:3
     - index within the bank
   * - 45:10
     - signature stored in the entry

Bank, index and signature together give the whole hash back, so a record can
name the flow exactly. A table entry is one 64-bit SRAM word.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - the entry holds a flow
   * - cut
     - 1
     - the flow has reached its threshold
   * - age
     - 2
     - traffic epoch of the last update
   * - signature
     - 36
     - hash[45:10] of the resident flow
   * - offset
     - 24
     - bytes of the flow seen so far, saturating at 2^24 - 1

SRAM contents are not reset. The table is written invalid by a sweep after
reset and after BIST (see Sweeps).

Groups
------

Descriptors of one beat with equal hashes form a group. Each group reads its
entry once and writes it once, so a flow gets one merged update per beat. The
lowest lane of a group is its leader.

Each group carries the 2-bit traffic epoch e that stage 4 sees when it issues
the group, and uses it both to judge expiry and as the age it writes. The
pipeline then behaves exactly like a table updated at issue, even across an
epoch change. An entry is live when it is valid and not expired. It is expired
when it is valid and (e - age) mod 4 >= 2. A group hits when its entry is live
and holds its signature. Every other case is a miss, and the group takes the
entry with an offset of 0. A flow whose own entry has expired therefore starts
again from 0, and its old entry is reported with an expired eviction record.

Decisions
---------

For a descriptor with length L and class threshold T, let O be the entry's
offset before the beat (0 on a miss) and o the sum of the lengths of the
earlier descriptors of the same group in the beat. The keep length is::

   keep = min(L, max(0, T - (O + o)))

Every descriptor uses the threshold of its own class. A threshold of 0 keeps 0
bytes of every descriptor of that class.

The group writes back its entry with valid set, the age set to e, the group's
signature and the new offset::

   new offset = min(2^24 - 1, O + sum of the group's lengths)

The cut bit of the written entry is set when the new offset is at least the
threshold of the class of the group's last descriptor (its highest lane), or
when the entry was already cut on a hit. It stays set until the entry is
replaced or invalidated. The compare uses the saturated offset, so a flow whose
threshold is 2^24 - 1 (the reset value) is cut when its offset saturates. Note
that the cut bit only records the state of the flow and triggers the cutoff
record. Keep lengths never depend on it, since they follow from the offset and
each descriptor's own threshold.

Records
-------

A group can make up to two records, and a scrub step one.

.. list-table::
   :header-rows: 1

   * - Kind
     - Made when
     - Flow named
   * - eviction (01)
     - a group misses on a live entry that holds another signature
     - the resident flow, with its offset and age
   * - expired eviction (10)
     - a group finds a valid, expired entry, or a scrub step finds one
     - the resident flow, with its offset and age
   * - cutoff (11)
     - the group's write sets cut where the entry it replaces was not cut
       (a miss counts as not cut)
     - the group's flow, with its new offset and age

A group that evicts and is cut in the same update makes both records. The
class field of a record is the class of the group's last descriptor, and 0 for
a scrub step. The time field is the partition's ``ts_time`` in the cycle the
record is made. Formats are given in the Tatting-FCE Interface, section Record
formats.

Record queue and drops
----------------------

Records are best effort. Each partition keeps them in an 8-entry queue that
takes several writes and gives one record a cycle to the top. A cycle can make
up to twelve records (two for each of four groups and four scrub evictions).
The queue takes them in bank order, the eviction before the cutoff within a
bank, for as long as it has free entries, counting an entry that a transfer to
the top frees in the same cycle. It drops the rest. Dropped records are counted
on ``rec_drop`` and in the statistics. Under random flows almost every group
evicts, so at line rate the queues are full and drops are normal.

Aging and the age scrub
-----------------------

The 2-bit age repeats after four epochs. An entry left idle for four epochs
would look live again, so each bank runs an age scrub. On every epoch change a
bank starts a pass over indices 0 to 127. A scrub step goes through the bank
pipeline like a group with no descriptors. It carries its epoch from issue,
reads the entry, takes forwarded updates like a group and always writes. When
it finds the entry valid and expired it writes it invalid and makes an expired
eviction record. Otherwise it writes the entry back unchanged. A scrub step
never refreshes the age. Because every update slot writes, each one is a
forwarding source without exception.

A scrub step takes a bank slot that issue leaves idle. While a pass is
unfinished in any bank, one cycle in every 256 is a forced slot, in which issue
sends no group to any bank and every bank takes a scrub step. Stage 4 counts
the forced slot as one more cycle of the beat it holds (see Stage 4 hold).
Forced slots alone therefore give a pass its 128 steps within 128 x 256 = 2^15
cycles of the epoch change, counted from the cycle in which the bank sees the
change. The epoch period is at least 2^17 cycles and a software advance waits
at least 3 x 2^14 = 49,152 cycles after the previous change (see Top
function), so every pass ends within its own epoch with at least 2^14 cycles
to spare, even in a bank that issue keeps busy.

An entry last updated in epoch a becomes expired in epoch a + 2 and would look
live again in epoch a + 4. The pass of epoch a + 2 ends before epoch a + 3
begins, and it finds the entry expired, so one pass in those two epochs is
enough.

Sweeps
------

After ``rst_n`` ends and after every BIST run, each bank writes all 128
entries invalid, which takes 128 cycles. ``desc_ready`` stays low until the
sweep ends. A scrub pass that was unfinished when the sweep started is
abandoned, because the sweep leaves nothing to expire.

When ``bist_run`` rises, the partition first drains. The drain ends in the
first cycle with no beat in flight and no group or scrub step in a bank
pipeline, and BIST starts then, or the sweep if ``bist_run`` has already
fallen. With nothing in flight, a ``bist_run`` of one cycle holds
``desc_ready`` low for exactly 129 cycles. A scrub step issued in the cycle
before ``bist_run`` arrives keeps its bank busy for three more cycles, and
the same pulse then holds ``desc_ready`` low for 132 cycles. The aging and
domains runs of the testbench check both figures in every partition.


Partition pipeline
==================

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ``fce_ingress``
     - register the accepted beat, drive the registered ``desc_ready``, skid
       register
   * - 2
     - ``fce_match``
     - 4 x 4 comparator matrix on the 46-bit hashes, leader of each lane,
       threshold of each lane's class
   * - 3
     - ``fce_prefix``
     - segmented prefix sum of the lengths (offsets within each group, group
       totals), bank of each group, largest bank load
   * - 4
     - ``fce_issue``
     - one group per bank per cycle, lowest leader lane first, scrub slots
   * - 5
     - ``fce_crossbar``, ``fce_bank``
     - index through the collar mux to the SRAM read port
   * - 6
     - ``fce_bank``
     - SRAM read data, signature and expiry compare, compare with the updates
       in flight
   * - 7
     - ``fce_bank``
     - forward mux, 24-bit saturating add, cut decision, select, write
       register
   * - 8
     - ``fce_crossbar``, ``fce_cutoff``
     - write to the SRAM, results back to the lanes, keep lengths
   * - 9
     - ``fce_egress``
     - beat assembly, ``keep_valid`` and ``keep_len`` registers

Other units of the partition are ``fce_cutoff`` (the 16 x 24-bit threshold
table), ``fce_config`` (the configuration port), ``fce_record_queue``,
``fce_stats`` (event counts), ``fce_bist`` (March C- engine) and
``fce_bank_ram`` (the SRAM wrapper with its BIST collar).

Replay
------

Issue sends at most one group to each bank in a cycle. Where two or more groups
of a beat share a bank, the group with the lowest leader lane goes first and
the others replay in the following cycles in the same order. Groups of
different banks issue in the same cycle.

Stage 4 hold
------------

A beat occupies stage 4 for as many cycles as its most loaded bank has groups,
plus one cycle for every forced scrub slot that falls while it is there. A
forced slot that left the groups in place while stages 1 to 3 moved on would
lose or repeat a group (R16 in the Tatting-FCE Design Review).

Stage 3 computes the largest bank load one cycle ahead, and stages 1 to 3 hold
for the extra cycles. Stages 1 to 3 stand still, empty stages included, on the
k - 1 edges that start with the edge on which a beat of largest bank load k
enters stage 4, and on one more edge for each forced slot. Because
``desc_ready`` is registered, a beat can still be accepted on such an edge. It
goes into a one-beat skid register in ``fce_ingress`` only if stage 1 holds a
beat, and otherwise enters stage 1. ``desc_ready`` stays low while the skid
register is full. No beat is lost or duplicated, and beats leave stage 4 in
acceptance order.

Each issued group carries a flag that marks the last issue cycle of its beat,
and the egress completes the beat when the results of that cycle arrive. Banks
have equal depth, so beats complete in order and the egress needs no reorder
buffer.

Forwarding
----------

Stage 7 holds the one timing loop that cannot be pipelined. A flow hit in
consecutive cycles takes the previous update's result through the forward mux,
the add and the select in one cycle.

The forwarding sources of a group (or scrub step) are the older updates of
its bank whose write lands on or after the edge that latched the group's own
read. A group reads the SRAM in stage 5, and the SRAM latches the read on the
edge that ends stage 5. The group's result enters the write
register at the end of stage 7, and its write lands on the edge that ends the
next cycle. A group issued k cycles after an older update of the same index
therefore sees that update as follows.

.. list-table::
   :header-rows: 1

   * - k
     - Older update when the group is in stage 6
     - Source
   * - 1
     - in stage 7
     - the stage 7 result, through the forward mux (the timing loop)
   * - 2
     - in the write register, landing after the group's read
     - the write register
   * - 3
     - landed on the same edge that latched the group's read
     - a register that holds the landed write for one cycle
   * - 4 or more
     - in the SRAM
     - the SRAM read data

The SRAM defines no read-during-write result, so the write that lands on the
edge of the read is a source too. In stage 6 each source is compared with the
group on index and signature, using registers only. When any source matches
the index, the youngest matching source replaces the SRAM entry whole (valid,
cut, age, signature and offset). Hit, miss, eviction, expiry and the offset are
therefore all decided on the entry as it will be when the group's own write
lands. Two faults are avoided this way. A forward of the offset on the index
alone, with the SRAM's valid and signature, would add one flow's bytes to
another flow's entry when two flows share an index (R2 in the Tatting-FCE
Design Review). Leaving out the write that lands on the read edge would lose
one update of a flow seen at a gap of three cycles (R3).

The SRAM read path of stage 6 carries the SRAM's clock-to-output, the collar
mux and the 36-bit compare, so nothing else is put on it.

Latency
-------

A beat accepted on clock edge n has its decisions on ``keep_valid`` and
``keep_len`` from edge n + 9 when it is held by no replay, its own or an older
beat's. A forced scrub slot counts as a replay. The specification's limit is 10
cycles. Replays hold the beats behind them, so most beats under random load
take longer, and the limit does not apply to them.

Throughput
----------

Without bank conflicts the partition takes one beat a cycle. With random flows
a full beat of four groups takes the expected largest bank load in cycles.

.. list-table::
   :header-rows: 1

   * - Banks
     - Cycles a full beat
     - Descriptors a cycle
   * - 6
     - 1.82
     - 2.19
   * - 7
     - 1.73
     - 2.32
   * - 8
     - 1.65
     - 2.43
   * - 9
     - 1.59
     - 2.52
   * - 10
     - 1.53
     - 2.61

Line rate on minimum-size packets needs 2.25 descriptors a cycle, so 6 banks
fall short. Forced scrub slots cost one cycle in 256, and only while a scrub
pass is unfinished.

The figures hold for full beats. A beat costs at least one cycle whatever its
lane count, so a source that sends whatever it has waiting makes short beats
and the partition then takes only 1.90 descriptors a cycle at 2.25 arrivals.
The descriptor interface therefore has a rule: a source with four or more
descriptors waiting offers a full beat.

Bank count
----------

``NUM_BANKS`` is 8. Banks set most of the partition's area, and 7 to 10 banks
meet line rate. The plan chooses the count once, from the first full-size
synthesis, as the value in 7 to 10 whose projected placed count comes nearest
28,000 a partition. The first full-size synthesis (run p01) gave these counts,
the other values projected from the cost of one bank (2,236 cells after flat
synthesis, 2,497 placed):

.. list-table::
   :header-rows: 1

   * - Banks
     - Synthesized cells
     - Placed cells
   * - 7
     - 32,345 (projected)
     - 36,138 (projected)
   * - 8
     - 34,581
     - 38,635
   * - 9
     - 36,817 (projected)
     - 41,132 (projected)
   * - 10
     - 39,053 (projected)
     - 43,629 (projected)

Every count is well above 28,000, so the rule would pick 7. The count stays at
8, for three reasons. The adapter's requirements state 64 SRAMs, and BIST of
all 64 macros, which 7 banks would not give. With 7 banks the bank becomes a
residue of the hash modulo 7, so an eviction record can no longer name the
evicted flow's hash exactly, because two hashes that differ only in their low
three bits fall on the same bank and index. Finally, 7 banks give 2.32
descriptors a cycle, only 3% above line rate, where 8 banks give 2.43. A bank
costs about 6.5% of the partition's cells, so the miss of the 28,000 plan
comes from the size of each unit rather than from the bank count, and it
stays listed as an open item with the placed count. Only 8 banks are
implemented. The bank loops in the RTL run over ``NUM_BANKS``, and another
count would need its own bank function of the hash, because hash[2:0] then no
longer names a bank.


Protocol models
===============

The ordering and replay rules of the bank tables are model-checked in Murphi.
``make model`` runs the two models outside CI, and
runs variants of each with one rule removed, which must fail. The target fails
when a model finds an error, when a variant does not, or when a run exceeds
five minutes.

The issue message model covers the ingress with the skid register behind the
registered ``desc_ready``, the hold of stages 1 to 3, issue of one group per
bank per cycle with the lowest leader lane first, forced scrub slots, the
return of results and beat assembly at the egress. It checks that every
accepted beat is decided once, with every lane and in arrival order, that no
request meets a bank slot taken by the scrub, and that from every reachable
state all accepted beats can still be decided.

The bank pipeline model covers one bank cycle by cycle: issue into stage 5,
the SRAM, whose read of an index written on the same edge returns either word,
the compares and merge of stage 6, the forward mux and update of stage 7, the
write register, the landed write and the age scrub. The result of every group
is compared with a table updated at issue, in issue order, that counts the
elapsed epochs without wrapping. The comparison covers hit or miss, the offset
before the update, the eviction or expired eviction record with the evicted
entry, the cutoff record and the entry written. Whenever the pipeline is empty
the SRAM must equal that table.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
   * - issue messages
     - 2 lanes, 2 banks, 3 flows of which 2 share a bank, 5 beat shapes,
       forced slots at most once in 3 cycles a bank
   * - bank pipeline
     - 1 bank, 2 indices, 3 flows of which 2 share an index, group lengths 1
       and 2, offsets saturating at 2, thresholds 1 and 2 (one at the
       saturated maximum), 2-bit age over 4 epochs

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - Result
   * - issue messages
     - none
     - no error, 327,420 states, 75 s on 2 threads
   * - issue messages, variant 1
     - forced slot counted by the stage 4 hold
     - a beat completes with a lane missing
   * - issue messages, variant 2
     - skid register
     - decision out of arrival order
   * - issue messages, variant 3
     - a held beat whose lane 0 is on the second bank is never released
     - not every accepted beat can be decided (shows that the deadlock check
       can fail)
   * - bank pipeline
     - none
     - no error, 1,497,261 states, 75 s on 2 threads
   * - bank pipeline, variant 1
     - forward from the write that lands on the read's edge
     - hit or miss differs from the table
   * - bank pipeline, variant 2
     - whole-entry forward (offset and cut only)
     - hit or miss differs from the table
   * - bank pipeline, variant 3
     - age scrub
     - hit or miss differs from the table

The last complete run of the target took 8 minutes 35 seconds, the variants
running on one thread each. Its longest run, the liveness failure of variant 3
of the issue message model, took 154 s.

Writing the models settled the following rules, which this specification
states in their places. Forwarding takes the whole entry of the youngest older
update from the stage 7 result, the write register or the landed write. Every
group and scrub step carries its issue epoch. An expired entry of the group's
own signature is a miss with an expired eviction record. The scrub step always
writes. The cut compares the saturated offset. A forced slot is counted by the
same hold term as a replay, and the egress completes a beat on the results of
its last issue cycle.

The issue message model leaves out the data of the entries, which is the other
model's subject. It folds stages 5 to 7 of every bank into one slot because all
banks have the same depth, and it omits scrub steps in idle slots, the record
queue, configuration, the sweeps after reset and BIST, and the latency count.
It lets a forced slot fall on any bank in any cycle within its spacing, and
the design's forced slot, which takes every bank in the same cycle, is one of
those cases. The bank pipeline model leaves out the other banks, the keep
lengths of stage 8 (a function of the returned offset), the offsets within a
group, the record queue and the sweeps. It does not tell forced scrub slots
from idle ones. It lets the epoch advance as often as every third cycle, far
more often than the design, so that epoch changes with groups in flight are
covered, but only once the previous scrub pass has issued all its steps.
Whether a pass ends before the next epoch change, which rests on the
49,152-cycle spacing of software advances, is therefore not checked by the
models.

Each counterexample is kept as a directed case of the testbench.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Failure found
     - Directed case
   * - skid register behind the registered ready
     - a beat accepted in the first cycle of a hold overwrites the held beat,
       and a decision is lost
     - ``murphi_r1_hold_skid``
   * - forced slot counted by the stage 4 hold
     - a beat leaves stage 4 with a group never issued, and a decision misses
       a lane
     - ``murphi_forced_scrub_slot``
   * - whole-entry forwarding
     - a forward of offset and cut with the SRAM's valid and signature makes
       a false hit for flows A, B, A on one index in consecutive cycles
     - ``murphi_r2_two_flows_one_index``
   * - forward of the write landing on the read edge
     - a flow issued again three cycles later misses its own entry and
       loses the bytes of the first update
     - ``murphi_r3_write_on_read_edge``
   * - age scrub
     - a flow idle for four epochs hits its expired entry
     - ``murphi_r4_age_wrap``


Top function
============

The top is four column slices ``fce_column`` (``u_column0`` to ``u_column3``)
along the spine between the two partition rows, with an end block at each end
of the spine. Column c serves partitions c (north row) and c + 4 (south row).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
   * - ``fce_column``
     - ``u_column0`` to ``u_column3``
     - record merge of its two partitions and the chain from the west,
       statistics counters of its two partitions, repeaters for
       configuration, readback, timestamp, reset, scan and BIST
   * - ``fce_export``
     - ``u_export``
     - last record stage, export port, ``CONTROL``, ``DROPS`` and
       ``EXPORTED`` (east end)
   * - ``fce_axi_slave``
     - ``u_axi``
     - AXI4-Lite slave, ``ID`` register and request tags, on axi_clk (west
       end)
   * - ``fce_timestamp``
     - ``u_timestamp``
     - 48-bit timestamp, the epoch and their registers (west end)
   * - ``fce_tap``, ``fce_test_control``
     - ``u_tap``, ``u_test``
     - IEEE 1149.1 TAP, BIST and scan-mode controls, synchronizers between
       tck and clk
   * - ``fce_clock_reset``
     - ``u_clock_reset``
     - axi_clk divider, test clock mux, reset stretch and pipelines

Record merge
------------

The merge is a chain toward the export at the east end. Column c merges three
inputs: its partitions c and c + 4, and the stream from column c - 1 (column 0
has none). About one record bus therefore runs along the spine at any point.
Plain round-robin at each column would give partitions 3 and 7 a third of the
export each and partitions 0 and 4 one fifty-fourth (R11), so the arbiter
weights the chain input by the 2c partitions behind it and each local partition
by one. When every queue is full each partition gets one eighth of the export.
Inputs with nothing to send are skipped, and a chain grant on the turn of a
skipped input starts the chain's turn. With one row idle, the four busy
partitions from west to east get 16/35, 8/35, 6/35 and 1/7 of the export.
Records of one partition leave in the order they were made.

The export port has backpressure (``rec_ready``), which reaches the partition
queues through the chain. Drops happen only in the partition queues. When
``CONTROL`` bit 0 is clear the export offers no new record, and records back
up into the queues.

Statistics and drops
--------------------

Each column counts the statistics events of its two partitions in 32-bit
counters (descriptors accepted, hits, new entries, evictions, cutoffs, stage 4
hold cycles and drops). The export block adds the drops of all partitions into
the saturating ``DROPS`` counter and counts exported records.

A write to ``CONTROL`` with bit 1 set clears the seven counters of every
partition. Each column decodes the clear from its request repeater register,
which holds every request on its way down the column chain, so the clear
reaches column c one cycle after column c - 1 and needs no register of its
own. The decode reads 13 bits of that register: ``req_valid``,
``req_write``, ``req_addr[9:0]`` (the word address, 0x001 for ``CONTROL``)
and ``req_wdata[1]``. The column's ``stat_count`` registers are then loaded
with 0, as under reset, while its input registers of the ``stat_*`` counts
keep their values. A write that the AXI slave does not perform never enters
the chain. The counters run on the ungated ``clk`` tree, so a clear is never
lost to a closed clock gate. ``DROPS`` and ``EXPORTED`` are not cleared. The
cycle of the clear at each partition is given in the Tatting-FCE Interface,
Statistics clear.

Timestamp and epoch
-------------------

The timestamp counts clk cycles since the stretched reset ended, in 48 bits.
Its low 15 bits (``ts_time``) and the epoch (``ts_epoch``) reach the partitions
through the column repeaters, a fixed number of cycles late.

The epoch advances by one every 2^EPOCH_SHIFT cycles. ``EPOCH_SHIFT`` is
never below 17, so the period is at least 2^17 cycles. Software can also
advance the epoch through ``EPOCH_ADVANCE``, which restarts the period. This
lets aging be forced and tested in a short run. The advance waits until at
least 49,152 cycles (3 x 2^14) have passed since the previous epoch change,
so that the scrub pass of the previous epoch has ended with margin (see Aging and the age scrub).

Configuration
-------------

The AXI4-Lite slave runs on axi_clk, which is clk divided by two and
synchronous to it. It holds only the ``ID`` register. Every other access is
passed into the clk domain as a tagged request, which runs from the slave
through the timestamp block, the four columns and the export block, and each
of them answers the addresses it holds. The columns pass threshold and
partition status accesses on to the partition's configuration bus. Only one
AXI access is outstanding at a time. The register map is in the Tatting-FCE
Interface.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func, bist
     - shift, capture
   * - ``clk``
     - top port, partition port
     - 943 ps
     - 5.0 ns from the tester
   * - ``axi_clk``
     - test clock mux in ``fce_clock_reset``
     - clk / 2, 1.886 ns
     - clk, 5.0 ns
   * - ``tck``
     - top port, asynchronous to clk
     - 20 ns
     - 20 ns

Uncertainty is 28 ps for setup and 8 ps for hold on every clock. Setup is
timed at SS, 0.63 V, 100 C, and hold at SS and FF. The partition has clk only.

The divider is one flop (``phase``). In functional mode axi_clk rises on the
clk edge where ``phase`` goes from 0 to 1. The ``axi_phase`` port shows the
divider state to the AXI master, which is clocked by clk, so that the master
knows which clk edges are axi_clk edges. While the clk domain is in reset the
divider is held at 1. axi_clk then stops, the AXI domain keeps its state, and
``axi_phase`` stays at 1, so it shows no axi_clk edge that does not occur.

In test_mode the test clock mux gives the AXI domain clk itself, so shift
clocks every scan flop at one rate. The mux select is test_mode, which is
quasi-static, and the mux is not glitch-free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Kind
   * - ``rst_n``
     - clk, partitions included, and the axi_clk divider
     - active low, synchronous, stretched and pipelined
   * - ``s_axi_aresetn``
     - axi_clk (the AXI slave only)
     - active low, synchronous
   * - ``trst_n``
     - tck (``fce_tap``, the tck side of ``fce_test_control``)
     - active low, asynchronous

``fce_clock_reset`` registers ``rst_n`` and stretches it to at least 16 clk
cycles, so that a one-cycle pulse gives the full reset. The stretched reset
ends on the 16th clk edge that samples ``rst_n`` high, whatever the length of
``rst_n``. A shorter reset could
reach only part of the clk domain, and an AXI access waiting on it could wait
for ever (R15 in the Tatting-FCE Design Review). The stretched reset is
pipelined to each partition through three register stages, one in
``fce_clock_reset`` and two in the column. Each partition's ``desc_ready``
passes a top register that samples ``rst_n`` and the stretched reset
directly, so the port falls on the edge that samples ``rst_n`` low, before
the partition's own reset arrives.

The AXI slave receives a reset flag from the last stage of the longest reset
pipeline. It stays set until at least 4 axi_clk cycles after axi_clk restarts.
While it is set, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
stay low, and an access that was waiting on clk-domain logic is ended with
SLVERR. The flag gates the three ready outputs directly, because axi_clk has
no edge between its stop and its restart, so a ready raised just before
``rst_n`` is not taken. Every request from the AXI slave into the clk domain carries a 2-bit
tag that ``s_axi_aresetn`` advances, and a response with an old tag is
dropped. A write that has transferred is performed, and only its response is
dropped.

The test_mode synchronizer into the clk domain is not reset by ``rst_n``, so a
reset applied during scan capture cannot drop test_mode. It takes its value
from the TAP register, which only ``trst_n`` or Test-Logic-Reset clears.
``trst_n`` must therefore be asserted at power-up together with ``rst_n``, and
``s_axi_aresetn`` must stay asserted for at least 4 axi_clk cycles after
``rst_n`` ends.

No port accepts a transfer while the logic behind it is in reset. A reset of
each domain alone has the following effect.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - All clk-domain logic is reset: partition pipelines, record queues,
       thresholds, statistics, timestamp, epoch and export. Beats in flight
       are discarded without decisions and queued records are lost.
       ``desc_ready`` is low from the reset until the sweep after it ends.
       axi_clk stops, and the AXI slave holds its ready outputs low on the
       reset flag. A BIST run is abandoned. If bist_run is still set when the
       reset ends, the partition sweeps its tables, runs BIST again from the
       start and sweeps once more before it raises ``desc_ready``.
   * - ``s_axi_aresetn``
     - The AXI slave returns to idle and its request tag advances. An access
       in progress is abandoned and a late response to it is dropped. The
       registers, which sit in the clk domain, keep their contents, and
       traffic continues.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and bist_run
       and test_mode clear. A BIST run stops, the banks sweep their tables
       invalid and ``desc_ready`` rises after the sweep. Traffic is otherwise
       unaffected.

The outcome at each port, including an access in the first cycle after each
reset ends, is given in the Tatting-FCE Interface.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - BIST
     - Timed
   * - func
     - 0
     - 0
     - idle
     - functional paths at 943 ps
   * - shift
     - 1
     - 1 while shifting
     - clock off
     - scan paths and scan_en at 5 ns
   * - capture
     - 1
     - 0
     - clock off
     - functional paths at the tester clock (stuck-at capture)
   * - bist
     - 0
     - 0
     - running
     - BIST engine, collars and SRAMs at 943 ps

test_mode is set through the TAP's SCAN_MODE instruction and reaches the clk
domain through a two-flop synchronizer.

Clock gates
-----------

Release 2.0 gates the clock of every SRAM port and of the register groups
that hold their value in most cycles. Each gate is an ``fce_clock_gate``
(ICGx1, a latch on the enable and an AND), instantiated in the RTL.
Synthesis infers no gates and keeps these. A register gate drives one group
of at least 16 flip-flops that share one load enable, and its test enable is
``scan_en``, so every scan flip-flop is clocked in shift. Smaller groups keep
their hold mux.

.. list-table::
   :header-rows: 1
   :widths: 22 24 10 28 16

   * - Unit
     - Gate
     - Flip-flops a gate
     - Enable
     - Test enable
   * - ``g_bank[*].u_ram``
     - ``u_read_clock_gate`` (SRAM ``rclk``)
     - SRAM
     - the SRAM's read enable (``ren_in``)
     - low
   * - ``g_bank[*].u_ram``
     - ``u_write_clock_gate`` (SRAM ``wclk``)
     - SRAM
     - the SRAM's write enable (``wen_in``)
     - low
   * - ``g_bank[*].u_ram``
     - ``u_bypass_clock_gate``
     - 64
     - ``test_mode`` and the bank's write
     - ``scan_en``
   * - ``g_bank[*].u_bank``
     - ``u_read_clock_gate`` (stage 6)
     - 89
     - slot to the read port (a group or a scrub step)
     - ``scan_en``
   * - ``g_bank[*].u_bank``
     - ``u_merge_clock_gate`` (stage 7)
     - 158
     - ``read_valid``
     - ``scan_en``
   * - ``g_bank[*].u_bank``
     - ``u_write_clock_gate`` (write register)
     - 163
     - ``merge_valid``
     - ``scan_en``
   * - ``g_bank[*].u_bank``
     - ``u_landed_clock_gate`` (landed write, record data)
     - 138
     - ``write_valid``
     - ``scan_en``
   * - ``u_record_queue``
     - ``g_entry[*].u_clock_gate`` (8 entries)
     - 93
     - the entry's row write
     - ``scan_en``
   * - ``u_record_queue``
     - ``u_head_clock_gate`` (output register)
     - 93
     - ``load``
     - ``scan_en``
   * - ``u_cutoff``
     - ``g_context[*].u_clock_gate`` (3 steps)
     - 173
     - ``slot_valid``, ``context_valid[0]``, ``context_valid[1]``
     - ``scan_en``
   * - ``u_cutoff``
     - ``u_result_clock_gate``
     - 257
     - ``context_valid[2]``
     - ``scan_en``
   * - ``u_cutoff``
     - ``u_final_clock_gate``
     - 65
     - ``result_valid``
     - ``scan_en``
   * - ``u_column*`` (top)
     - ``u_req_clock_gate``, ``u_request_clock_gate``
     - 45, 40
     - ``req_west_valid``, ``req_valid``
     - ``scan_en``
   * - ``u_column*`` (top)
     - ``u_local_clock_gate``, ``u_rsp_clock_gate``
     - 34, 34
     - ``local_access``, any response valid
     - ``scan_en``

The 17 gates of release 1.1 stay: the BIST engine's (test enable low) and
one a class in the threshold table. A partition has 87 gates and the top 16.

The SRAM port gates are enabled by the nets that drive ``ren_in`` and
``wen_in``, after the collar mux and the ``test_mode`` term, so BIST reaches
the SRAMs through them as the functional path does. The SRAM is idle in
``test_mode`` and no scan flip-flop is behind these gates, so their test
enable is held low, as for the BIST gate, and the SRAM clocks stay off in
shift and capture.

A bank stage's gate is enabled by that stage's own slot valid, which comes
with a descriptor group or with an age scrub step. A gate enabled by the
beat's valid alone would never load a scrub step's index on an idle link, so
an expired entry would never be invalidated (G2 in the Tatting-FCE Design
Review). The sweep after reset or BIST writes the SRAM through the write port
directly and needs no stage register. Every register behind a gate is read
only while the valid that comes with it is set, so the values that the gate
holds in other cycles are never used.

Each gate is a node of the clk tree, and the tree below it is built and
balanced with the ungated registers. The SRAM port gates stand beside their
macros' clock pins and drive those pins alone. A gate's enable is timed by the
gate's clock-gating check at the gate's clock pin, which is earlier than its
registers by the gate and its branch, at most 142 ps at SS in the partition
and 167 ps at the top (run p22 and t26). The worst enables are the SRAM write
gates' from the ingress sweep state (+125.6 ps at SS) and, at the top, the
column response gates' from the partitions' read valid (+171.1 ps at SS).
Every gate's check passes in every mode at SS and FF (``make
report-gate-enables``).

The saving expected of each gate, estimated from the base's power over the
power window (see Power, Release 2.0), is the generated table below.

.. include:: power_gate_plan.rst


Test
====

Scan
----

Every flip-flop is a scan flip-flop with a synchronous reset, except the
following.

.. list-table::
   :header-rows: 1

   * - Logic
     - Reason
   * - ``fce_tap`` registers
     - The TAP sets test_mode and must keep it while the chains shift. IEEE
       1149.1 also gives it an asynchronous reset on ``trst_n``.
   * - ``fce_bist`` registers
     - Their clock gate is off in test_mode, so they cannot shift. Their
       outputs are forced low in test_mode, and the engine is exercised by
       running BIST.
   * - synchronizers of ``fce_test_control``
     - Shifting through the test_mode synchronizer would toggle test_mode.
       The others sample tck-domain signals, which are asynchronous to the
       scan clock.

Each partition has four chains, ``scan_in[4p+k]`` to ``scan_out[4p+k]`` for k
= 0 to 3, stitched in placement order and equal in length within one flop.
Each chain takes a vertical strip of the partition, north through its east
half and back south through its west half, and within a half takes the
nearest flop band by band. A two-opt pass then reverses any stretch of up to
100 flops that shortens the chain, which keeps the scan wiring under 4% of
the partition's routed wiring on the 54% outline. The
top has four chains (``scan_in[35:32]`` to ``scan_out[35:32]``), none longer
than a partition chain, ordered the same way and then by a second two-opt
pass that prices each hop as the distance from the next flop's scan input to
the nearest pin of the previous flop's output net. That is the branch the
router adds to a net that already runs to its functional loads, and it keeps
the top's scan wiring under 4% of its routed wiring, of which the
specification's port places take about 1.4 points. Partition chains connect to top ports with no top flop
between them. A lockup latch (``DLLx1_ASAP7_75t_R``) is inserted wherever a
chain passes between the clk tree and the axi_clk tree, or between a partition
tree and the top tree, so that the shift path across the crossing meets
hold.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``fce_clock_gate`` wrapper,
with SE driven by ``scan_en``. Their enables come from scan flip-flops, so the
gated registers are both controllable and shifted (DFT Scan Chain Field Notes,
section 3.1). The BIST clock gate has SE tied low and its enable forced low in
test_mode, so BIST and its clock stay off during shift and capture (DFT Scan
Chain Field Notes, section 4.2, pitfall 4).

In test_mode each collar keeps its SRAM idle and drives the bank's read data
from a bypass register. The register is on a chain and captures the write data
when the bank writes, so the write cone is observed and no unknown SRAM output
enters capture.

Scan mode leaves every flop and every flow table undefined, because the collars
keep the SRAMs idle, so a table sweep in test_mode clears nothing, and a BIST
run that scan mode froze can take one more step when test_mode falls. Scan also
loads the AXI slave, which only ``s_axi_aresetn`` resets. A slave left with a
ready at 1 would lose the next read's handshake, and one left waiting or
responding would give a response nobody asked for. The slave cannot clear these
on the clk-domain reset without breaking responses that wait across a normal
``rst_n``, so both domains are reset. After SCAN_MODE is cleared, ``rst_n`` and
``s_axi_aresetn`` must be applied before descriptors or AXI accesses are sent,
with ``s_axi_aresetn`` held until at least 4 axi_clk cycles after ``rst_n``
ends, as at power-up. The reset's sweep then clears every table.

Memory BIST
-----------

BIST runs March C- on every SRAM at 943 ps, all 64 macros at once, through the
collars. The elements are ascending w0, ascending r0 w1, ascending r1 w0,
descending r0 w1, descending r1 w0 and descending r0, with all-zero and
all-one words. That is 10 operations a word, or 1,280 cycles for 128 words,
and the compare pipeline adds 3 cycles. The result is a done bit
for each partition and a fail bit for each macro. BIST is started, stopped and
read through the TAP (instructions BIST_CTRL and BIST_STATUS).

When bist_run rises while beats are in flight, ``desc_ready`` drops at once
and BIST starts only after every accepted beat has its decision. After
bist_run falls, at the end of a run or to abort it, the banks sweep their
tables invalid and then raise ``desc_ready``.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions BYPASS, IDCODE, BIST_CTRL, BIST_STATUS and SCAN_MODE. Codes and
data registers are listed in the Tatting-FCE Interface.


Floorplan
=========

Die
---

The partitions stand in two rows of four, long side east-west. The north row is
placed R0 with its outer edge facing the die's north edge, and the south row
is the same layout placed MX. The spine between the rows holds the column
slices. A strip between each row and the die edge holds the top's port
buffers. The end blocks stand at the west end (AXI slave, timestamp, TAP, test
control, clock and reset) and the east end (export). Channels between
partitions, the spine, the strips and the end blocks are each at most 10 um
wide. The AXI and TAP ports are on the west edge, the record ports on the
east edge, and the top clk port on the south edge at the centre channel.

Partition
---------

Utilization is counted as the area of the standard cells (no taps, fill or
decap) over the core area outside the SRAMs, on the routed partition. The
floorplan script takes the cell area after the scan swap, multiplies it by the
growth that placement, the clock tree and repair gave in run p08 (6,459.6 um2
routed against 5,964.6 um2 after the swap, a factor of 1.083), divides by the
specification's 54% and adds the SRAM area to give the core it needs. It
aims at a 2:1 outline, rounds the die height to a whole number of 6.48 um
band periods, and sets the width from the area on a 0.432 um step, on which
both the site grid and the M5 tracks repeat. The core is 0.432 um inside the
die to the east and west and 0.54 um to the north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - First full-size partition (run p01)
     - Releases 1.0 to 2.0
     - Eight-port record queue
   * - cells after the scan swap
     - 5,955 um2 (34,581 synthesized cells, 9,427 registers)
     - 5,964.6 um2
     - 6,177.3 um2
   * - cells after routing
     - 6,459.6 um2 in run p08 (58.3% of that core)
     - 5,964.6 x 1.083 = 6,459.7 um2
     - 6,916.5 um2 in run p24 (57.7% of the core of releases 1.0 to 2.0)
   * - SRAMs
     - 8 x 8.36 x 33.6 um = 2,247 um2
     - 2,247.2 um2
     - 2,247.2 um2
   * - core needed
     - 5,955 / 0.54 + 2,247 = 13,276 um2
     - 6,459.7 / 0.54 + 2,247.2 = 14,210 um2
     - 6,916.5 / 0.54 + 2,247.2 = 15,055 um2
   * - die height
     - 13 band periods, 84.24 um
     - 13 band periods, 84.24 um
     - 13 band periods, 84.24 um
   * - die width
     - 160.704 um
     - 171.936 um (14,484 um2 of die)
     - 181.872 um (15,321 um2 of die, 15,053 um2 of core)

The first outline came from the cell area after the scan swap, and
placement and repair then added 4.3 points. The record queue's eight write
ports grew the routed cells by 7% over release 2.0's, more than the growth
factor of run p08 allows for, so the outline is derived from the routed
cells of run p24 and the floorplan takes it as set. The pins stay where run
p17 placed them, counted from the partition's west edge, but the test pins
move 9.936 um east to stay at the east corner and clk 4.992 um to stay near
the middle of the spine edge. A
height of
whole band periods, with the band in the middle third of each period, puts the
bands of the MX copy on the same lattice as those of the R0 copy.

Descriptors and decisions enter and leave on the outer long edge. Ingress,
match, prefix, issue and egress sit along it. The SRAMs stand in one row
across the middle, in four pairs. In each pair the west SRAM is placed MY and
the east one R0, so that both pin edges face the channel between them, and
that channel holds the two banks' read-modify-write pipelines next to the SRAM
pins. The eight SRAMs take 67 um of the 171 um core, which leaves each of the
four channels 26.0 um. Cutoff, record queue, configuration, statistics and
BIST sit along the spine edge. The test pins sit in the last 8 um of that edge
at its east corner, and the clock pins at its middle, for a balanced tree.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch over 171 um
   * - outer
     - 260 descriptor inputs, ``desc_ready``, 60 decision outputs (321)
     - about 0.53 um
   * - spine
     - records 99, configuration 77, statistics 17, time 17, clock and
       reset 2, test 20 (232)
     - about 0.74 um

Pins on the long edges are on M5, so a pitch of 0.5 um is about ten M5 tracks
a pin. The top's ports of each partition sit on the die edge beside it, so
each top wire runs straight across the strip.

Strips, channels, spine and end blocks
--------------------------------------

Every width across the die is a whole number of rows or of 0.432 um steps, so
that every partition lands on the site grid and its pins on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - strip
     - 4.32 um (16 rows)
     - port buffers of the descriptor and decision ports
   * - spine
     - 9.72 um (36 rows)
     - column slices, the record chain, configuration, time and test wiring
   * - channel between partitions
     - 4.32 um
     - scan wiring of the column to its west
   * - end block
     - 9.936 um
     - AXI slave, timestamp, TAP, test control, clock and reset (west),
       export (east)

Every top port needs a port buffer, 2,568 of them for the descriptor and
decision ports alone (R6). Each partition's 321 outer ports need 321
``BUFx2`` cells of 0.27 um width, or 87 um of row, about half of one row
under a 171 um edge. Hold repair on the descriptor inputs, whose minimum delay
is 0, can add a few cells a port, so the buffers can need up to four rows
(about 1.1 um) at 54%. The strip of 16 rows leaves room for that repair and
for the jog between a die pin and a partition pin. The placer would otherwise
push column logic into the strips, so the strips are blocked during global
placement until the port buffers are placed.

The spine carries the top's horizontal wiring, because the partitions own M1
to M6 above them and the top can cross them only on M7, which runs vertically.
At the west end the spine carries about 285 wires: the record chain (98), the
configuration request (44) and response (35), the timestamp and epoch (17),
BIST done and fail (72) and about 20 resets, enables and test controls. In the
spine the horizontal layers give about 50 free tracks a micron (half of M2,
all of M4 and all of M6), so the wiring takes about 60% of the tracks of 9.72
um. The column logic filled 57% of the spine's rows at placement in run t02. The
spine therefore takes nearly all the width allowed.

The channels carry only 16 scan wires each and are kept to 16 rows. The end
blocks are 9.936 um wide, so that no gap between a partition and the die edge
is wider than 10 um.

The die is then 760.32 x 186.84 um (142,058 um2): two end blocks of 9.936
um, four partitions of 181.872 um and three channels of 4.32 um across, and
two strips of 4.32 um, two rows of 84.24 um and the 9.72 um spine from south
to north. The partitions stand 186.192 um apart in each row.

Scan ports
----------

Each partition's test pins sit at the east corner of its spine edge. The scan
ports of column c sit on the north edge (partition c) and the south edge
(partition c + 4) at the mouth of the channel east of that column, or in the
east end block for column 3. The top wiring of a partition chain therefore
stays under about 100 um. Running the chains to ports at the ends of the spine
instead would take about 11,300 um of top wiring, which with the top's own
chains is about 6% of the top's wirelength against the 4% limit (R9). The
scan wiring share is measured at the floorplan and after routing.

Routing layers and the reserved band
------------------------------------

Partitions route M1 to M6 and the top routes M1 to M7. M8 and M9 carry power
only. A third of the M6 tracks is kept for the capture datapath that runs
along each row of partitions, as a band in the middle third of every 6.48 um
(2.16 um, about 33 tracks at the 64 nm pitch), counted from the partition's
lower edge and in the same place in every partition. Neither level puts wires
or power in the bands. The top keeps the bands over the height of each row
across the whole die, channels and end blocks included, and leaves every M6
track of the spine and the strips to its own wiring. Narrow bands leave M6
straps, and the top's M7 landings on them, over every part of the partition,
the SRAM row included. A single wide band over the SRAMs would leave them fed
from M5 alone, at about 1.4% drop at the band centre, above the partition's
share (R7).


Power
=====

Release 2.0 draws 29.98 mW a partition and 253.13 mW for the die at full
load, over the workload's full-load phase, against 69.08 and 566.73 mW for
release 1.1 over the same phase (runs p22 and t26 against p17w and t21w,
Release 2.0 below). The rest of this section up to Derivation gives the
figures of release 1.1, at which the grid was planned and signed off.

Peak power is the larger of full load (minimum-size packets on all eight
streams) and scan shift. The plan estimated full load at about 250 mW: 2.5 mW
for each of the 64 SRAMs and about 90 mW of clock and logic. Scan shift runs
at 200 MHz, about a fifth of the clock, with every SRAM idle, and the power
script computes both from the simulated activity and takes the larger as the
peak. Measured on the routed partition, full load is 66.8 mW a partition
(17.3 mW in scan shift), and with the top's own 13 mW the die draws 547 mW at
full load, about 4.1 W/mm2 over 0.135 mm2 and twice the estimate (runs p10 and
t10). The current sources give the same: 66.84 mW a partition (run p17),
17.47 mW in scan shift, and 547.7 mW for the die (run t21).

Nearly all of the excess is in the SRAMs. The sign-off's power counts each
SRAM at its kit model's Liberty power, where the requirements count 2.5 mW.
The partition's eight SRAMs draw 46.7 of its 66.8 mW in run p17. The
model's Liberty charges 1.345 pJ on every rise and fall of ``rclk`` and of
``wclk``, whatever ``ren_in`` and ``wen_in`` are, and both clocks run every
cycle, so four edges a cycle at 1.06 GHz give 5.70 of each SRAM's 5.84 mW
(see Baseline for release 2.0 below).

With 2.5 mW a SRAM the partition would draw 40.1 mW and the die about 334
mW, 0.60 and 0.61 times the sign-off's figures. The drop figures of every
run, which rest on the SRAM model's power, are therefore conservative by
that excess. Scaled by those ratios as an estimate, since static drop
follows current, the drops of runs p13 and t13 become 0.24% (VDD) and 0.23%
(VSS) in a partition and 0.26% and 0.24% at the top, and their sum at 1.25
times peak about 0.64% and 0.59% against the 1.05% and 0.97% measured.

The static drop limit is 3% per rail at 1.25 times peak power. The drops of
the two levels add, so the limit is shared: 0.75% in a partition and 2.25% at
the top. Drop scales with current, and the sign-off analysis runs at the
workload power, which is full load. At that power the shares are 0.75 / 1.25 =
0.6% in a partition and 2.25 / 1.25 = 1.8% at the top. A project script scales
both drops to 1.25 times peak and checks their sum against 3%.

Grid
----

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - partition
     - M1, M2
     - rails on every row
   * - partition
     - M5
     - 0.12 um every 2.7 um a rail, and 0.12 um every 1.536 um over the SRAMs'
       M4 supply stripes
   * - partition
     - M6
     - 0.288 um, one a rail in each 6.48 um band period, outside the
       reserved band
   * - top
     - M7
     - 0.544 um every 2.586 um a rail, over the whole die, on the partitions'
       landing lattice
   * - top
     - M8, M9
     - 2.0 um every 6.25 um a rail, the rails alternating every 3.125 um
   * - top
     - bumps
     - 50 um pitch, VDD and VSS in a checkerboard, so each rail's bumps are
       about 71 um apart

The partition's supply pins are the landing sites of the top's M7. The top's
M7 straps cross each partition at a fixed lattice counted from its west edge
(VDD at 1.35 um plus multiples of 2.586 um, VSS 1.293 um further east), and
each crossing of an M6 strap by an M7 strap of its own rail is a pin of 0.544
x 0.288 um, joined by six V6 cuts. Mirroring about the x axis leaves the
lattice in place, so it serves both rows, and the partitions stand 186.192
um, or 72 lattice pitches, apart in each row, so one lattice of M7 straps
lands on all eight. The pitch must divide that distance on the 0.432 um
step, which is why it is not a round figure. A partition has 891 VDD and
897 VSS sites (run p25b). At about twice this
pitch the east SRAM was fed over 5.4 um of M6 beyond the last site, and the
partition's drop was 0.79% (run p09). Its own
analysis is fed at these sites only, and the top's analysis draws the
partition's current from them, so both see the current enter where it does
in metal.

Within the partition most of the drop lies in the M1 and M2 rails between
M5 straps, since the landing sites feed M6 nearly everywhere. With the straps
5.4 um apart the widened partition read 0.49% VDD and 0.52% VSS at clock
buffers (trial p25a), about its whole share at 1.25 times peak, and with
them 2.7 um apart 0.21% and 0.18% (trial p25b).

A bump lands on a square of 23.9 um, about half the pitch, so that landings of
neighbouring bumps keep 26 um apart and each stays clear of the die edge at
the array's margin. M9's widest strap is 2.0 um, so a landing is drawn as the
eight M9 straps under the bump, all of the bump's own rail. The other rail's
straps are cut back 1.1 um from the landing, the spacing that 2.0 um straps
need, and straps of the bump's rail take their place, joined to its M8
straps below. The analysis is fed at 72 points a landing, nine along each of
its eight straps.

Derivation
----------

The sheet and via resistances are those that the sign-off analysis applies:
0.38 ohm a square on M6 and 0.401 on M7 to M9, 8.2 ohm a cut on V6 and V7 and
6.3 on V8. The technology LEF gives none, and the platform's parasitic set-up
stops at M7 and V8, so the M8 and M9 figures are the analysis's own
assumption. At full load each rail
carries 781 mA.

.. list-table::
   :header-rows: 1

   * - Path
     - Current
     - Drop
   * - partition M6 between landing sites, 0.288 um strap (1.32 ohm/um),
       44 uA/um drawn along it, sites 2.586 um apart
     - 0.11 mA a site
     - 0.05 mV (0.01%)
   * - six V6 cuts at a site
     - 0.11 mA
     - 0.15 mV (0.02%)
   * - M7 from the M8 straps of its rail, 3.125 um apart, 0.544 um strap
       (0.737 ohm/um)
     - 0.11 mA
     - 0.13 to 0.26 mV (0.02 to 0.04%)
   * - M8 and M9 mesh, each 1.25 ohm a square in its own direction, from a
       landing of 13.5 um equivalent radius to the edge of the 5,000 um2 that
       each bump of a rail serves (39.9 um equivalent radius)
     - 27.9 mA a bump (28 bumps a rail)
     - about 3.6 mV (0.5%)

A disc fed at its rim with a uniform sink gives the mesh figure: I x R /
(2 pi) x (ln(R_outer / R_landing) - (1 - R_landing^2 / R_outer^2) / 2). The
same mesh fed at three points of a 1.6 um strap, as in run t08, gives about
2.5% by the same formula with a 1 um feed, which is why the landing is drawn
and fed whole. The partition's own share of its 0.6% stays nearly all in its
M1 to M5 grid, as before the pins moved.

The analysis of the floorplan's grid (``make top-ir-plan``, the partitions at
66.76 mW each and the top's own cells left out) gave 0.22% on VDD and 0.21% on
VSS on the grid of run t09, against 13.8% for the grid of run t08 under the
same analysis. The
derivation's 0.5% is an upper estimate, since M7 carries a share of the
vertical current and the landings' sites sit in a lattice rather than a disc.

Power window
------------

With clock gates the power follows the access rate, so the sign-off takes
power over the workload run's full-load phase alone, set by ``from_ns`` and
``to_ns`` in the ``[power]`` section of both sign-off configurations. The
workload run (``+test=workload``) programs the class thresholds, then puts
every stream at full load, each offering a full beat in every cycle. It
waits 500 cycles for the pipeline and the queues to fill and measures the
accepted rate over the next 6,000 cycles. That measurement is the window:
cycles 3,285 to 9,285 of the run, 3,101.5 to 8,765.5 ns at the bench's
0.944 ns clock. Full load starts at 2,629.5 ns, and the run continues at line
rate and drains until 14,895.8 ns. The bench prints no times, so ``make
power-window`` runs a copy of it with a line that prints the time at each of
these points, and gives the two figures.

Over the window each bank's SRAM is read in 26.9 to 33.1% of cycles and
written in 27.0 to 33.0%, against 17.5 to 22.8% over the whole run, and the
base (release 1.1's layouts of runs p17 and t21, measured again over the
window as runs p17w and t21w) draws 69.08 mW a partition, against 66.84 mW
over the whole run. The top's own cells draw 14.12 mW, so the die draws
14.12 + 8 x 69.08 = 566.73 mW, the sign-off's count of each partition copy at
its own run's power.

Release 2.0
-----------

Release 2.0 lowers the power at full load by the clock gates of Clocks,
resets and modes, Clock gates. Its goals, set in the project's sign-off
configurations as goals on ``power_mw``, are half of the base's figures over
the same window: 34.54 mW a partition and 283.37 mW for the die. They are the
release's own targets and stay out of the locked limits.

The saving comes nearly all from the SRAM port clocks. The kit's SRAM model
charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, so a port clocked in
every cycle draws 2.85 mW at 1.059 GHz. Gated, it draws that only in the
cycles that read or write, about 0.30 of them at full load. The base's
14.12 mW of top logic and the partitions' other logic change little, and the
register gates take off what their flip-flops' clock pins drew in the
cycles that hold.

The tables below are generated by ``make power-baseline`` from the sign-off
runs' own files: the instance powers of the power analysis (workload run,
func mode, TT, over the window) and the toggle density and duty of every pin
that it annotates from the simulated workload, with the base's figures from
``doc/power_base.json`` (``make power-base-summary``, runs p17w and t21w). The
read and write rates are the duty of each SRAM's ``ren_in`` and ``wen_in``,
which change only at clock edges, and the clock-edge rate is that of its
``rclk`` and ``wclk`` pins. A flip-flop's toggle rate counts its output
transitions a cycle.

.. include:: power_baseline.rst

Scan shift, peak and drop
-------------------------

Scan shift runs at 200 MHz with every SRAM clock off, since the SRAM port
gates' test enables are held low and ``test_mode`` keeps their enables low,
and every register gate open on ``scan_en``. ``make shift-power`` measures it
on the routed partition's netlist. The peak is the larger of full load and
scan shift at each level.

The requirements count 2.5 mW for each SRAM, more than the gated model draws
at full load (about 1.8 mW), so the project's drop check at 1.25 times peak
(``make target-ir-drop``) takes each SRAM at the larger of its sign-off power
and 2.5 mW. Static drop follows current, so each level's drop from its
sign-off analysis is scaled by 1.25 times that peak over the power at which
it was analysed. The locked limits (0.6% in a partition and 1.8% at the top,
at the workload's power) equal each level's share only while the workload is
the peak, so the check also holds each level to its own share at 1.25 times
peak, 0.75% in a partition and 2.25% at the top, besides the 3% sum of both.

BIST power
----------

BIST reaches each SRAM through the same port gates as the functional path,
after the collar mux. March C- makes one access a cycle to every SRAM of a
partition at once, a read or a write, for 10 x 128 = 1,280 cycles, so each
SRAM takes two edges of 1.345 pJ a cycle on one of its port clocks, 2.85 mW,
and the eight draw 22.8 mW a partition. That is below the base's 46.72 mW of
SRAM a partition (run p17), at which the grid was signed off, so the drop in
BIST stays below that of the base at full load. The BIST engine's own
registers are on their own clock gate, and the rest of the partition idles.

Budgets
=======

Timing
------

The clock period is 943 ps. Setup uncertainty takes 28 ps and the 5% OCV
derate on the data path takes about 44 ps, leaving about 871 ps of data path
between registers, less the derate on the part of the clock paths that is not
common.

The SRAM model has a typical view only, so its 218 ps clock-to-output and 50
ps setup are derated by 10% to 240 ps and 55 ps. Every figure that rests on
them is an estimate.

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Planned
   * - stage 6, SRAM read data through the collar and the 36-bit compare
     - about 400 ps
   * - stage 7, forward mux, 24-bit saturating add, select
     - about 490 ps
   * - stage 8, results back to the lanes and keep lengths
     - about 690 ps

Port budgets
------------

The top's port budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
   * - ``desc*`` inputs
     - func, bist
     - 425 ps input delay
   * - ``desc*_ready``, ``keep*``
     - func, bist
     - 380 ps output delay
   * - ``rec_*``
     - func, bist
     - 470 ps output delay, ``rec_ready`` 470 ps input delay
   * - ``s_axi_*``
     - func, bist
     - 940 ps against axi_clk
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - all
     - 8 ns
   * - ``scan_*``
     - shift, capture
     - 2 ns
   * - any other port, any other mode
     -
     - half the period of its clock

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.
Minimum delays are 0.

The partition's budgets are derived from the top's. A partition port budget is
the top's budget for the same signal plus what the top spends between its own
clock reference and the partition pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Late
     - Early
     - Derivation
   * - top path
     - 50 ps
     - 20 ps
     - the top's port buffer in the strip (``BUFx4_ASAP7_75t_R``, 43 to 45 ps
       at SS and 19 to 20 ps at FF into 0.5 to 4 fF) or a column repeater,
       up to about 10 um of wire, and the 5% derate
   * - tree skew
     - 30 ps
     - -30 ps
     - window between the partition's registers and the top's mean clock
       arrival

The maximum delay at a partition port is therefore the top's budget plus 80 ps,
and the minimum delay is 20 - 30 = -10 ps on every port, so that a partition
clocked 30 ps away from the top still meets hold against the top's minimum of
0.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Modes
     - Top budget
     - Partition budget
     - Left inside the partition
   * - ``desc_valid``, ``desc_data`` (in)
     - func, bist
     - 425 ps
     - 505 ps
     - 410 ps
   * - ``desc_ready``, ``keep_valid``, ``keep_len`` (out)
     - func, bist
     - 380 ps
     - 460 ps
     - 455 ps
   * - descriptors and decisions
     - shift, capture
     - 2.5 ns
     - 2.58 ns
     -
   * - ``scan_in``, ``scan_out``
     - shift, capture
     - 2.0 ns
     - 2.08 ns
     -
   * - ``scan_en``
     - shift, capture
     - 2.0 ns
     - 2.18 ns
     -
   * - spine inputs from column registers
     - func, bist
     - none
     - 200 ps
     - 715 ps
   * - spine outputs into column registers
     - func, bist
     - none
     - half the period (472 ps)
     - 443 ps
   * - spine ports
     - shift, capture
     - none
     - half the period (2.5 ns)
     -

``scan_en`` carries 150 ps instead of 50 for the top's buffer tree from its
port to eight partitions across the die. The spine ports (records,
configuration, statistics, time, reset and BIST) face column registers and no
top port, so the specification gives them no budget. Each spine input comes
straight from a column register. The top spends about 65 ps of clock-to-output,
20 ps in one gate (the inverter of ``rec_ready``), 50 ps of buffer and wire and
30 ps of skew, 165 ps in all, so the budget is 200 ps. Half the period, the
first budget tried, left ``rec_ready`` and ``bist_run`` failing inside the
partition while the column used only 165 ps of it. Each spine output goes into
a column register and is given half the period, which leaves the top 442 ps for
wire, repeater and setup. ``test_mode`` is held by case analysis in every mode,
and the scan ports outside shift and capture are given half the period.

The top's own ports not in the table above, ``rst_n`` and ``axi_phase``, take
half the clk period, and ``trst_n`` is bounded at 10 ns as an asynchronous
input.

The layout stages take some of these ports tighter than their budgets;
sign-off and the hand-off views read the budgets as they are. The top's layout
takes ``desc*_valid`` 60 ps later. The partition's layout takes ``desc_valid``
40 ps later for setup and 20 ps earlier for hold, and the spine outputs 20 ps
earlier for hold. Flat timing counts an input budget from the register nearest
the mean clock arrival of all registers: in runs p26 and t30 that register was
clocked 88.3 ps after ``u_ingress.in_flight[3]`` at SS, where the partition's
own reference is 39.7 ps after it. The hold margins keep the hold buffers of
these ports inside the partition, off the top's port wires and out of the
spine (runs p28 and t34).

Timing exceptions
-----------------

The partition has none beyond the case analysis of its modes. The top has the
following, all at the crossings between tck and clk. clk and axi_clk are timed
together as synchronous clocks, and no multicycle path is used.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - maximum delay of one clk period (943 ps) from tck to clk, clock
       latency ignored
     - Every such path ends at the first flop of a two-flop synchronizer
       (bist_run, test_mode). The bound leaves the synchronizer almost a
       full cycle to resolve and keeps the bits of a crossing together.
   * - maximum delay of 943 ps from clk to tck, clock latency ignored
     - The BIST done and fail repeaters into the tck status synchronizer, for
       the same reason.
   * - no hold check between tck and clk, either way
     - The clocks are asynchronous, so no hold relation exists into the
       synchronizers.
   * - maximum delay of 10 ns from ``trst_n``, no hold check
     - ``trst_n`` is an asynchronous test reset of the TAP and the tck status
       synchronizer, bounded by half the tck period like the other TAP ports.

Other budgets
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - SLVT cells
     - at most 32% of instances at each level
   * - utilization
     - 54% in a partition
   * - scan wiring
     - under 4% of each level's routed wirelength
   * - latency
     - 9 cycles planned, 10 allowed
   * - throughput
     - 2.25 descriptors a cycle a stream at least, 2.43 expected with 8 banks
   * - IR drop
     - 0.6% in a partition and 1.8% at the top at the workload power
   * - BIST
     - under 50,000 clk cycles for the whole final-netlist run, TAP access
       included

The BIST run needs 1,283 cycles of March C- and 128 cycles of sweep. The
TAP access (reset, loading BIST_CTRL, waiting, loading BIST_STATUS and
shifting out its 65 bits) takes about 170 tck cycles, or about 3,600 clk
cycles at 21.2 clk cycles a tck cycle. The whole run is about 5,000 cycles.


Revision history
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Release
     - Commit
     - Change
     - How it was made, and its runs
   * - 1.0
     - edc63ef
     - first release, ``ID`` 0x7FCE0001, IDCODE 0x1FCE0A01
     - RTL to GDS at both levels, signed off in runs p13 and t13
   * - 1.1
     - 48e80b3
     - statistics clear by ``CONTROL`` bit 1, ``ID`` 0x7FCE0002, IDCODE
       0x2FCE0A01
     - ECO on the routed 1.0 top, with the RTL and bench changes as a patch
       applied to a copy of the 1.0 sources; trials e01 to e06, signed off
       in run e07 (1.0 rebuilt in runs p14 and t14)
   * - 2.0
     - (see the README)
     - the statistics clear in the sources, ``ID`` 0x7FCE0003, IDCODE
       0x3FCE0A01; clock gates on every SRAM port and on the registers
       that hold in most cycles, power at full load 43% of 1.1's in a
       partition
     - RTL to GDS at both levels, signed off in runs p22 and t26 (``make
       signoff`` on 824db63), after trials p18 to p21 and t22 to t25
   * - after 2.0
     - (see the README)
     - five mends: the record queue takes every record of a cycle that fits,
       the AXI readies stay low while the reset flag is set, ``desc_ready``
       falls on the edge that samples ``rst_n`` low, the merge keeps the
       chain's weight beside an idle partition, the TAP updates on the
       falling tck edge; ``ID`` and IDCODE as in 2.0
     - RTL to GDS at both levels, trials p23 and t27, signed off in runs p24
       and t28; then the partition widened to 181.872 um for the queue's
       cells, with M5 straps every 2.7 um, trials p25 and t29, signed off in
       runs p26 and t30; then layout margins on the descriptor valid ports
       and the spine outputs and the top's taps chosen at both corners,
       trials p27 and t32 to t33, signed off in runs p28 and t34

The ECO of release 1.1 added 2,049 cells and moved none. An AND2 went ahead
of each of the 1,792 counter bits' D pins (ahead of the scan mux inside
``SDFHx1``, so the shift path was unchanged), with the clear decode at each
column's request register, a keep tree of one trunk, four branch and 32 leaf
buffers a column, and small patches of the ``ID`` and IDCODE decodes. No
register was added, so the chains stayed those of 1.0. Its trials failed on
a 1.0 path loaded by the decode (e01), on the clear path (e02, 7 ps) and on
slews at the IDCODE decode and a trunk (e04), each fixed by the placement
and drive of the ECO's own cells. The release's top setup margin was +30.7
ps (run e07), on a counter's increment path through the new gate.

An ECO on a routed top touches more nets than its own. The ECO of 1.1
changed the pins of 3,908 nets (1,859 of 1.0 and 2,049 new), and its first
plan allowed 10% more for neighbours that the detailed router reroutes. The
sign-off counted every net whose wiring differed from the start: 6,111 and
5,899 nets on trials e04 and e06, so the router had rerouted 2,206 and 1,991
nets (56% and 51% of the touched ones) that the ECO did not change. The
target was set at 6,500, the touched nets and two thirds again. A later ECO
on this top should plan its nets rerouted from the touched nets and about
60% more.
