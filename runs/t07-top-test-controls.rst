t07: test controls repaired behind the tree
===========================================

The clock tree and routing of run t06 were repeated on the same placement,
with scan_en and test_mode freed for repair as run t06 describes, and with
the partition taps sized for a lead of 18 ps (BUFx2 RVT added to the
choice, since the middle columns could reach only 8 ps with the LVT sizes).
The detailed route closed with no violations in 13 minutes.

The sign-off command's layout and timing groups, on the routed partition's
hand-off views::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  routing      6 of 6 items passed

=================================  ===========  ===========
Figure                             t06          t07
=================================  ===========  ===========
setup, func and bist, SS           +58.3 ps     +45.7 ps
setup, shift, SS                   -537.3 ps    +757.1 ps
scan_en to the partitions, shift   -537.3 ps    +931.7 ps
hold, every mode, FF               +9.5 ps      +10.3 ps
slew over the limit, SS            12 pins      0
hold buffers at the global route   6,081        5,832
violations after detailed routing  0            0
=================================  ===========  ===========

The routed clock figures, from the extracted final database (clock_final
report of the flow), are these. Partition registers are the pin's arrival
plus the minimum and maximum clock tree path of the partition's view.

=============================  ===============  ===============
Figure                         SS               FF
=============================  ===============  ===============
clk, top registers (5,715)     424.8-443.8 ps   253.8-268.9 ps
axi_clk registers (91)         435.4-438.3 ps   252.1-255.2 ps
tck registers (223)            345.6-358.0 ps   216.3-231.3 ps
partition clock pins (8)       228.5-240.4 ps   136.0-148.0 ps
partition registers            423.6-492.8 ps   250.4-297.2 ps
first partition register       -10.0 to -0.5    -11.0 to -1.0
against the top's mean         ps               ps
=============================  ===============  ===============

The hold repair still adds 5,832 buffers for 628 endpoints. A hold report
of the tree stage on a trial global route, before repair (count of
endpoints, worst slack in ps), puts most of them on the record inputs of
column 1::

    HOLD   372    -23.0 u_partitionN/rec_data[*] -> u_column1.*
    HOLD   112     -2.8 u_partitionN/keep_len[*] -> keepN_len[*]
    HOLD    70     -1.9 u_partitionN/rec_data[*] -> u_column2.*
    HOLD    16    -10.0 u_partitionN/bist_fail[*] -> u_column1.*

Partitions 1 and 5 lead the top's registers by as much as partitions 2 and
6, so the difference between the two columns lies on the top's side of these
paths (the column registers' clock arrival or their wires). It was not
traced further.

No top signal wire on M6 lies in or against a reserved band (26 bands,
9,929 M6 segments read from the final DEF), and the power grid script found
no supply shape in one.

The sign-off command's decks group ran on the final GDS, with the
partition's GDS merged. LVS passed (7 of 7 items; the partition is traced to
its pins, not inside). DRC had finished 100 of its 259 windows after 45
minutes and was stopped, so its verdict, which separates the rules that
stock blocks also break, is not known. The finished windows held 87,718
markers, most of them via enclosure rules (V7.M8.AUX.2 21,077, V5.M6.AUX.2
17,040, V4.M5.AUX.2 15,105), and 5,086 spacing markers on M4 and M5
(M4.S.5, M5.S.5), of which those in the first 56 windows lay nearly all in
the spine. The sign-off clock check had not finished after 50 minutes.
