p08: whole sign-off of the partition from a clean build
=======================================================

The partition was built again from the sources, synthesis to hand-off views,
in an empty build folder with the committed flow (commit 16307c5 for the
layout, e92eb80 for the stream). The netlists, the DEF of every stage and the
SPEF files are byte for byte those of run p07. The GDS differed only in the
dates of its header, so the stream now writes none, and the same layout gives
the same file.

The whole sign-off run on that build (``signoff run signoff/fce_partition.toml
-j 6 --record``, configuration of commit 4ee9cd6) gave SIGNOFF PASS::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   25 of 25 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      17 of 17 items passed
    PASS  slack        72 of 72 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       20 of 20 items passed
    PASS  sdc          38 of 38 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_descriptors_per_cycle=2.407 bench_latency_cycles=9 synth_cells=34842 die_area_um2=13574 core_area_um2=13328 cell_area_um2=6459.6 wire_length_um=3.15e+05 power_mw=66.761 period_ns=0.943 setup_slack_ns=0.082229 hold_slack_ns=0.007452 timed_endpoints=87248 exceptions=5 excepted_endpoints=0
    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ==================================
Figure                                   p08 (sign-off run)
=======================================  ==================================
setup, every mode, SS                    +82.2 ps (func and bist)
hold, every mode, FF                     +7.5 ps
clock skew, clock slew (TT)              19.1 ps, 56.3 ps
static IR drop, workload power           0.574% (4.0 mV)
power, workload, typical corner          66.8 mW
DRC markers beyond stock rules           0 (36 of 153 windows)
mutants, all and control                 93.3%, 100%
coverage, lines and branches             99.6%, 99.6%
=======================================  ==================================

Two mutants survive, as before: u_egress.beat_done stuck at 1 and
u_ingress.bank_busy stuck at 0 (listed in the README).

Clock insertion delay and skew of the final partition (``make
report-clock``, extracted parasitics, ps from the clk port)::

    corner slow
    group                 sinks      min     mean      max     skew
    register clock pins    9389    207.4    214.3    231.9     24.4
    SRAM clock pins          16    218.6    226.5    231.9     13.3
    corner fast
    register clock pins    9389    117.8    127.1    139.1     21.3
    SRAM clock pins          16    130.0    135.8    139.1      9.1
