p07: ECO on the SRAM clock leaves
=================================

The first whole sign-off run on the final layout of run p06 passed slack,
electrical, placement, routing, DRC, LVS, the grid and IR drop, and failed
the clock slew limit in every mode::

    FAIL  clocks       16 of 20 items passed
            fail slew/func/TT: 83.993 ps (at most 60), g_bank[0].u_bank.merge_delta[12]$_DFF_P_/CLK; 161 of 9381 pins over

The clock tree stage takes the SRAM clock pins off the clock net while the
tree is built and then joins each to the leaf net of the nearest register.
Each of ``rclk`` and ``wclk`` carries 25 fF, about as much as 40 register
clock pins, so a ``BUFx8`` leaf that took both pins of one SRAM drove about
twice its usual load. Six leaves carry both pins of an SRAM, and the 161
pins over the limit are their registers. Banks 5 and 7 have their two pins
on different leaves and stayed at 51 to 56 ps.

The ECO stage (``make eco``) reads the routed database, resizes the driver of
every leaf that carries an SRAM clock pin to ``BUFx16f``, legalizes only those
ten cells, rewires the nets on their pins and routes them again. The rest of
the placement is locked. Timing of the final database with the typical-corner
SPEF, with the drivers swapped in a trial session before the ECO, gave these
slews at the leaves' pins:

==============  ============  ============  ============  ============
Leaf driver     BUFx8         BUFx12        BUFx12f       BUFx16f
==============  ============  ============  ============  ============
worst slew      84.2 ps       64.4 ps       63.3 ps       54.9 ps
==============  ============  ============  ============  ============

The same trial left setup at the slow corner (+76.6 ps) and hold at the fast
corner (+7.2 ps) unchanged.

==============================  ==============  ==============
Figure                          p06             p07
==============================  ==============  ==============
clock slew, typical corner      84.0 ps         56.3 ps
register pins over 60 ps        161             0
cells moved by legalization     none            10, at most 1.9 um
router violations               0               0
routed wire                     314,987 um      315,000 um
==============================  ==============  ==============

The second whole sign-off run, on the ECO's final database, passed clocks in
every mode (20 of 20 items). Setup at the slow corner is +82.2 ps and hold at
the fast corner +7.5 ps, as before the ECO, and the latest register clock
arrival at the typical corner fell from 182.5 to 167.9 ps. Routing, DRC,
LVS, the grid and IR drop passed again on the changed layout.
