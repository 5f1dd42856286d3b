t01: top placement with the strips blocked
==========================================

The first placement of the top used views of the partition written from its
power-grid stage, before the partition had been placed (outline 160.704 x
84.240 um, no parasitics in the timing model). The die was 686.016 x
186.840 um, with end blocks 15.12 um wide.

It missed the functional clock by 1.18 ns. The worst paths ran through the
statistics counters of the columns, whose gates lay partly in the south strip
and partly in the spine, about 85 um apart by way of a channel::

    u_column1.stat_count[12][2]    211.03    3.78
    _27580_                        206.55    3.78
    _27591_                        205.25   88.83
    u_column1.stat_count[12][30]   199.26   90.18

    max_length9400/Y (BUFx2_ASAP7_75t_R)   93.05  1304.57
    ...
                                            -1180.32   slack (VIOLATED)

The placer starts cells in the middle of the die and pushes those that lie
over a partition out to the nearest free rows, which for half of them are the
strips. The placement script now blocks the strips until the port buffers go
in, and the target density was raised from 0.60 to 0.75, because the spine
and the end blocks alone must take the column logic.

====================  ==============  ==============
Figure                before          after
====================  ==============  ==============
setup, func           -1180.3 ps      +20.8 ps
total negative slack  -66,892.5 ps    0
hold (ideal clocks)   +22.6 ps        +21.2 ps
scan wiring           26,561 um       11,234 um
placed cells          not counted     28,360
====================  ==============  ==============

A trial with the placer's buffering and sizing switched off
(``-keep_resize_below_overflow 0``) gave 25,970 placed cells and -564.3 ps
after repair_design, so the placer's buffers were kept. The figures of this
run rest on the early partition view and are superseded by run t02.
