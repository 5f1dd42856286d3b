t15 to t17: the top with the statistics clear in its sources
=============================================================

Release 1.1's function went into the sources themselves (statistics clear,
``ID`` 0x7FCE0003, IDCODE 0x3FCE0A01), so the top is synthesized and laid
out from its new RTL. The partition's RTL is unchanged. These runs took the
top from that RTL to a routed layout that passes sign-off and every project
check; the closing run that signs it off is recorded in
``runs/p16-t18-closing.rst``.

t15: first layout of the new top
--------------------------------

The top was laid out over the partition build of run p14, whose hand-off
views the new RTL reads unchanged. Sign-off of the routed top::

    FAIL  electrical   1 pin over the slew limit: u_column3.req_wdata[4] D, 356 ps

Every other check that ran passed, with setup +36.9 ps, hold +10.3 ps,
30,255 placed cells and a clock slew of 54.07 ps (TT, at the divider's
``CLK`` pin, limit 60). The pin sits at the end of a 115 um net on M3 and M4
from one INVx6; the flow's own slew repair had met it on the global
route's estimate and missed it on the routed wires.

t15b: a scripted ECO stage on the routed top
--------------------------------------------

``flow/tatting_fce/eco.tcl`` (``make top-eco``, stage ``7_eco``) extracts the
routed top, reads its parasitics back and puts a buffer (``slew_buffer`` in
``flow/tatting_fce/settings.tcl``) halfway along the wire of each load pin
that is over the slew limit, then routes the touched nets. On t15's layout
it found the one pin (413 ps by the flow's extraction) and left none::

    eco: 1 pins over the slew limit on the routed wires
    eco: 0 pins over the slew limit after the ECO

Sign-off of t15b passed placement, electrical, slack, routing, power and
ir; its clocks check was stopped before it finished, since t15's had
passed on the same tree.

p15 and t16: a closing make signoff, with one project check failed
-----------------------------------------------------------------

``make signoff`` ran on commit 66d0863 from a clean clone with an empty
build folder. Both levels signed off::

    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's final DEF repeated that of run p14 (MD5 ce069b75), and the
top's final DEF and GDS repeated trial t15b's. The top: setup +36.9 ps, hold
+10.3 ps, clock slew 54.07 ps, 30,256 placed cells, 547.8 mW, drop 0.481%
(VDD) and 0.459% (VSS), 283,136 um of routed wiring.

Every project check passed but one::

    tatting_fce: 5941 nets carry scan, 12029 um of 283136 um (routed wirelength)
    FIGURE scan_wiring_pct tatting_fce 4.25
    FAIL

against the limit of under 4% a level (3.50% in run t14, 10,878 of
311,179 um). The make run therefore ended with exit status 1, and this run
does not sign the design off.

Cause
-----

The scan wiring of the top falls into three parts, read from the trials'
DEFs by the check's own rules (a functional net that also feeds a scan input
counts its branch from the nearest other pin):

- 64 nets between a partition's scan pins and the top's scan ports, about
  96 um each, which the floorplan fixes (ports on the die edges at the
  channels' mouths, pins on the partitions' spine edges): 5,150 um routed.
- the branches from each top flop's output net to the next scan input, in
  four chains of 1,450 or 1,451 flops: about 6,000 um.
- port buffers, lockup latches and their nets: under 250 um.

The total wiring of the new top fell by a tenth (311,179 um in t14, 283,136
in t16) while the chains stayed as long, so the share rose. The chains were
ordered at the stitch from the global placement's positions, and
legalization then moved the flops: on trial t17 the same order priced at the
legalized rows was 6,245 um against 5,120 um at the stitch.

t17a and t17: the chains ordered again
--------------------------------------

- t17a: the order at the stitch is finished by
  ``flow/common/scan_order.py``, which adds or-opt moves (a stretch of one
  to five flops moved elsewhere, either way round) to two-opt, over each
  flop's 20 nearest neighbours by the branch cost. Routed top: 4.11%
  (11,656 of 283,284 um), flop branches 6,152 um.
- t17: each stretch of a chain between its ports and lockup latches is
  ordered again once the cells are legalized, before the placement's repair
  (``reorder_scan_segments`` in ``flow/tatting_fce/scan_stitch.tcl``),
  which took the order from 6,245 um to 5,701 um at the legalized rows.
  Routed top: **3.96%** (11,188 of 282,212 um): flop branches 5,863 um,
  partition nets 5,149 um, the rest 176 um.

Sign-off of t17, slack and electrical only (``signoff run
signoff/tatting_fce.toml --only slack,electrical``)::

    PASS  electrical   25 of 25 items passed, 125 s
    PASS  slack        84 of 84 items passed, 125 s
    figures: period_ns=0.943 setup_slack_ns=0.056426 hold_slack_ns=0.009538

The ECO stage found two pins over the slew limit on t17's routed wires and
left none. The margin to the scan wiring limit is small (0.04 points, about
100 um). A further pass after the clock tree could take about 300 um more
(the same local search on t17's final rows, where repair buffers split the
chains into shorter stretches); it is not in the flow.

Not checked
-----------

Trials t15b, t17a and t17 ran only the sign-off checks named above; the
closing run rebuilt and signed off the t17 flow in full. t16's scan wiring
was not broken down by part; the figures above for the parts come from t17a
and t17.
