p17 and t21: the closing make signoff of the rolled-in sources
==============================================================

``make signoff`` ran on commit b7d5ade in a clean clone with an empty build
folder (83 minutes 45 seconds). It built both levels from the sources that hold release
1.1's function, signed off each, wrote the hand-off views and ran the
project's checks. ``make signoff`` ended with exit status 0: both sign-offs passed and every project check passed.

Commit b7d5ade differs from the previous closing run's (p16 and t18, on
db378ab) by one layout setting: the top's layout stages take the input
delay of the descriptor valid ports 60 ps later than the constraints give
(``flow/tatting_fce/settings.tcl``), since flat timing in run t18 had missed
setup by 4.6 ps on those ports' paths into the partitions' ingress, where
the layout's timing by the partition's model passed them by 60 ps or more.
Trial t20, the same flow on the same sources, read flat setup +28.8 ps at SS
and top scan wiring 3.36%.

The layouts repeat: the partition's final DEF equals that of runs p14, p15
and p16 (MD5 ce069b75), and the top's final DEF equals trial t20's
(a84f0a7f).

Verdicts
--------

::

    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's report::

    setup/func/SS | 0.007299 ns (at least 0), rec_ready to u_export.head_data[74]$_DFFE_PP_/D
    hold/func/FF | 0.006922 ns (at least 0), desc3_valid[3] to u_partition3/desc_valid[3]
    slew/func/TT | 40.491 ps (at most 60), u_clock_reset.divider$_SDFF_PP1_/CLK; 0 of 6033 pins over
    drop/VDD | 0.473 % (at most 1.8), 3.31 mV at clkbuf_leaf_9_clk (8.154, 72.63)
    drop/VSS | 0.41243 % (at most 1.8), 2.89 mV at u_column0.request_wdata[31]$_DFF_P_ (8.937, 72.36)
    power: 547.7 mW on the run test=workload, mode func, corner TT
    mutants: all 100 %, 30 of 30 caught (1 others proved equivalent); 96.7% by the design's own bench alone
    coverage: 99.284 % lines, 99.203 % branches
    drc: the deck ran on 278 of the die's 1387 windows; 711954 markers lie in 16 rules
         that stock blocks break too, and are not judged; 0 others

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). The
setup margin of the top's sign-off is small (+7.3 ps, on ``rec_ready`` into
the export, against +56.4 ps in t18): the margin on the descriptor ports
moved the layout's effort there.

Against the ECO'd top of release 1.1
------------------------------------

=================================  ===============  ===============
Figure (sign-off)                  1.1 (e07)        current (t21)
=================================  ===============  ===============
placed cells                       32,159           29,326
setup slack, worst                 +30.7 ps         +7.3 ps
hold slack, worst                  +3.6 ps          +6.9 ps
clock slew, TT                     43.9 ps          40.5 ps
clock skew, SS                     189.8 ps         205.2 ps
power, full load                   548.1 mW         547.7 mW
static drop VDD, VSS               0.431%, 0.398%   0.473%, 0.412%
routed wiring                      318,431 um       285,847 um
mutants, all and control           100%, 100%       100%, 100%
coverage, lines and branches       99.3%, 99.2%     99.3%, 99.2%
=================================  ===============  ===============

The top is synthesized from RTL that holds the clear, so the cells that the
ECO of 1.1 placed beside 1.0's are now part of one placement.

Project checks
--------------

``make checks`` ran on the layouts of this run:

- flat timing across the hierarchy, every mode at SS and FF: boundary setup
  +28.8 ps (func and bist, SS), boundary hold +17.6 ps (shift and capture,
  FF); the descriptor valid paths that missed in t18 now pass;
- scan shift through the partition's 4 chains and the top's 36 (2,579
  cycles each), and the four-state run (0 unknown cycles);
- BIST through the TAP on the final netlists, 4,513 cycles, every macro
  passing;
- targets: utilization 54.9% outside the SRAMs, widest channel 9.936 um,
  SLVT 6.0% of the partition, 8.9% of the top and 6.3% overall, chain
  spread 1 and longest top chain 1,451, scan wiring 3.80% (partition) and
  3.36% (top), no shape in the reserved M6 bands;
- partition shift power 17.469 mW, and the summed drop at 1.25 times peak
  1.100% (VDD) and 0.988% (VSS).

The clock skew of the top is 205.2 ps at SS, between the divider flop and a
lockup latch; without the divider the ``clk`` sinks span 19.9 ps. The
routed ECO stage found no pin over the slew limit.

Not checked
-----------

The sign-off DRC ran on one draw of windows at each level. No release run
was made, since the design is not released.
