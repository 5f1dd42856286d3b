t04: first clock tree and route of the top
==========================================

The top was placed again and taken through the clock tree and routing for
the first time. The partition's timing views were written from its routed
database with propagated clocks, one corner a session, so that they carry
its tree's insertion (191 to 284 ps at SS). The partition's own flow still
wrote its views from an ideal clock then, which gives the top a partition
tree of 0 ps.

Clock tree
----------

The tree builder gave the partitions c and c + 4 one shared leaf net in the
spine and started the partition pins earlier than the top's registers by
about their own tree. It clocked the axi_clk divider like any register,
though, and the divider's inverter drove 115 um of wire to the test clock
mux at a 343 ps edge::

    clkbuf_leaf_107_clk/Y (BUFx12_ASAP7_75t_L)                 484.22
    u_clock_reset.divider$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)  586.43
    _22872_/Y (INVx1_ASAP7_75t_R)             343.72 slew      740.37
    u_clock_reset.u_test_clock_mux.u_mux/Y (AO22x2)            823.75

The AXI registers were therefore clocked about 400 ps after the clk
registers at SS. The clock tree script now moves the divider, its inverter
and its toggle gate beside the mux, buffers the divider's scan load apart,
sizes the inverter to INVx4, and takes the divider's clock from the tree net
at which the AXI registers' mean arrival comes closest to the clk registers'.

==========================  ===========  ===========
Figure at SS                before       after
==========================  ===========  ===========
AXI registers' arrival      770-893 ps   450-454 ps
clk registers' mean         456 ps       457 ps
==========================  ===========  ===========

Global route
------------

The trial route of the placement at a density of 0.75 overflowed on 22 to 33
gcell edges, all horizontal, where the spine meets the channel between
partitions 0 and 1 (x = 178 to 200 um). Two attempts did not help.
Routability-driven placement gave 33 edges. Regions that held each column's
registers to its own stretch of spine left the placer only the end blocks
for every other cell of the top (71% of the die over capacity), because the
placer keeps cells outside a group out of its region. A target density of
0.65 spread the column logic and left 2 edges, and after the tree the final
global route had no overflow.

Repair and detailed route
-------------------------

Repair on the global routes added 7,340 buffers (``load_slew*``), 6,787 of
them in the spine, which the layout tool puts in against crosstalk between
neighbouring wires, a limit that neither the specification nor sign-off
sets. Hold repair then added 7,646 buffers. The detailed route went from
8,819 violations to between 30 and 120 and stayed there for ten iterations,
clustered at x = 249 um in the spine, and the run was stopped after 16
minutes.

The crosstalk buffering is now switched off at the top. A repeat of the
repair on the same tree added 3 buffers instead of 7,340 and ended at 0 ps
setup slack instead of -36.7 ps (on ``u_partition3/rst_n``). Run t05
follows.
