p14, t14 and e07: the closing make signoff of release 1.1
==========================================================

``make signoff`` ran on commit 48e80b3 in a clean clone with an empty build
folder. It rebuilt release 1.0 at both levels, then the ECO of release 1.1
on the routed 1.0 top, and ran the sign-off of the partition, of the 1.0 top
and of the ECO'd top, the hand-off views of both releases and the project's
checks on both tops. A first start of it was made from a clone of an older
commit by mistake and stopped ten seconds in, during the partition's
synthesis, and the run was started again from an empty build folder.

The layouts repeat exactly: the partition's figures equal those of run p13,
the 1.0 top's final DEF equals that of the build of run t13, and the ECO'd
top's final DEF and GDS equal those of trial e06 (same MD5 sums,
5503ebb1 for the DEF and d7a9ee7d for the GDS).

Verdicts
--------

::

    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tatting_fce_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's run added its figures to ``runs/signoff.csv`` (``record``: 15
figures written, not compared), and the figures of the other two levels
were unchanged. Lines of the ECO'd top's report::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        2049 (at most 2100), 0 (at most 0), 5899 (at most 6500)
    PASS  ir           0.43114 % (at most 1.8), 3.02 mV at _31834_ (715.149, 100.17)
                       0.39843 % (at most 1.8), 2.79 mV at clkbuf_leaf_219_clk (712.206, 88.02)
    PASS  drc          the deck ran on 278 of the die's 1387 windows
                       715182 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                       all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  coverage     99.284 % lines, 99.203 % branches
    PASS  levels       build/signoff/fce_partition/report.json says PASS

The ECO before and after
------------------------

The 1.0 column is run t14, the top of release 1.0 rebuilt by the same run,
and the 1.1 column is run e07, the ECO'd top.

=================================  ===============  ===============
Figure (sign-off)                  1.0 (t14)        1.1 (e07)
=================================  ===============  ===============
cells added                        -                2,049
cells moved, removed, resized      -                0, 0, 0
nets rerouted                      -                5,899
placed cells                       30,110           32,159
setup slack, worst                 +60.8 ps         +30.7 ps
hold slack, worst                  +3.4 ps          +3.6 ps
clock slew, TT                     43.9 ps          43.9 ps
static drop VDD, VSS               0.431%, 0.398%   0.431%, 0.398%
power, full load                   548.0 mW         548.1 mW
routed wiring                      311,179 um       318,431 um
DRC beyond the stock rules         0                0
stock-rule markers (not judged)    713,196          715,182
mutants, all and control           100%, 100%       100%, 100%
coverage, lines and branches       99.3%, 99.2%     99.3%, 99.2%
=================================  ===============  ===============

The worst setup path of the ECO'd top is in func mode at SS, where the
counter increment paths now pass the new AND2. Hold is set by 1.0 paths at
FF (``rec_ready`` into ``u_export.output_valid``, +3.6 ps).

Project checks
--------------

``make checks`` on the 1.0 top and ``make checks-eco`` on the ECO'd top
passed in the same run. On the ECO'd top: scan shift through all 36 chains
(2,579 cycles), four-state run with 0 unknown cycles, BIST through the TAP on
the final netlists in 4,513 cycles with every macro passing, flat timing at
the boundary +36.9 ps setup (func and bist, SS) and +16.5 ps hold (FF), the
summed drop at 1.25 times peak 1.048% (VDD) and 0.971% (VSS), SLVT 5.4% of
the top's cells (5.7% in 1.0), scan wiring 3.41% of the top's routed wiring
(3.50% in 1.0), and the chain and channel targets as in 1.0. The flat
timing figures equal 1.0's, since the boundary paths are the same.

Further DRC draws
-----------------

Two further draws of the deck ran on the same ECO'd layout, each into its
own folder (``signoff run signoff/tatting_fce_eco.toml --only drc --seed 2``
and ``--seed 3``, on the layout of trial e06, whose DEF and GDS equal e07's)::

    PASS  drc          3 of 3 items passed, 4860 s
            note: the deck ran on 278 of the die's 1387 windows; --seed draws others
            note: 712597 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 5726 s
            note: the deck ran on 278 of the die's 1387 windows; --seed draws others
            note: 713515 markers lie in 16 rules that stock blocks break too, and are not judged

Counted by the positions of the windows that the three draws cut, they
checked about 540 distinct windows of the 1,387, 39% of the die. The rest
has not been checked by the deck.

Release runs
------------

Both release runs used this run's build, each into its own folder::

    signoff run signoff/fce_partition.toml --release --out build/signoff_release/fce_partition -j 4
    SIGNOFF PASS fce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/tatting_fce_eco.toml --release --out build/signoff_release/tatting_fce_eco -j 4
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): rtl/lib/fce_sync.v:15: u_test.u_status_sync.sync_meta[65] stuck at 0 in 'if (!rst_n) begin'
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tatting_fce_eco: 31 passed; not applicable: antenna, rebuilt, faults

The survivor is release 1.0's (see the README's open items).

Not checked
-----------

The two outcomes of review items E5 and E8 (a clearing write whose
response ``s_axi_aresetn`` drops, a clearing write that the slave does not
perform) have no bench run. Scan capture is timed, not simulated, as in
release 1.0.
