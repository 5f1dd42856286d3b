t09: the top on the new outline and power grid
==============================================

The top was laid out on run p09's partition: a die of 720.576 x 186.84 um,
M7 on the partitions' landing lattice (5.508 um a rail) over the whole die,
M8 and M9 of 2.0 um every 6.25 um a rail, and 14 x 4 bumps, each landing on
eight M9 straps of its own rail with the other rail cut back by 1.1 um. The
grid script writes 72 feed points a landing, which the sign-off configuration
includes.

Before placement the grid was analysed with the partitions alone at 66.76 mW
each (``make top-ir-plan``):

==============================================================  ========
Grid                                                            drop
==============================================================  ========
run t08: M7 every 10.8 um, M8 and M9 1.6 um every 25 um         13.8%
this run                                                        0.22% VDD, 0.21% VSS
==============================================================  ========

The detailed route ended with no violation after 17 minutes. The whole
sign-off run was started while run p09 was rewriting its own folder, and was
stopped during DRC to start the closing run. What it gave::

    PASS  electrical   25 of 25 items passed
    FAIL  slack        82 of 84 items passed
            fail min_period/func/SS: -0.31329 ns (at least 0), u_partition0/clk; 8 of 8 endpoints miss
            fail min_period/bist/SS: -0.31329 ns (at least 0), u_partition0/clk; 8 of 8 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 2016 points of power.sources

The drop analysis counted 13.2 mW in all, the top's own cells, because the
partition's sign-off folder held no result when it ran. Its 0.36% on VDD and
0.31% on VSS is therefore the top's own share only. ``make signoff`` now
starts the top's sign-off after the partition's. The minimum period came from
the partition's timing view (run p09, which names the fix).

DRC had covered 91 of 278 windows when the run was stopped. Their markers fell
in the same rules as run t08's, V7.M8.AUX.2 (120,457) and V6.M7.AUX.2 (5,214)
among them, which run t08 passed as rules that stock blocks break too. No
marker on M8, M9 or V8 was found in those windows.

Not run on this layout: DRC on the other windows, mutants, clocks, the
constraint checks and the project's checks other than channels (9.936 um
widest), scan wiring (top 3.90%) and M6 bands (0 shapes).
