t06: first routed top with a GDS
================================

The end blocks' rows were stopped 0.216 um short of the partitions, each
shared partition tap got one buffer sized for a lead of 12 ps, and the hold
margin behind the tree was 5 ps. The detailed route closed with no
violations in 9 minutes, and the final database, SPEF and a GDS with the
partition's own layout merged were written. The GDS merge now reads a cell
that an earlier file has drawn only once, since the partition's GDS holds
the kit's cells again.

The sign-off command's layout and timing groups gave::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   13 of 25 items passed
          fail slew/func/SS: 12 pins over; worst rebuffer7/A 0.6149 ns (at most 0.32),
          u_partition6/test_mode 0.5366 ns (at most 0.3167)
    FAIL  slack        83 of 84 items passed
          fail setup/shift/SS: -0.53733 ns (at least 0), scan_en to u_partition6/scan_en
    PASS  routing      6 of 6 items passed

Both misses come from nets that the functional constraints hold by case
analysis. The repair left the test_mode net to the eight partitions
unbuffered, and it left scan_en, whose setup the flow had cut for the
functional period, as a chain of INVx1 stages and hold buffers 2.5 ns long,
against a partition that needs scan_en 1.26 ns before its clock. The divider
register's scan input, 115 um long after the divider moved to the mux, was
also over the slew limit.

The flow now frees test_mode for a slew repair behind the tree and on the
global routes, and frees scan_en for the timing repair with its functional
input delay over three clk periods to the clk registers. The first attempt
put the multicycle on the AXI registers too, whose period is twice as long,
which moved their hold check back by two axi_clk periods (-1.9 ns) and
filled the scan_en trunk with hold buffers. It was stopped at the clock tree
stage, and the AXI registers are now left out of the multicycle.

=================================  ===========  ===========
Figure                             t05          t06
=================================  ===========  ===========
partition leads at SS              14-28 ps     8-16 ps
hold buffers at the global route   6,063        6,081
violations after detailed routing  2,873        0
setup, func, SS (sign-off)         not run      +58.3 ps
setup, shift, SS (sign-off)        not run      -537.3 ps
hold, FF (sign-off)                not run      +9.5 ps
=================================  ===========  ===========
