p02: spine input budgets
========================

The partition's constraints gave every spine input, ``rec_ready`` among
them, half the period of input delay in run p01, and all its failing
endpoints started at ``rec_ready``. The constraints now give the spine inputs
200 ps, because they come straight from the column registers of the top. The
RTL was also newer than in run p01 (34,875 synthesized cells against 34,581).
The flow was not changed.

=======================  ==========  ==========
Figure                   p01         p02
=======================  ==========  ==========
setup, func and bist     -11.1 ps    +8.6 ps
total negative slack     -145.5 ps   0
placed cells             38,635      38,938
die                      160.704 x   161.136 x
                         84.240 um   84.240 um
trial global route       414,740 um  413,265 um
setup after it           -40.2 ps    -95.2 ps
die over capacity        11.3%       9.9%
=======================  ==========  ==========

The worst path at placement now runs inside the record queue, from its count
to an entry (+8.6 ps), and the next from a bank's ``write_cut`` into the
queue's count (+30.8 ps).

With the trial global route's parasitics the worst paths are in the banks'
stage 6 compare, from the merge selects (``merge_older``, ``merge_scrub``)
through a buffer tree of 13 to 18 loads on up to 40 fF, the 36-bit compare
and the AND tree into ``merge_young_hit``::

     13   40.25   67.21  200.75 ^ rebuffer1372/Y (BUFx3_ASAP7_75t_L)
     10   11.57  133.78  334.53 ^ rebuffer1371/Y (BUFx2_ASAP7_75t_L)
     18   21.92   89.15  423.68 ^ rebuffer1373/Y (BUFx3_ASAP7_75t_R)
    ...
      1   14.12   87.10  925.87 ^ _60197_/Y (AND3x1_ASAP7_75t_SL)
                        -95.22   slack (VIOLATED)

The bank's registers are spread over about 80 um of the die's width, most
of them away from their SRAM. Bank 4's SRAM stands at x = 80.5 to 88.9 um,
while the median of its ``merge_signature`` registers lies at x = 37 um and
that of its 64-bit entry registers at x = 56 um. The signature and total
registers follow the issue unit and the record queue, which they connect to,
and the compare inputs follow them. Run p03 tried to hold them at the SRAM.

The global route was a trial for congestion and was not saved. Clock tree,
hold repair and routing were not run.
