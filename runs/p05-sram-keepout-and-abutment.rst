p05: SRAM keep-out and abutment
===============================

After run p04 the route left 196 violations, most of them M6 shorts and V5
cut spacing within 1 um of the SRAMs' pin edges, where the router found more
wires than tracks. Every wire to an SRAM pin drops there from M6 or M5 to
the M4 pin, beside the cells at the edge of the rows, 1.08 um away. The
keep-out was widened to 2.16 um, which leaves the channels' rows 19 um wide
and, since the backs of the SRAMs stand against each other or against the
core's edge, costs area on the pin side only.

The route then left 46 violations. Most of the rest lay in the 16 nm sliver
between back-to-back SRAMs that the R0 shift of run p04 had opened, where the
two macros' own blockages on M1 to M3 break the spacing rule against each
other. A blockage over the sliver did not help (53 left, on a newer RTL), so
the MY SRAM behind each R0 one now abuts it exactly. Its pins stay off the
M5 tracks, 0.016 um from the nearest, as those of the first MY SRAM are.

=========================  ===========  ============  ===============
Figure                     p04          2.16 um       abutting SRAMs
                                        keep-out
=========================  ===========  ============  ===============
violations left            196          46            6
placement setup, func      not run      -15.7 ps      +2.5 ps
routed setup, extracted    +22.9 ps     not run       +76.2 ps
routed hold, slow, fast    +8.7 ps      not run       +6.1 ps
routed wire                320,134 um   not noted     315,279 um
=========================  ===========  ============  ===============

The RTL changed between these runs (34,875, 34,842 and 34,842 synthesized
cells), so the timing figures compare layouts of different netlists.

The six violations left are at two pins of bank 5's SRAM (y = 29.4 and
41.7 um), whose M4 wires end 24 nm from the macro's own M4 VDD stripe at
the same height, and short to it. The macro's view puts these pins and
stripes that close, and the router found no other way in.

The run of the final placement gives these figures:

=============================  ==========================================
Figure                         Value
=============================  ==========================================
synthesized cells              34,842 and 8 SRAMs, 9,381 registers
scan flops                     9,290 in 4 chains of 2,322 or 2,323
placed cells                   38,890, taps and endcaps excluded
utilization                    56.4% placed, SLVT 3.1% of the cells
setup at placement, func       +2.5 ps
clock tree                     222.7 to 232.9 ps, skew 10.2 ps
routed setup, every mode       +76.2 ps (func, bist), met in shift and
                               capture
routed hold, slow and fast     +6.1 ps
violations after routing       6
equivalence                    synthesized and placed netlists equivalent
=============================  ==========================================

Antennas, the sign-off's DRC and LVS, the power grid's drop and the scan
wiring on the routes were not checked.
