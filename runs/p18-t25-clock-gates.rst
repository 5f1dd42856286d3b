p17w to t25: the base over the power window and the first layouts with clock gates
==================================================================================

Base over the power window (p17w and t21w)
------------------------------------------

Release 1.1's layouts were built again from commit a761795 (same sources as
b7d5ade) in a clean folder. Both final DEFs equal those of runs p17 and t21
(MD5 ce069b75 and a84f0a7f). The sign-off's power alone (``--only power``)
then ran on them with the window of the release 2.0 configurations, 3,101.5
to 8,765.5 ns of the workload run.

::

    p17w  power: note: activity is counted from 3101.5 to 8765.5 ns of the run's 14895.8
          figures: power_mw=69.077
    t21w  figures: power_mw=14.118   (the top's own cells; the partial partition
          run is not counted, so the die is 14.118 + 8 x 69.077 = 566.73 mW)

The goals of release 2.0 are half of these: 34.54 mW a partition and
283.37 mW for the die.

First partition with gates (p18)
--------------------------------

The RTL of commit 50311a8 went through the partition's flow with the SRAM
port gates placed beside their macros' clock pins and the register gates
amid their registers. Over the window the routed partition drew 30.395 mW
against 69.077, the SRAMs 15.00 mW against 46.76, the flip-flops 7.54 against
13.06 and the clock buffers 3.66 against 4.82 (818 buffers against 278).
Timing on the routed database without an ECO missed setup by 7.1 ps on the
record count (``g_bank[6].u_bank.write_cut`` to ``u_record_queue.count[3]``)
and left 11 pins over the 320 ps slew limit. The routed ECO was changed to
repair slew, setup and hold on the extracted wires.

The outline came out 168.48 um wide, 3.456 um narrower than release 1.1's,
because the floorplan sized it from the cell area and the hold muxes behind
the gates were gone. The partition lost 47 landing sites a rail, and the
top's grid (run t22) stopped with PDN-0233, six partitions without a via.
The outline is now set to 171.936 x 84.24 um.

Pins (p19 and t23)
------------------

With the outline set, the pins were still placed from the placement of 2.0's
cells. 525 of 553 moved by more than 1 um, on average by 87 um, and the
descriptor pins went to the other end of the north edge. The top's global
routing grew from 351,981 um (t21) to 391,064 um and stopped with an
overflow (GRT-0116). Every pin is now placed where run p17 placed it,
from ``flow/fce_partition/pin_placement.tcl``, generated from p17's DEF by
``scripts/pin_placement.py``.

Hold buffers on the scan inputs (p20 and t24)
---------------------------------------------

With the pins of release 1.1 the top routed globally in 371,616 um (t24), but
the partition took 3,056 hold buffers in the tree stage against 1,571 in
release 1.1, and its utilization reached 55.8% against 54% within one point.
Nearly all of the added buffers stood on scan inputs of gated registers. A
chain ordered by place alone steps between registers of different gates in
most hops, their branches share little of the clock path, and the 5%
derates on the rest asked for hold buffers. The top of t24 was stopped in
detailed routing, since its partition was to change.

A hop between two gates' registers now costs 2 um more in the chain order
(``scan_gate_penalty``). In run p21 the tree stage took 1,595 hold buffers,
the chains grew from 9,850 to 11,500 um of hops, and on the routed partition
utilization was 54.4% and scan wiring 3.92%.

=======================  =========  =========  =========
Partition                p17 (1.1)  p20        p21
=======================  =========  =========  =========
clock buffers (tree)     269        830        622
hold buffers (tree)      1,571      3,056      1,595
clock latency, SS (ps)   208-222    307-320    228-252
utilization              54.9%      55.8%      54.4%
scan wiring              3.80%      3.12%      3.92%
routed ECO cells         none       810        69
=======================  =========  =========  =========

Sign-off timing of p21 (``--only timing``) passed in every mode and corner:
setup +12.3 ps, hold +10.2 ps, clock slew 27.1 ps, skew 34.8 ps, latency
225 ps. The top on p21's views (t25) routed globally in 358,552 um with
2.7% of the die over capacity (2.4% in t21) and passed the sign-off's
slack, electrical, parasitics and corners checks.

Not run on these trials: the sign-off's other checks of t25, flat timing and
the project's other checks, which the closing run covers.
