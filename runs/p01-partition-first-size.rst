p01: first full-size partition
==============================

The first synthesis of the complete partition RTL, with eight banks, was
taken through floorplan, power grid, scan swap, placement and scan stitching
by ``make ci-flow`` from an empty build folder, under the functional
constraints. It fixed the partition's outline and gave the figures for the
bank count.

Outline
-------

The outline follows from the cell area after the scan swap and the
utilization of 54%, with the die height rounded to whole periods of the
reserved M6 bands.

===============================  =====================================
Item                             Value
===============================  =====================================
cell area after the scan swap    5,955.3 um2
SRAM area                        8 x 8.36 x 33.6 um = 2,247.2 um2
core needed                      5,955.3 / 0.54 + 2,247.2 = 13,275.5 um2
die                              160.704 x 84.240 um (13 band periods)
core                             159.840 x 83.160 um
SRAM row                         y = 25.92 to 59.52 um
channel between facing SRAMs     23.24 um
taps and endcaps                 549 and 1,390
===============================  =====================================

Results
-------

==============================  ===========================================
Figure                          Value
==============================  ===========================================
synthesized cells               34,581 and 8 SRAMs, 9,427 registers
scan flops                      9,336, and 91 BIST registers kept plain
placed cells                    38,635, taps and endcaps excluded
utilization                     56.5% after port buffers and repair
SLVT                            3.6% synthesized, 5.1% placed
setup, func and bist            -11.1 ps worst, -145.5 ps total
setup, shift and capture        met by 1,543 ps and 2,018 ps
hold, ideal clocks              -1.6 ps
scan chains                     4 of 2,334 flops
scan wiring, placed estimate    11,368 um, 3.9% of 289,824 um
trial global route              414,740 um, no overflow left
equivalence, synthesized        equivalent
equivalence, placed             equivalent
run time from an empty build    35 s, of which synthesis 10 s, placement 12 s
==============================  ===========================================

Every failing endpoint is in the record queue and starts at ``rec_ready``,
which the partition's constraints give half the period of input delay::

    472.00  472.00 v input external delay
     19.76  494.35 v input4033/Y (BUFx3_ASAP7_75t_SL)
    ...
     36.92  865.79 ^ _38042_/SN (FAx1_ASAP7_75t_SL)
     19.79  885.59 ^ _38043_/Y (AND2x2_ASAP7_75t_SL)
                -11.13   slack (VIOLATED)

751 endpoints of the queue lie within 50 ps of failing. The ready is read
through about 18 cells, the drop count's adder among them. Registering
``rec_ready`` at the partition's edge, or a budget for it that follows the
top's path, would remove the group. The constraints took the second way in
run p02. The next groups meet timing: the bank's
merge loop (``write_entry`` to ``write_cut``) by 25 ps, the cutoff unit by
45 ps and match to prefix by 46 ps.

The trial global route leaves no overflow after its rounds, but 11.3% of the
die is above what detailed routing can fill, worst at the bottom of the
channel between banks 3 and 4. With the global routes' parasitics the worst
setup slack reads -40.2 ps.

Bank count
----------

The partition is over the planned 28,000 placed cells whatever the bank
count. A bank costs its ``fce_bank`` (1,716 cells), its ``fce_bank_ram``
(343) and an eighth of the crossbar (353) in a synthesis that keeps the
hierarchy, which is 2,236 cells after flat synthesis and 2,497 placed, by the
ratios that this run measured (0.927 and 1.117).

=====  ==================  ===============
Banks  Synthesized cells   Placed cells
=====  ==================  ===============
7      32,345 (projected)  36,138 (projected)
8      34,581              38,635
9      36,817 (projected)  41,132 (projected)
10     39,053 (projected)  43,629 (projected)
=====  ==================  ===============

Seven banks come nearest 28,000. The RTL maps the bank from ``hash[2:0]``
and works with eight banks only, so seven were not synthesized.

Not checked
-----------

Clock tree, hold repair, routing, DRC and the power grid's drop were not run.
Timing at the SRAM rests on its typical-only Liberty and is an estimate.
