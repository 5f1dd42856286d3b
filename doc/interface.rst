=====================
Tatting-FCE Interface
=====================

This document gives what is seen at the ports and registers of both levels,
``tatting_fce`` and ``fce_partition``, fully enough to verify the design from
them. The function behind the ports is defined in the Tatting-FCE
Specification. The resets (``rst_n``, ``s_axi_aresetn`` and ``trst_n``) are
active low and every other port is active high. A transfer on a valid/ready
pair takes place on a rising clock edge where both are high.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - 1.06 GHz clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - reset of the clk domain, synchronous, active low
   * - ``descP_valid`` (P = 0 to 7)
     - in
     - 4
     - clk
     - lane mask of the beat offered to partition P
   * - ``descP_data``
     - in
     - 256
     - clk
     - four descriptors, lane k at [64k+63:64k]
   * - ``descP_ready``
     - out
     - 1
     - clk
     - partition P takes a beat
   * - ``keepP_valid``
     - out
     - 4
     - clk
     - lane mask of the beat whose decisions are shown
   * - ``keepP_len``
     - out
     - 56
     - clk
     - keep lengths, lane k at [14k+13:14k]
   * - ``rec_valid``
     - out
     - 1
     - clk
     - a record is offered
   * - ``rec_data``
     - out
     - 96
     - clk
     - record (see Record formats)
   * - ``rec_ready``
     - in
     - 1
     - clk
     - the receiver takes the record
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_clk
     - reset of the AXI slave, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - read data channel
   * - ``axi_phase``
     - out
     - 1
     - clk
     - state of the axi_clk divider (see AXI4-Lite port)
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz, asynchronous
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - tck
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge of tck
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 36
     - clk
     - chain inputs, [4P+3:4P] for partition P, [35:32] for the top
   * - ``scan_out``
     - out
     - 36
     - clk
     - chain outputs, numbered as ``scan_in``

The descriptor ports of partition P run to it through one top input buffer
each, and its decision ports come straight from it. Neither passes a top
register, so their timing at the top is the partition's.


Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already stretched and pipelined by the
       top
   * - ``desc_valid``
     - in
     - 4
     - lane mask of the offered beat, any mask, lane order is arrival order
   * - ``desc_data``
     - in
     - 256
     - lane k at [64k+63:64k] = {class[3:0], length[13:0], hash[45:0]}
   * - ``desc_ready``
     - out
     - 1
     - registered, a beat transfers on an edge where ``desc_ready`` is high
       and ``desc_valid`` is not zero
   * - ``keep_valid``
     - out
     - 4
     - lane mask of the beat that produced the decisions, zero otherwise
   * - ``keep_len``
     - out
     - 56
     - lane k at [14k+13:14k]
   * - ``rec_valid``
     - out
     - 1
     - a record is offered
   * - ``rec_data``
     - out
     - 93
     - partition record (see Record formats)
   * - ``rec_ready``
     - in
     - 1
     - the top takes the record
   * - ``rec_drop``
     - out
     - 4
     - records dropped in this cycle because the queue was full
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle configuration request
   * - ``cfg_write``
     - in
     - 1
     - request is a write
   * - ``cfg_addr``
     - in
     - 6
     - word address in the partition's window
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_tag``
     - in
     - 2
     - tag, returned on ``cfg_rtag``
   * - ``cfg_rvalid``
     - out
     - 1
     - response, exactly one for every request, writes included
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``cfg_rtag``
     - out
     - 2
     - tag of the request answered
   * - ``stat_desc``
     - out
     - 3
     - descriptors accepted in this cycle (0 to 4)
   * - ``stat_hit``
     - out
     - 3
     - groups that hit a live entry in this cycle
   * - ``stat_new``
     - out
     - 3
     - groups that missed and took an entry in this cycle
   * - ``stat_evict``
     - out
     - 4
     - eviction records made in this cycle, expired and scrub ones included
   * - ``stat_cut``
     - out
     - 3
     - cutoff records made in this cycle
   * - ``stat_replay``
     - out
     - 1
     - stage 4 held its beat in this cycle (replay or forced scrub slot)
   * - ``ts_epoch``
     - in
     - 2
     - current epoch
   * - ``ts_time``
     - in
     - 15
     - low bits of the timestamp, for records
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, quasi-static
   * - ``scan_in``
     - in
     - 4
     - chain inputs (unused in the RTL, connected by stitching)
   * - ``scan_out``
     - out
     - 4
     - chain outputs (0 in the RTL, driven by stitching)
   * - ``bist_run``
     - in
     - 1
     - rising edge starts BIST, falling edge ends or aborts it
   * - ``bist_done``
     - out
     - 1
     - March C- has completed, cleared when ``bist_run`` falls
   * - ``bist_fail``
     - out
     - 8
     - fail bit of each bank, valid while ``bist_done`` is set

Statistics counts are made on the cycle of the event and added by the top, so
several events of one kind in one cycle are all counted.


Descriptors and decisions
=========================

A beat transfers on a clk edge where ``desc_ready`` is high and
``desc_valid`` is not zero. The data of lanes outside the mask is ignored.
While ``desc_ready`` is low the source may change or withdraw its offer.

``desc_ready`` is registered and is low in the following cases:

* from ``rst_n`` until the table sweep after it ends (at least 128 cycles
  after the partition's reset ends),
* while the skid register of stage 1 holds a beat that was accepted while
  stage 1 was held for a replay or a forced scrub slot,
* from the cycle after ``bist_run`` rises at the partition until the sweep
  after the BIST run ends.

A source that has four or more descriptors waiting must offer a full beat
(``desc_valid`` = 4'b1111). Each beat costs at least one cycle, so short beats
lower the rate the partition can take below line rate.

Decisions are shown for one cycle on ``keep_valid`` and ``keep_len``, one beat
at a time and in the order the beats were accepted. ``keep_valid`` carries the
beat's lane mask. Lanes outside the mask carry no meaning on ``keep_len``.
There is no backpressure on decisions.

A beat accepted on edge n that is held by no replay, its own or an older
beat's, shows its decisions from edge n + 9. A forced scrub slot counts as a
replay. The specification's limit is 10 cycles.


Records
=======

``rec_valid`` and ``rec_ready`` form a valid/ready pair at both levels. Once
``rec_valid`` is high it stays high with ``rec_data`` unchanged until the
record transfers. Records of one partition leave in the order they were made.
The order between records of different partitions is free, within the
weighted merge that gives each partition one eighth of the export when all are
busy. While ``CONTROL`` bit 0 is clear no new record is offered at the top.

``rec_drop`` gives the number of records of the cycle that did not fit in the
partition's queue. Every record made is, at any time, exported, dropped or
still held in a queue or in the merge. Behind a stopped export the merge holds
two records at each partition input, two at each column's output and two in
the export block, so a partition of column c holds up to 20 - 2c records, its
queue included, before it drops.

Record formats
--------------

Partition record (``rec_data[92:0]`` of ``fce_partition``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 92:91
     - kind: 01 eviction, 10 expired eviction, 11 cutoff (00 is never sent)
   * - 90:45
     - hash[45:0] of the flow the record names (an evicted resident is
       {signature, index, bank})
   * - 44:21
     - byte offset of that flow, 24 bits, saturating
   * - 20:19
     - age of the entry (epoch of its last update)
   * - 18:15
     - class of the group's last descriptor (0 for a scrub eviction)
   * - 14:0
     - ``ts_time`` when the record was made

Top record (``rec_data[95:0]`` of ``tatting_fce``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:94
     - kind
   * - 93:91
     - partition number (0 to 7)
   * - 90:0
     - bits 90:0 of the partition record

For a cutoff record the offset is the new offset and the age the current
epoch. For an eviction the offset and age are those of the resident entry.


AXI4-Lite port
==============

The slave runs on axi_clk, which is clk divided by two in func and bist mode.
``axi_phase`` is the divider state as a registered clk-domain output. A master
clocked by clk takes an axi_clk edge, and so samples and drives the AXI
channels, on a clk edge exactly when ``axi_phase`` was 0 in the cycle before
that edge. During ``rst_n`` the divider is held at 1, so axi_clk has no rising
edge and ``axi_phase`` stays 1. In test_mode axi_clk is clk and ``axi_phase``
carries no meaning.

The slave follows AXI4-Lite with these rules.

* Only one access is outstanding at a time, and when a read and a write are
  both waiting the read goes first.
* The address and data of a write are taken together, once both
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are high.
* A write with ``s_axi_wstrb`` other than 4'hF is not performed and ends with
  SLVERR.
* An access to an unmapped address ends with SLVERR, and a read of it returns
  0.
* A write to a read-only register is ignored and ends with OKAY, and a read of
  a write-only register returns 0.
* While the reset flag of the clk domain is set (see Resets at the ports) the
  ready outputs stay low, and an access already taken ends with SLVERR and
  read data 0.

Every access except one to ``ID`` is carried into the clk domain and waits for
its response, which carries the request's tag. The response time is not
fixed, and the master must wait for the response on every access.

Register map
------------

Addresses are byte addresses in ``s_axi_awaddr`` and ``s_axi_araddr``, word
aligned. Address bits 1:0 are ignored. Access types are RO (read only), RW
(read and write), WO (write only) and RC (read only, cleared on read).

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x7FCE0003
     - design identifier (see Revisions)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 enables the record export. Writing bit 1 = 1 clears every
       ``STAT_*`` counter (see Statistics clear), and bit 1 reads 0.
   * - 0x008
     - ``EPOCH_SHIFT``
     - RW
     - 20
     - bits 5:0, epoch period of 2^EPOCH_SHIFT cycles. A write below 17
       stores 17, and values of 48 and above give 2^48.
   * - 0x00C
     - ``EPOCH``
     - RO
     - 0
     - bits 1:0, current epoch
   * - 0x010
     - ``TIME_LO``
     - RO
     - 0
     - timestamp bits 31:0 (clk cycles since the stretched reset ended)
   * - 0x014
     - ``TIME_HI``
     - RO
     - 0
     - timestamp bits 47:32 in bits 15:0
   * - 0x018
     - ``DROPS``
     - RC
     - 0
     - records dropped by all partitions, 32-bit saturating
   * - 0x01C
     - ``EXPORTED``
     - RO
     - 0
     - records transferred on the top's record port, 32-bit wrapping
   * - 0x020
     - ``EPOCH_ADVANCE``
     - WO
     -
     - writing bit 0 = 1 advances the epoch by one and restarts the period
       (see Epoch)
   * - 0x100 + 0x80 p + 4 c
     - ``THRESHOLD`` p, c
     - RW
     - 0xFFFFFF
     - bits 23:0, threshold of class c (0 to 15) in partition p (0 to 7)
   * - 0x100 + 0x80 p + 0x40
     - ``PART_STATUS`` p
     - RO
     - 0
     - bit 0 ready (sweep done and no BIST), bit 1 BIST busy, from the start
       of March C- after the drain until bist_run falls at the partition,
       after done as well
   * - 0x100 + 0x80 p + 0x50
     - ``STAT_DESC`` p
     - RO
     - 0
     - descriptors accepted by partition p
   * - 0x100 + 0x80 p + 0x54
     - ``STAT_HIT`` p
     - RO
     - 0
     - groups that hit a live entry
   * - 0x100 + 0x80 p + 0x58
     - ``STAT_NEW`` p
     - RO
     - 0
     - groups that missed and took an entry
   * - 0x100 + 0x80 p + 0x5C
     - ``STAT_EVICT`` p
     - RO
     - 0
     - eviction records made, expired and scrub ones included
   * - 0x100 + 0x80 p + 0x60
     - ``STAT_CUT`` p
     - RO
     - 0
     - cutoff records made
   * - 0x100 + 0x80 p + 0x64
     - ``STAT_REPLAY`` p
     - RO
     - 0
     - cycles in which stage 4 held its beat
   * - 0x100 + 0x80 p + 0x68
     - ``STAT_DROP`` p
     - RO
     - 0
     - records dropped by partition p

Every other address is unmapped: 0x024 to 0x0FF, the gaps in each partition
window, and 0x500 to 0xFFF. The statistics counters are 32 bits and wrap.
Every register except ``ID`` is reset by ``rst_n``, and none is reset by
``s_axi_aresetn``. ``PART_STATUS`` reads 0 during the sweep after a reset and
1 once it has ended.

``THRESHOLD`` and ``PART_STATUS`` accesses are sent to the partition over its
configuration bus. The statistics counters sit in the columns.

Epoch
-----

The epoch advances when the count of cycles since the previous change reaches
a whole multiple of 2^EPOCH_SHIFT. A write of ``EPOCH_SHIFT`` takes effect at
once, so a shorter period ends the epoch at the next multiple of the new
period. A write of 1 to ``EPOCH_ADVANCE`` is held pending until at least 49,152
(3 x 2^14) cycles have passed since the previous epoch change, then advances the epoch
and restarts the period. A write while an advance is pending merges with it.
An advance that is pending on the cycle of a period end does not merge with
that change, and it acts 49,152 cycles after it. ``rst_n`` clears a pending
advance. The end of the stretched reset counts as an epoch change, for the
period and for the 49,152-cycle rule.


Partition configuration bus
===========================

A request is ``cfg_valid`` high for one cycle with ``cfg_write``,
``cfg_addr``, ``cfg_wdata`` and ``cfg_tag``. The partition answers every
request, writes included, with ``cfg_rvalid`` high for one cycle exactly 2
cycles after ``cfg_valid``, with ``cfg_rtag`` equal to the request's tag. A
request can be made in every cycle. ``cfg_rdata`` carries the read data of a
read and 0 for a write. While the partition is in reset it ignores
``cfg_valid`` and answers nothing.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Access
     - Reset
   * - 0x00 to 0x0F
     - threshold of class 0 to 15, bits 23:0
     - RW
     - 0xFFFFFF
   * - 0x10
     - status, bit 0 ready (sweep done, no BIST), bit 1 BIST busy
     - RO
     -
   * - others
     - read 0, writes ignored
     -
     -

A threshold write applies to the beats that reach stage 2 after it. Beats
accepted after the AXI write response is seen use the new value.


Statistics and time
===================

The ``stat_*`` outputs give per-cycle counts and the top adds them into the
``STAT_*`` counters of the partition. ``ts_epoch`` and ``ts_time`` reach the
partitions of column c (c = p mod 4) c + 1 cycles after the timestamp block,
so the lag of a record's time field behind ``TIME_LO`` is fixed for each
column and one cycle longer in each column to the east, and an epoch change
reaches the columns one cycle apart.


Test ports
==========

Scan
----

In shift mode (test_mode set, ``scan_en`` high) every scan chain shifts one
bit on each clk edge, at the tester's 5 ns period. Chain P (k) of partition P
runs from ``scan_in[4P+k]`` to ``scan_out[4P+k]``, and the top chains from
``scan_in[32+k]`` to ``scan_out[32+k]``. Partition chains are equal in length
within one flop, and no top chain is longer. Chain lengths and cell orders
are delivered with the scan-inserted netlists.

BIST
----

``bist_run`` is a level. When it rises the partition stops taking beats, and
once every accepted beat has its decision the engine starts March C- on every
bank. ``bist_done`` rises 1,283 cycles after the engine starts (1,280
operations and 3 cycles of compare pipeline), and ``bist_fail`` is final on
the same edge. When ``bist_run`` falls, ``bist_done`` clears on the next edge
and a run in progress is aborted. The banks then sweep their tables invalid,
starting within 3 cycles after ``bist_run`` falls at the partition, and
``desc_ready`` rises. In test_mode every BIST output is 0.

TAP
---

The TAP follows IEEE 1149.1. The instruction register has 4 bits and captures
4'b0101.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - EXTEST
     - 0000
     - bypass (EXTEST is not implemented)
   * - IDCODE
     - 0001
     - 32 bits, 0x3FCE0A01
   * - BIST_CTRL
     - 0010
     - 1 bit, bist_run (set on the falling edge of tck in Update-DR)
   * - BIST_STATUS
     - 0011
     - 65 bits, bit 0 done of all partitions, bit 1 + 8p + b fail of bank b
       of partition p
   * - SCAN_MODE
     - 0100
     - 1 bit, test_mode (set on the falling edge of tck in Update-DR)
   * - BYPASS
     - 1111
     - 1 bit
   * - any other code
     -
     - bypass

BIST_CTRL and SCAN_MODE capture the value their register holds, so a read
returns the current setting. Scan mode leaves the flops and the flow tables
undefined, the AXI slave's included. After SCAN_MODE is cleared, ``rst_n`` and
``s_axi_aresetn`` must be applied before descriptors or AXI accesses are sent,
with ``s_axi_aresetn`` held until at least 4 axi_clk cycles after ``rst_n``
ends, as at power-up. Data registers shift out least significant bit first.
``tdo`` is 0 outside Shift-IR and Shift-DR. After ``trst_n`` or
Test-Logic-Reset the instruction is IDCODE and bist_run and test_mode are 0.
The instruction is updated on the falling edge of tck in Update-IR. bist_run
and test_mode reach clk through two-flop synchronizers, and ``desc_ready`` of
a partition in column c falls within 5 + c clk cycles of the tck edge that
sets bist_run. The done and fail bits reach tck through synchronizers, so
BIST_STATUS must be read only after done has been stable for a few tck
cycles.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - First cycles after it ends
   * - ``rst_n``
     - Stretched to at least 16 cycles. The stretched reset ends on the 16th
       clk edge that samples ``rst_n`` high, whatever the length of ``rst_n``.
       ``desc_ready`` falls on the clk edge that samples ``rst_n`` low.
       ``keep_valid`` and ``rec_drop`` can still show results for three clk
       edges after the edge that samples ``rst_n`` low, and ``rec_valid`` for
       one. These belong to beats and records of before the reset, and the
       outputs are 0 after them. Beats in flight are discarded
       without decisions, and queued records are lost. ``axi_phase`` is 1 and
       axi_clk stops. An AXI access in progress that waits on the clk domain
       ends with SLVERR once axi_clk restarts.
     - ``desc_ready`` rises after the 128-cycle sweep, so a beat offered in
       the first cycle waits. The AXI ready outputs stay low until the reset
       flag clears, at least 4 axi_clk cycles after axi_clk restarts, and an
       access offered in the first cycle is then taken normally. Registers
       hold their reset values.
   * - ``s_axi_aresetn``
     - The AXI slave is idle with every ready and valid output low. An access
       in progress is abandoned, and its response, if it comes, is dropped
       because the request tag has advanced. A write that has transferred is
       performed, and only its response is dropped. Traffic and the clk
       domain continue.
     - An access in the first cycle is taken normally. Register contents are
       unchanged by this reset.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset, bist_run and test_mode are 0. A BIST
       run in progress stops, and the banks sweep their tables invalid.
       Traffic continues unless BIST was running.
     - ``desc_ready`` rises after the sweep that follows a stopped BIST run.
       The TAP takes instructions from the first tck cycle.

At power-up ``trst_n`` must be asserted together with ``rst_n``, because the
clk-side test_mode synchronizer is not reset by ``rst_n``. ``s_axi_aresetn``
must stay asserted for at least 4 axi_clk cycles after ``rst_n`` ends.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two groups of one beat on one bank
     - Issued on successive cycles, lowest leader lane first. The beat holds
       stage 4 for one cycle more per extra group. Decisions and records are
       those of the groups applied in leader-lane order.
   * - Two groups of one beat on one entry (one bank and index, different
       flows)
     - Applied in leader-lane order. The second group sees the first group's
       write through forwarding, so it misses, evicts the first flow with an
       eviction record, and starts from an offset of 0. The same holds for
       groups of consecutive beats, in beat order.
   * - One flow in consecutive beats
     - Each beat's group sees the previous update through forwarding at any
       gap, so offsets accumulate without loss.
   * - A scrub step and a group on one index
     - They never issue to a bank in the same cycle and are applied in issue
       order. A group after a scrub that invalidated the entry misses without
       an eviction record, since the scrub made the expired record. A scrub
       step after a group finds the entry fresh and writes it back
       unchanged.
   * - Threshold write while descriptors of that class are in flight
     - Beats that have passed stage 2 when the write applies use the old
       value for keep and cut, and later beats use the new one.
   * - BIST start during traffic
     - ``desc_ready`` drops, every accepted beat completes with its decisions
       and records, then BIST runs, then the sweep, then ``desc_ready``
       rises. Configuration accesses are answered throughout.
   * - ``rst_n``, ``s_axi_aresetn`` or ``trst_n`` during traffic
     - As in Resets at the ports.
   * - AXI read and write arriving together
     - The read is performed first, and the write is taken after the read
       response has transferred.
   * - Record made when the queue is full
     - Dropped and counted on ``rec_drop``, in ``STAT_DROP`` of the partition
       and in ``DROPS``. When a cycle makes more records than the queue has
       free entries, the records are kept in bank order, the eviction before
       the cutoff within a bank, and the rest are dropped. An entry that a
       transfer frees in the same cycle counts as free.
   * - Two or more statistics events in one cycle
     - All are counted. Each counter adds the full count of the cycle, and
       ``DROPS`` adds the drops of all partitions in the cycle. Drops in the
       cycle of a clearing read of ``DROPS`` are kept for the next read.
   * - ``EPOCH_ADVANCE`` written while an advance is pending, or near the
       end of a period
     - A pending advance merges further writes. Every epoch change is at
       least 49,152 cycles after the previous one, whichever caused it.
   * - ``CONTROL`` bit 0 cleared while a record is offered
     - The offered record stays offered until it transfers, and no further
       record is offered.
   * - Records of two partitions ready at one column
     - The weighted arbiter chooses. The order between partitions is free.
   * - Read of a counter or the timestamp while it counts
     - Returns the value of one cycle during the access. ``TIME_LO`` and
       ``TIME_HI`` are separate reads of a running counter.


Revisions
=========

The revision registers tell the netlists apart. Release 1.0 is the first
netlist; release 1.1 adds the statistics clear (``CONTROL`` bit 1, below) and
nothing else; the sources now build the development revision of release 2.0,
whose function is that of release 1.1. Every port and every other register is
the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 2.0 (development)
   * - ``ID`` (0x000)
     - 0x7FCE0001
     - 0x7FCE0002
     - 0x7FCE0003
   * - TAP IDCODE (version field, bits 31:28)
     - 0x1FCE0A01 (1)
     - 0x2FCE0A01 (2)
     - 0x3FCE0A01 (3)
   * - ``CONTROL`` bit 1 (0x004)
     - ignored, reads 0
     - write 1 clears every ``STAT_*`` counter of every partition, reads 0
     - as release 1.1


Statistics clear
================

A write to ``CONTROL`` with bit 1 set clears the seven ``STAT_*`` counters of
all eight partitions. It also sets the export enable from bit 0, as every
``CONTROL`` write does, so a write of 0x3 clears and keeps the export running,
and a write of 0x2 clears and stops it. A write with bit 1 clear clears
nothing. Bit 1 always reads 0. ``DROPS``, ``EXPORTED``, the timestamp, the
epoch and the thresholds are not affected, so after a clear the ``STAT_DROP``
counters no longer add up to ``DROPS``. A write that is not performed (SLVERR,
for example one with ``s_axi_wstrb`` other than 4'hF) is not carried into the
clk domain and clears nothing.

The write travels down the column chain, so the clear reaches the four
columns in successive cycles. Let the write transfer on the AXI port at clk
edge A, which is an axi_clk edge. A value presented on edge e is the value
that a register drives from edge e until the next edge. For partition p, in
column c = p mod 4, the counters after the clear hold exactly the counts that
the partition presents on its ``stat_*`` outputs on edges A + 2 + c and
later, and nothing presented earlier. (Inside the column the counters are
loaded with 0 on edge A + 3 + c, and a count presented on edge e is added on
edge e + 2.)

At the ports of partition p this gives these rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counted after the clear
   * - ``STAT_DESC``
     - the descriptors of beats accepted on edges n >= A + 2 + c
   * - ``STAT_HIT``, ``STAT_NEW``, ``STAT_EVICT``, ``STAT_CUT``
     - the events of groups applied on edges >= A + 2 + c. Group i of a beat
       accepted on edge n (i = 0, 1, ... in leader-lane order among the
       groups of one bank) is applied on edge n + 7 + i + h, where h is the
       number of cycles that the beat waited at stage 4 for older beats and
       forced scrub slots. A beat held by no replay has h = 0 and one group
       a bank, so its events count when n >= A - 5 + c.
   * - ``STAT_REPLAY``
     - the cycles in which stage 4 holds its beat, presented on edges
       >= A + 2 + c
   * - ``STAT_DROP``
     - the drops that the partition presents on ``rec_drop`` on edges
       >= A + 2 + c

Evictions made by the age scrub and forced scrub slots are tied to no port
edge. A testbench can check every count exactly when no replay, scrub step
or drop falls within a few cycles of A + 2 + c, and the descriptor and group
rules above at any load.

Only one AXI access is outstanding at a time, so no statistics read is in
flight when a clear is taken. A read that waits together with the clearing
write is performed first and returns the count before the clear. A read taken
after the write response travels the column chain behind the clear, so it
returns counts made after the clear in every column.

No access is taken during ``rst_n``, because axi_clk stops. A clearing write
taken before ``rst_n`` whose response has not been given when ``rst_n`` is
asserted ends with SLVERR once axi_clk restarts, and whatever it cleared is
cleared by the reset as well. A write that has transferred clears even when
``s_axi_aresetn`` is asserted before its response, which is then dropped. A
clearing write taken in the first cycle that the AXI port accepts after
``rst_n`` or ``s_axi_aresetn`` clears as above. Two clears back to back each
act as above, so the counters after the second hold the counts from the
second one's edges.
