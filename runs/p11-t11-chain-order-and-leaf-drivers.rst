p11 and t11: the top's chain order and the SRAM leaf drivers
=============================================================

Two ``make signoff`` runs were started on the commits after the closing run
t10, each in a clean clone with an empty build folder, and both were stopped
once a result made their remaining steps pointless. Their layouts and the
partition's sign-off decided two flow changes, which the next closing run
carries.

Top scan wiring
---------------

The first run, on commit 459cbb8, had the ECO that gives each SRAM's clock
pins a leaf driver of its own and the top's last slew repair. Its routed top
read 4.07% of scan wiring (``scripts/targets.py scan-wiring`` on the final
DEF), so it was stopped during the partition's sign-off.

Most of the top's scan wiring is the branch from each flop's output net to
the next flop's scan input: the output already runs to its functional loads,
and the check counts only the distance from the scan input to the nearest
pin of that net. The chain order was shortened on flop-to-flop distance,
which is not what the router adds. A second two-opt pass now prices each hop
as that branch, so a hop differs in its two directions, and reverses a
stretch when the sum over the stretch falls. The partition keeps its order.

On a copy of the first run's build the top was laid out again from
placement with the new order.

===========================================  =============  =============
Figure (routed top)                          459cbb8        new order
===========================================  =============  =============
scan wiring, share of routed wiring          4.07%          3.81%
scan wiring                                  11,594 um      10,884 um
routed wiring                                284,613 um     285,800 um
flop-to-flop distance in the chains          6,208 um       7,400 um
hold buffers at the global route             2,242          1,329
router violations at the end                 0              0
===========================================  =============  =============

Of the 3.81%, 2.36 points are the branches to the scan inputs and 1.36
points the wiring from the top's scan ports to the partitions' test pins,
whose places the specification sets. The shorter branches also left fewer
shift paths to repair for hold.

Partition static drop (p11)
---------------------------

The second run, on commit fcea2f4 with the new order, gave a top whose final
DEF was identical to the trial's (same checksum). Its partition sign-off,
with ``--record``, failed static drop alone::

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.707 % (at most 0.6), 4.95 mV at clkbuf_leaf_105_clk_sram (117.45, 58.59)
            fail drop/VSS: 0.66257 % (at most 0.6), 4.64 mV at _44092_ (117.288, 58.32)
    PASS  clocks       20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL fce_partition (not signed off): 27 passed; failed: ir

The ECO had placed the SRAM leaf driver of bank 5 (a BUFx16f) by the SRAM's
clock pins, and legalization put it at the end of its row. The rows run up
to 4 um past the last full-height M5 strap before the SRAM (114.13 um here,
the row ending at 118.10 um), and that stub is fed from one side only. Both
worst nodes lie on it. The ECO now places each of the nine SRAM leaf drivers
on the nearest full-height VDD strap, from where the SRAM pins are 6 to 8 um
away.

The run was stopped at the start of the top's sign-off, since the top reads
the partition's verdict and views. On a copy of its partition build with the
changed ECO, the sign-off command's drop, clock, slack and electrical checks
all passed (``--only ir,clocks,slack,electrical``).

======================================  ==============  ==============
Figure (partition)                      p11             ECO on strap
======================================  ==============  ==============
static drop VDD                         0.707%          0.407%
static drop VSS                         0.663%          0.378%
clock slew, TT                          30.1 ps         30.1 ps
clock skew                              21.6 ps         22.7 ps
setup, every mode                       +16.2 ps        +16.0 ps
hold, every mode                        +5.8 ps         +5.6 ps
======================================  ==============  ==============

The worst drop is now at a register leaf driver at 31.5 um, no longer at an
SRAM leaf. Other figures of p11: power 66.84 mW, utilization 54.9%, 42,044
placed cells, mutants 100% (all and control), coverage 99.6% of lines and
99.6% of branches, DRC 0 beyond the stock rules on 36 of 162 windows.

The top of this layout (t11)
----------------------------

The top's whole sign-off ran on the trial build (without ``--record``). It
passed every check that it could judge: setup +58.9 ps, hold +6.5 ps, clock
slew 32.0 ps, electrical 25 of 25, DRC 0 beyond the stock rules on 278 of
1,387 windows, mutants 100%, coverage 99.3% of lines and 99.2% of branches.
It failed ``levels``, because that build had no partition sign-off, and
``record``, which compares with run t10. Without the partition's run the
power check counted no partition power (13.0 mW), so its drop figure
(0.33%) is not the top's at full load and is not used.

Not checked here: the flat timing, scan shift and BIST runs and the target
scripts, which the next closing run makes on its own layouts.
