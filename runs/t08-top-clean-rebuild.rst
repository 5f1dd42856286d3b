t08: the top rebuilt from the sources on the signed-off partition
=================================================================

Run t07's top had been laid out on an earlier copy of the partition's
hand-off views, from before the partition's ECO (run p07). The whole flow of
both levels was therefore run again in an empty build folder from the
committed sources: the partition (identical to p07, signed off as run p08),
its hand-off views, the top's synthesis on those views, and the top's
floorplan, grid, placement, clock tree, routing, final database, GDS and
hand-off views. One setting changed on the way: the top's chains are
stitched through bins of 1.5 um in x in place of 5 um.

=====================================  ===============  ===============
Figure                                 t07              t08
=====================================  ===============  ===============
wiring between consecutive top flops   11,392 um        7,194 um
  (placement log of the stitch)
scan wiring share of the routed top    4.73%            3.98%
  (``make target-scan-wiring``)
hold buffers at the global route       5,832            2,452
router violations                      0                0
top cells after routing (no taps)      not counted      29,694
=====================================  ===============  ===============

Clock arrival at the routed top (``make top-report-clock``, extracted
parasitics, ps)::

    corner slow
    group                         sinks      min     mean      max   spread
    clk top registers              5715    407.2    414.5    421.2     13.9
    axi_clk top registers            91    422.9    423.8    424.8      1.9
    tck top registers               223    369.1    372.3    375.7      6.6
    clk partition pins                8    221.7    231.0    246.7     25.0
    clk partition registers                416.8             475.5     58.8
    corner fast
    clk top registers              5715    244.5    249.7    255.9     11.4
    clk partition pins                8    133.1    141.5    152.1     19.0
    clk partition registers                246.7             291.2     44.5

The first register of every partition now comes 2 to 23 ps after the top's
mean arrival at the slow corner (partitions 0 and 4, at the west end, are
the late ones), where t07 had them up to 10 ps ahead.

Flat timing across the hierarchy (``make flat-timing``: both final netlists,
the partitions' SPEF under their instance paths, every mode at SS and FF)
passes in all eight runs. Worst paths that cross a partition's boundary:

=========================  ============  ============
Mode                       setup, SS     hold, FF
=========================  ============  ============
func and bist              +37.0 ps      +23.8 ps
shift and capture          +889.4 ps     +24.4 ps
=========================  ============  ============

The scan shift through all 36 chains, the four-state run (no unknown control
output in 400 cycles) and the BIST through the TAP (4,513 cycles, 64 of 64
macros pass) ran again on the final netlists of this build and pass.

Static IR drop
--------------

The sign-off command's IR check fails at the top: 13.9% on VDD and 14.3% on
VSS against 1.8%, with each partition counted at the 66.8 mW of its own
run (547 mW in all). The worst nodes are the partitions' supply pins. The
run's current map shows each partition's current converging along its
0.288 um M6 pin straps to their middles, and the M6 between the nearest M7
strap and that point carries up to 5.7 mA; the top's own cells between the
partitions see about 20 mV (2.9%).

To size the remedy, the same analysis was run on the floorplan's grid with
the partitions' power alone (the top's own 13 mW left out), once on this
build's grid and once on a trial grid with M8 and M9 straps of 2.0 um (the
layers' maximum width) every 6.25 um in place of 1.6 um every 25 um. It
gave 13.8% for the present grid, close to the sign-off figure, and these
for trial grids (VDD; none was carried into the flow):

==============================================================  ========
Trial grid                                                      drop
==============================================================  ========
present grid: M8 and M9 1.6 um every 25 um, M7 every 10.8 um    13.8%
M8 and M9 2.0 um every 6.25 um                                  6.5%
as above, M7 every 5.4 um                                       5.3%
M8 and M9 2.0 um every 5 um (0.5 um between the rails),         4.7%
M7 every 5.4 um
==============================================================  ========

The last grid is a bound, not a grid that can be built: the technology LEF
wants 1.0 um between M8 (and M9) wires 1 um wide or more, so 2.0 um straps
can be no closer than every 6.25 um here. In the last grid, the 2.7 um of
M6 between the nearest M7 via and the
middle of a partition pin strap carries about 4 mA and accounts for 14 mV
(2%) of the 33 mV, and the rest lies in the vias, the M7 and the mesh. So
even a mesh denser than M8 and M9 allow stays well above 1.8% unless the
partitions take their supply in a different way (pins on M7 straps that the
top's M8 crosses, say, or top straps landing at the middle of every pin);
that is a change to both levels and was not made.

Whole sign-off run
------------------

The whole sign-off run on this build (``signoff run signoff/tatting_fce.toml
-j 14 --record``, with the partition's passing run p08 found for the levels
check) gave SIGNOFF FAIL on the IR check alone. Every other check passed,
DRC on 259 of the die's 1,292 windows with no marker beyond the stock rules
(159,281 markers in 16 stock rules) and the clock check in every mode::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  corners      17 of 17 items passed
    PASS  crossings    12 of 12 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 13.877 % (at most 1.8), 97.1 mV at u_partition0 (90.504, 138.096)
            fail drop/VSS: 14.324 % (at most 1.8), 100 mV at u_partition7 (586.872, 44.424)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       44 of 44 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          39 of 39 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_descriptors_per_cycle=2.407 bench_latency_cycles=9 synth_cells=21334 die_area_um2=1.2656e+05 core_area_um2=1.2567e+05 cell_area_um2
    SIGNOFF FAIL tatting_fce (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The IR miss is listed in the open items. Coverage on this run was 99.3% of
lines and 99.2% of branches, and 29 of 30 mutants were caught (the survivor:
a bank's busy bit stuck at 0 in the partition's ingress, the same fault as
the partition's own survivor).

With the IR miss listed in the open items (``signoff/pending``), a second
whole run on the same build (``-j 10 --record``) gave the same figures and::

    OPEN  ir           0 of 2 items passed
    SIGNOFF OPEN tatting_fce (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
