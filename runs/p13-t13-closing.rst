p13 and t13: the closing make signoff, SIGNOFF PASS at both levels
===================================================================

``make signoff`` ran on commit edc63ef in a clean clone with an empty build
folder: synthesis of both levels, the partition to its GDS and sign-off, the
top to its GDS, the top's sign-off and hand-off views, and the project's
checks. The partition's layout equals that of run p12 (same final DEF,
checksum b64c6d2f), and the top's layout equals that of the trial build of
edc63ef in run t12's record (same final DEF, checksum 5ea79e47). A first start
of this run was stopped after twelve minutes, before any sign-off, and the
run was started again from an empty build folder.

Partition (p13)
---------------

::

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 162 windows; --seed draws others
            note: 15197 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 793 pin shapes on M6; VSS over its 793 pin shapes on M6
    PASS  mutants      2 of 2 items passed
    PASS  clocks       20 of 20 items passed
    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the report equals run p12's: setup +16.0 ps, hold +5.6 ps,
clock slew 30.1 ps at TT, skew 22.7 ps, static drop 0.407% VDD and 0.378% VSS,
power 66.84 mW, 42,044 placed cells, cell area 6,574.8 um2, routed wiring
318,917 um, mutants 30 of 30 caught and one more proved equivalent, coverage
99.6% of lines and of branches.

Top (t13)
---------

::

    PASS  power        4 of 4 items passed
            note: each fce_partition counts with the 66.84 mW of its own run
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 2016 points of power.sources; VSS at the 2016 points of power.sources
    PASS  clocks       44 of 44 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 278 of the die's 1387 windows; --seed draws others
            note: 713196 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==============  ==============
Figure                                 t10             t13
=====================================  ==============  ==============
verdict                                FAIL            PASS
static drop, VDD and VSS               0.44%, 0.41%    0.431%, 0.398%
power counted                          547 mW          548.0 mW
setup, every mode                      +35.5 ps        +60.8 ps
hold, every mode                       +5.0 ps         +3.4 ps
clock slew, TT                         49.3 ps         43.9 ps
slews over the limit                   2 pins          0
placed cells                           30,998          30,110
routed wiring                          297,006 um      311,179 um
scan wiring share                      4.17%           3.50%
=====================================  ==============  ==============

The worst drop lies at the east end of the die, at (715.1, 100.2) um for VDD
and (712.2, 88.0) um for VSS. Mutants: 30 of 30 caught and 20 of 20 in
control logic, with one more proved equivalent in each set; without the
extra bench run ``bist_fault``, which does not count at a release, the
design's own bench catches 96.7% and 100%. Coverage 99.3% of lines and 99.2%
of branches (99.1% and 99.0% by the design's own bench alone).

Project checks
--------------

``make checks`` ran on the closing build after both sign-off runs of the
recipe, and every check passed:

=======================================  =======================================
Check                                    Result
=======================================  =======================================
flat timing, 4 modes at SS and FF        boundary setup +36.9 ps (func and bist,
                                         SS), hold +16.5 ps (every mode, FF)
scan shift, 36 chains                    the partition's 4 chains alone, then
                                         all 36 on the top, 2,579 cycles a run
four-state run                           no unknown control output in 400 cycles
BIST through the TAP, final netlist      4,513 cycles, 64 of 64 macros pass
utilization                              54.9% of the core outside the SRAMs
channels                                 9.936 um widest
SLVT share                               partition 6.0%, top 5.7%, all 6.0%
chain balance                            partition spread 1 flop, top chains at
                                         most 1,451
scan wiring                              partition 3.80%, top 3.50%
M6 bands                                 0 shapes at both levels
summed drop at 1.25 x peak               VDD 1.048%, VSS 0.971% against 3%
=======================================  =======================================

The summed drop adds the two levels' sign-off drops, each scaled from the
workload's power to 1.25 times the peak, which is full load (scan shift draws
17.5 mW a partition).

After the run, ``make report-clock top-report-clock`` and the four picture
targets ran on the same build. Each partition's first register comes 2.4 ps
before to 16.8 ps after the top's mean ``clk`` arrival at SS, within the 30 ps
that the port budgets assume.

Release runs
------------

Each level's release run (``signoff run --release``, into a folder of its
own) ran on the closing build. Its record check compared the figures with
those that the closing run had written to ``runs/signoff.csv``::

    fce_partition:  SIGNOFF PASS fce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    tatting_fce:    PASS  record       17 of 17 items passed
                    SIGNOFF PASS tatting_fce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the coverage and mutant bars count the design's own bench
alone: the top's coverage is then 99.1% of lines and 99.0% of branches, and
its mutants 96.7% and 100%. The one survivor is named by the release run::

    note: survivor 19 (all): rtl/lib/fce_sync.v:15: u_test.u_status_sync.sync_meta[65] stuck at 0 in 'if (!rst_n) begin', in the logic of u_test.u_status_sync.sync_out (Yosys's $mux, pin B, bit 65 of 72)

Only the extra bench run ``+test=bist_fault`` sets a macro's fail bit, so the
design's own bench cannot see that bit held at 0. It stays a listed weakness
until the bench reads a failing macro through the TAP. The partition's release run on the build of
run p12, whose partition is the same, also gave SIGNOFF PASS with 29 passed.

Not checked here: DRC windows other than the sampled ones, and simulated
scan capture.
