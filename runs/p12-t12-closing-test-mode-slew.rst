p12 and t12: a closing make signoff, stopped on the top's test_mode slews
=========================================================================

``make signoff`` ran on commit e616da9 in a clean clone with an empty build
folder. Its layout inputs are those of commit c6d80d8: the commits between
them change documents and run records only. Synthesis and layout of both
levels took a few minutes each; the sign-off runs took the rest.

Partition (p12)
---------------

The partition's sign-off, with ``--record``, passed::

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

======================================  ==============
Figure (partition, p12)                 value
======================================  ==============
setup, every mode and corner            +16.0 ps
hold, every mode and corner             +5.6 ps
clock slew, TT                          30.1 ps
clock skew                              22.7 ps
static drop VDD, VSS                    0.407%, 0.378%
power at full load                      66.84 mW
placed cells                            42,044
cell area                               6,574.8 um2
routed wiring                           318,917 um
DRC beyond the stock rules              0
mutants, all and control                100%, 100%
coverage, lines and branches            99.6%, 99.6%
======================================  ==============

The worst drop lies at a register leaf driver, ``clkbuf_leaf_61_clk`` at
(31.5, 58.6) um. Mutants: 30 of 30 caught, one more proved equivalent by the
sign-off command (an inverted bit of an adder in ``fce_record_queue``).

Top (t12)
---------

The top's routed DEF read 3.50% of scan wiring (``scripts/targets.py
scan-wiring``: 10,874 um of 310,898 um). Its sign-off failed the electrical
check on one net::

    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 3 pins over; worst u_partition4/test_mode 0.346 ns (at most 0.3196), u_partition0/test_mode 0.346 ns (at most 0.3196)

The same three pins failed in all four modes. The net runs from a slew
buffer that the repair inserted (``load_slew7206``, BUFx3) to the test_mode
pins of partitions 0 and 4 and to a second buffer; its extracted wire is
34.0 fF and 5.2 kohm. Both timing sessions of the flow hold test_mode by the
functional constraints' case analysis. The first slew repair on the global
routes frees it, but the constraints are read again for timing repair, and
the last slew repair and the detailed router then saw no slew on the net at
all. The flow now frees test_mode for that last repair too (commit edc63ef).

On a copy of this run's build, the top was laid out again with that change
from its floorplan on. The net keeps its cells and places, but the router
took it again as a net at its limit of slew and gave it a shorter path. For
the net to the test_mode pins of ``u_partition0`` and ``u_partition4``:

======================================  ==============  ==============
Figure                                  t12             edc63ef
======================================  ==============  ==============
wire capacitance (extracted, SS)        34.0 fF         28.2 fF
slew at SS (flow's timing, SS alone)    346 ps          205 ps
limit (the partition's pin)             320 ps          320 ps
======================================  ==============  ==============

The run was stopped during the top's DRC, since the top needed a new layout.
Of the top's checks that had ended, all but electrical passed, among them
slack (84 of 84; its reports give setup +64.8 ps and hold +3.8 ps over every
mode and corner), power, static drop (2 of 2), equivalence, bench and
gate-level simulation. A separate run of
the ``levels`` check on this build passed: the top reads the partition's
PASS.

The partition's release run (``signoff run --release``) on this build is
recorded with the closing run that follows, whose partition is the same.
