p16 and t18: the closing make signoff of the rolled-in sources
==============================================================

``make signoff`` ran on commit db378ab in a clean clone with an empty build
folder (80 minutes 26 seconds). It built both levels from the sources that
hold release 1.1's function, signed off each, wrote the hand-off views and
ran the project's checks. ``make signoff`` ended with exit status 2, because
one project check failed (flat timing, below). The next closing run, p17
and t21 (``runs/p17-t21-closing.rst``), follows it.

The layouts repeat: the partition's final DEF equals that of runs p14 and
p15 (MD5 ce069b75), and the top's final DEF equals trial t17's (66597e48).

Verdicts
--------

::

    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). Lines of
the top's report::

    PASS  slack        84 of 84 items passed
    figures: period_ns=0.943 setup_slack_ns=0.056426 hold_slack_ns=0.009538
    slew/func/TT | 51.997 ps (at most 60), u_clock_reset.divider$_SDFF_PP1_/CLK; 0 of 6033 pins over
    drop/VDD | 0.489 % (at most 1.8), 3.42 mV at clkbuf_8_0__f_clk (8.748, 79.11)
    drop/VSS | 0.39543 % (at most 1.8), 2.77 mV at clkbuf_8_0__f_clk (8.748, 78.84)
    total | 547.7 mW on the run test=workload, mode func, corner TT
    mutants all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    coverage: 99.284 % lines, 99.203 % branches
    drc: the deck ran on 278 of the die's 1387 windows; 712291 markers lie in 16 rules
         that stock blocks break too, and are not judged; 0 others

Against the ECO'd top of release 1.1
------------------------------------

=================================  ===============  ===============
Figure (sign-off)                  1.1 (e07)        current (t18)
=================================  ===============  ===============
placed cells                       32,159           29,392
setup slack, worst                 +30.7 ps         +56.4 ps
hold slack, worst                  +3.6 ps          +9.5 ps
clock slew, TT                     43.9 ps          52.0 ps
clock skew, SS                     189.8 ps         179.6 ps
power, full load                   548.1 mW         547.7 mW
static drop VDD, VSS               0.431%, 0.398%   0.489%, 0.395%
routed wiring                      318,431 um       282,212 um
mutants, all and control           100%, 100%       100%, 100%
coverage, lines and branches       99.3%, 99.2%     99.3%, 99.2%
=================================  ===============  ===============

The top is synthesized from RTL that holds the clear, so the ECO's 2,049
cells placed beside 1.0's are now part of one placement: 2,767 fewer placed
cells than e07 and 36,000 um less wire. The worst setup path is
``rec_ready`` into ``u_export.skid_data[91]`` (func, SS); the worst hold is
``desc4_data[10]`` into ``u_partition4/desc_data[10]`` (FF). The clock slew
limit is met at the divider's clock pin, 8 ps under the limit. The ECO stage
(``7_eco``) found two load pins over the slew limit on the routed wires
(``rebuffer1505/A`` and ``_37119_/A1``), put a buffer on each, and left none,
as in t17.

Project checks
--------------

``make checks`` ran on the layouts of this run. Passed: scan shift through
the partition's 4 chains and the top's 36 (2,579 cycles each), four-state
run (0 unknown cycles of 400 checked), BIST through the TAP on the final
netlists (4,513 cycles), utilization 54.9% outside the SRAMs, widest channel
9.936 um, SLVT 6.0% of the partition, 6.2% of the top, 6.0% overall, chain
spread 1 and longest top chain 1,451, scan wiring 3.80% (partition) and
3.96% (top), partition shift power 17.469 mW, summed drop at 1.25 times
peak 1.120% (VDD) and 0.967% (VSS), no shape in the reserved M6 bands.

Failed: **flat timing**, setup in func and bist mode at SS::

    setup, top ports into partitions, 5 worst endpoints
        slack    launch   capture difference  start -> end
         -4.6       0.0     410.7     410.7  desc1_valid[1] (top) -> u_partition1/u_ingress.in_flight[3]$_SDFFE_PP0P_/D (u_partition1)
         -4.5       0.0     410.8     410.8  desc5_valid[1] (top) -> u_partition5/u_ingress.in_flight[3]$_SDFFE_PP0P_/D (u_partition5)
          0.2       0.0     417.5     417.5  desc3_valid[2] (top) -> u_partition3/u_ingress.in_flight[3]$_SDFFE_PP0P_/D (u_partition3)

Every other flat figure passed: func and bist at FF +229.7 ps setup and
+26.2 ps hold, shift and capture hold +25.2 ps at FF, boundary hold at SS
+65.1 ps or more. In run t16 (the earlier closing attempt) the worst flat setup at
SS was +28.2 ps. The top's own sign-off times the same paths by the
partition's timing model and passes them. The paths run from a descriptor
valid port, through its port buffer and the top's wire, into the
partition's ingress logic, whose part inside the partition is that of run
p14; they differ between t16 and t18 only in the top's placement and
repair around the port buffers, which the new scan order changed.

Trial t19
---------

A trial on the same sources ordered the chain stretches again after the
placement's repair and legalization instead of before them (scan wiring
3.73%, 10,602 of 284,345 um; no repair buffer was left on a rewired scan
net). Flat timing was worse there: func and bist setup at SS -13.8 ps, on
``desc0_valid[2]`` and ``desc4_valid[2]`` into ``u_ingress.in_flight[3]``.
It is not kept. The sensitivity of these port paths to the top's placement
is the open item: the layout does not see the partition-internal part of
them, since the top's repair times them by the partition's model.

Not checked
-----------

The sign-off DRC ran on one draw of windows at each level. No release run
was made, since the design is not released.
