p10 and t10: the closing make signoff
=====================================

``make signoff`` ran on commit 2710fbb in a clean clone with an empty build
folder: synthesis of both levels, the partition to its GDS and sign-off, the
top to its GDS, the top's sign-off and hand-off views, and the project's
checks. It took about two and a half hours. Two faults of the recipe showed
up on the way and are fixed in later commits. In the first version the checks
named the placed DEF files, for which the flow has no rule, so they now run
in a make of their own once the layouts exist. In the second the top's
sign-off started before the partition's typical view existed, and every check
that reads it stopped with "there is no file
build/fce_partition/handoff/fce_partition_typical.lib". The top's sign-off
was therefore run again on the same build (``make handoff-partition
signoff-top``), and its figures below come from that run.

Partition (p10)
---------------

::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 162 windows; --seed draws others
            note: 15207 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 793 pin shapes on M6; VSS over its 793 pin shapes on M6
    PASS  mutants      2 of 2 items passed
    FAIL  clocks       16 of 20 items passed
            fail slew/func/TT: 80.181 ps (at most 60), g_bank[5].u_ram.bypass_data[59]$_DFFE_PP_/CLK; 63 of 9381 pins over
    SIGNOFF FAIL fce_partition (not signed off): 27 passed; failed: clocks

The slow leaf is ``clknet_leaf_105_clk``: a BUFx16f that the routed ECO had
sized for both clock pins of bank 5's SRAM, here with 46 register clock pins
as well, 94 fF in all. The ECO now moves each SRAM's clock pins to a second
driver of the same size on the same parent net, so the tree keeps its depth.
On a copy of this run's database with that ECO, the sign-off command's clock,
slack and electrical checks passed (``--only clocks,slack,electrical``):

=====================================  ==============  ==============
Figure                                 p10             p10 with ECO
=====================================  ==============  ==============
clock slew, TT                         80.2 ps         30.1 ps
clock skew                             31.7 ps         21.6 ps
setup, every mode                      +15.6 ps        +16.2 ps
hold, every mode                       +2.4 ps         +5.8 ps
=====================================  ==============  ==============

Other figures of p10: static drop 0.585% (4.1 mV) fed at the 793 landing
sites a rail, power 66.75 mW, utilization 54.9% of the core outside the SRAMs,
scan wiring 3.80%, mutants 100% (all and control), coverage 99.6% of lines
and branches.

Top (t10)
---------

The top's sign-off, run again after the partition's views were complete::

    PASS  power        4 of 4 items passed
            note: each fce_partition counts with the 66.75 mW of its own run
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 2016 points of power.sources; VSS at the 2016 points of power.sources
    FAIL  electrical   13 of 25 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer1373/A 0.3542 ns (at most 0.32), rebuffer1360/A 0.3471 ns (at most 0.32)
    PASS  clocks       44 of 44 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 278 of the die's 1387 windows; --seed draws others
            note: 714088 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed
            fail fce_partition: build/signoff/fce_partition/report.json says FAIL
    SIGNOFF FAIL tatting_fce (not signed off): 27 passed; failed: electrical, levels

=====================================  ==============  ==============
Figure                                 t08             t10
=====================================  ==============  ==============
static drop, VDD and VSS               13.9%, 14.3%    0.44%, 0.41%
power counted                          547 mW          547 mW
setup, every mode                      +45.4 ps        +35.5 ps
hold, every mode                       +7.5 ps         +5.0 ps
clock slew                             not recorded    49.3 ps
die                                    677.376 um      720.576 um
=====================================  ==============  ==============

The two slews are the inputs of ``rebuffer1373`` and ``rebuffer1360`` in the
spine near x = 368 um, each driven by a slew buffer (``load_slew5791``,
``load_slew5787``) 108 um to the east. Timing repair on the global routes
placed the inverters after the slew repair had run, and the routed wires
came out longer than estimated. A last slew repair with 20% margin now
follows the timing repair. A trial build from that commit, with the
partition's ECO, passed the electrical (25 of 25) and slack (84 of 84) checks
of the sign-off command, setup +49.1 ps and hold +6.4 ps.

Other figures of t10: mutants 100% (all and control), coverage 99.3% of
lines and 99.2% of branches, 30,998 placed cells, and a clock skew figure of
188 ps, which the clocks check passed. Each partition's first register comes
3.1 ps before to 9.0 ps after the top's mean clock arrival at SS (``make
top-report-clock``).

Project checks
--------------

``make checks`` ran on the closing build after both sign-off runs of the
recipe:

=======================================  =======================================
Check                                    Result
=======================================  =======================================
flat timing, 4 modes at SS and FF        pass: boundary setup +32.7 ps (func, SS),
                                         hold +1.9 ps (shift and capture, FF)
scan shift, 36 chains                    pass
four-state run                           pass: no unknown control output in 400
                                         cycles
BIST through the TAP, final netlist      pass: 4,513 cycles, 64 of 64 macros
utilization                              pass: 54.9%
channels                                 pass: 9.936 um widest
SLVT share                               pass: 6.0%, 7.6%, 6.2%
chain balance                            pass
scan wiring                              partition 3.80% pass, top 4.17% fail
M6 bands                                 pass: 0 shapes at both levels
summed drop at 1.25 x peak               pass: VDD 1.16%, VSS 1.24%
=======================================  =======================================

The top's scan wiring: its total wiring fell to 297,006 um on the wider
outline, so the same chains took a larger share. Two-opt on the top's binned
order shortened the flop-to-flop length from 7,502 to 6,208 um on a trial
build, which read 4.07%; a window of 300 flops over 8 passes gave 6,206 um,
so the order is near what two-opt can reach. About half of the top's scan
wiring runs between the top's scan ports and the partitions' test pins,
whose places the specification sets.
