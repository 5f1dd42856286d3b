p23 to t28: five RTL mends after release 2.0, laid out anew
===========================================================

Five faults of release 2.0's RTL were mended in one set of changes, each with
a test in the testbench that fails on the release 2.0 RTL and passes on the
mended one. The partition changes only in its record queue, and the top in the
AXI slave, the TAP, the column arbiter and the ready ports. Both levels were
laid out again from the sources with the flow of release 2.0 unchanged, apart
from one floorplan line that faces ``descP_ready`` through the new top gate
(runs p23 and t27 in the working build), and then built and signed off by one
``make signoff`` from a clean clone (runs p24 and t28).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause and mend
     - Test, and what it printed on the release 2.0 RTL
   * - The record queue kept at most four records of a cycle, and dropped a
       record made while its full queue's head transferred
     - four write ports, room held at four and counted before the read; now
       eight ports, and the room for the head leaving formed beside the room
       for it staying, with ``rec_ready`` selecting at the end
     - ``records``: eight records into an empty queue, with three and six
       entries free, and one made as the head of a full queue leaves.
       "record 4 (kind 1, ...) was not exported", "STAT_DROP 3 counted 4
       drops, expected 0", 13 errors
   * - An AXI access offered just before ``rst_n`` was taken while the reset
       flag was set and ended with SLVERR
     - the ready registers stayed high across the stopped axi_clk; now the
       flag gates the three ready outputs and the handshakes
     - ``axi``: a read and a write whose ready rose on the last edge before
       the stop, and a read offered during the stop. "AXI ready high on
       axi_clk edge 1 after the restart", "answered 10, expected 00"
   * - ``descP_ready`` stayed high on the three edges after the one that
       sampled ``rst_n`` low
     - the reset reaches the partition through three stages; now a top
       register on each ready samples ``rst_n`` and the stretched reset
     - ``resets``: ``rst_n`` of 1, 2, 3, 4, 16 and 40 cycles under full offer.
       "desc_ready high on edges 1, 2, 3 after the reset began", 12 errors
   * - The record merge gave the chain one grant per north grant when the
       south partition was idle
     - a chain grant on the south turn sent the turn back north; now it
       starts the chain's turn of 2c grants
     - ``records``: one row busy for 8,000 and 4,000 cycles. "partition 0
       took 0.125 of the export with only row 0 busy, expected 0.457"
   * - BIST_CTRL, SCAN_MODE and the instruction were updated on the rising
       tck edge after Update-DR and Update-IR
     - now on the falling edge, as IEEE 1149.1 requires
     - ``tap``: bist_run set and cleared with tck stopped low after the
       falling edge in Update-DR. "desc_ready of 8 partitions still high 60
       clk cycles after Update-DR set bist_run with tck held low"

The top's ready outputs now change with the reset flag, a clk-domain register
that switches between axi_clk edges. The top constraints give that path a
second axi_clk cycle in func and bist mode. The flag rises only while axi_clk
is stopped and falls only while the ready registers are low, and the bench
checks on every clk edge of every run that a ready changes only on an axi_clk
edge or falls while axi_clk is stopped. The planted fault
``axi-ready-behind-flag`` (the ready register raised behind the flag) fails
that check (``make plant-axi-ready-behind-flag``: "s_axi_arready went from 0
to 1 on a clk edge that is no axi_clk rising edge").

Trial layouts (p23 and t27)
---------------------------

The partition flow took 3 minutes from synthesis to GDS. The queue's eight
write ports did not move the worst path. The top flow took 11 minutes. Its
first global-route repair read setup at -147 ps and hold at -38 ps and placed
hold buffers (4,367 in the final netlist), as in release 2.0, and the routed
top met both after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Sign-off slack and electrical (``--only``)
     - p22 and t26 (release 2.0)
     - p23 and t27
   * - partition setup / hold
     - +12.3 / +10.2 ps
     - +13.1 / +10.0 ps
   * - top setup / hold
     - +8.4 / +7.9 ps
     - +30.6 / +6.8 ps

The top's rtl, structure and crossings checks passed on t27, and the
partition's on p23.

Closing run (p24 and t28)
-------------------------

``make signoff`` ran on commit 2a97a53 in a clean clone with an empty build
folder, beside CI on the same commit. The partition's sign-off ended after 78
minutes and the top's about 80 minutes later::

    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the partition's report::

    setup/func/SS | 0.013126 ns, u_match.length[44] to u_prefix.total[30]
    hold/func/FF | 0.009999 ns, u_prefix.total[33] to u_prefix.total[32] (SI)
    clocks slew/func/TT | 36.774 ps (at most 60); 0 of 8934 pins over
    ir drop/VDD | 0.59286 % (at most 0.6), 4.15 mV at g_bank[1].u_ram.u_read_clock_gate.u_icg
    ir drop/VSS | 0.54071 % (at most 0.6), 3.79 mV
    goals power_mw | 30.828 (at most 34.54)
    mutants all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants control | 95 % (at least 70), 19 of 20 caught
    coverage lines | 99.266 %, branches 99.103 %

Lines of the top's report::

    setup/func/SS | 0.030641 ns, u_column2.south_cut[0] to u_column2.stat_count[11][31]
    hold/func/FF | 0.006791 ns, u_column1.rsp_data[25] to u_column0.bist_fail_repeat[9] (SI)
    clock slew 32.2 ps, skew 241.1 ps, port skew 220.4 ps (at most 250)
    ir drop/VDD | 0.42043 % (at most 1.8); VSS 0.39814 %
    goals power_mw | 259.99 (at most 283.37); the top's own 13.35 mW
    mutants all | 100 %, 30 of 30; control 100 %, 20 of 20
    coverage lines | 99.461 %, branches 99.405 %

.. list-table::
   :header-rows: 1

   * - Figure
     - p22 and t26 (release 2.0)
     - p24 and t28
   * - partition power at full load
     - 29.98 mW
     - 30.83 mW
   * - die power at full load
     - 253.13 mW
     - 259.99 mW
   * - partition placed cells
     - 41,996
     - 45,259
   * - top placed cells
     - 29,222
     - 31,734
   * - partition setup / hold
     - +12.3 / +10.2 ps
     - +13.1 / +10.0 ps
   * - top setup / hold
     - +8.4 / +7.9 ps
     - +30.6 / +6.8 ps
   * - partition drop VDD / VSS
     - 0.373 / 0.363 %
     - 0.593 / 0.541 %

The partition draws more because the queue keeps records it used to drop
and its wider write logic switches in the full-load phase. Its drop rose to
within 0.007 points of the limit, at a read clock gate; this was not
analysed.

``make checks`` passed every check but two targets, so ``make signoff``
ended with exit status 2 after 175 minutes::

    judged on the cells over the core outside the SRAMs: 57.7% against 54% (within 1 point)
    VDD: partition 0.861% against its share of 0.75%
    VSS: partition 0.786% against its share of 0.75%
    VDD: partition 0.861% + top 0.606% = 1.468% against 3.0%
    targets FAIL: target-utilization target-ir-drop

Flat timing, scan shift of all 36 chains, the four-state run, BIST through
the TAP on the final netlists and the other targets passed. ``make
plant-faults`` passed on the working build, all four plants failing their
checks.

Mutants after the closing run
-----------------------------

The partition's draw left two survivors in the new queue besides the scan
bypass load (``bypass_load`` inverted, as in release 2.0): the top bit of the
taken count for the case that the head leaves, and bit 2 of one rank
comparison of the column select (``column_rank[23]``). Commit 28babf6 added
the eight-record trial at every queue position and eight records made as the
head of an otherwise empty queue leaves. The partition's function checks ran
again on it (``--only lock,design,bench,coverage,mutants,gatesim`` on the
closing build): all passed, mutants 29 of 30 and 19 of 20. The taken-count
mutant is caught. The rank-comparison mutant still survived, so that
comparison must belong to a candidate that the even-bank trials never make.
Trials in the odd banks were tried after that: a copy of the RTL with bit 2
stuck in the comparison of entry 1 against candidate 7 passed the ``records``
run with them, so they were not kept, and the comparison that the mutant hits
is not identified. The top's bench, coverage and mutants ran again on
28babf6 too: all passed, 30 of 30 and 20 of 20.

CI on 2a97a53, in a clean clone with an empty home folder beside the closing
run: 9 passed, 0 failed in 1,191 s.
