p25 to t30: a wider partition for the eight-port record queue
=============================================================

The record queue's eight write ports added about 3,300 placed cells to the
partition, which release 1.1's outline no longer held at the specification's
utilization. The closing run of the mends (p24 and t28) measured 57.7% of
the core outside the SRAMs, against 54% within one point, and the drop at
1.25 times peak reached 0.861% VDD and 0.786% VSS in the partition, against
its share of 0.75%. The sign-off's own drop had risen from 0.373% to 0.593%
VDD. The function and the queue's RTL are unchanged.

Outline and grid
----------------

The partition's outline is derived again from the routed cells of run p24:
6,916.5 / 0.54 + 2,247.2 = 15,055 um2 of core, at the same height of 13
band periods, gives a die of 181.872 x 84.24 um (15,321 um2) on the 0.432 um
step. The pins keep their places from the west edge. The top's rows then
hold the partitions 186.192 um apart, which the old landing lattice of 2.754
um does not divide, so the top's M7 straps and the partition's supply pins
move to a lattice of 2.586 um, 72 pitches between partitions. The top is
760.32 x 186.84 um (142,058 um2).

Trial p25a, with the wider outline alone, read 53.8% and still dropped
0.491% VDD and 0.515% VSS at clock buffers, which scales at 1.25 times peak
to about the whole share. The landing sites feed M6 nearly everywhere, so
most of that drop lies in the M1 and M2 rails between the M5 straps, 5.4 um
apart. With the straps 2.7 um apart (trial p25b) the drop fell to 0.213% VDD
and 0.179% VSS::

    drop/VDD | 0.21329 % (at most 0.6), 1.49 mV at rebuffer3457 (137.619, 82.35)
    drop/VSS | 0.17857 % (at most 0.6), 1.25 mV at rebuffer3757 (142.614, 78.3)

Trial p25a also left 46 scan enable pins at 0.375 ns against 0.32 ns. The
routed ECO repaired slews with scan_en and test_mode held by case analysis,
which keeps repair off their trees, so it now lifts that for the slew repair,
as placement does.

Top ECO
-------

On the wider die the hold buffers placed on global routes left a few setup
paths short once routed: trial t29a missed by 13 ps at SS from rec_ready to
``u_export.head_data[72]``, 15 endpoints in all. The top's ECO stage, which
had repaired only slews, now repairs setup and hold on the extracted wires
and reroutes what it changed. With the slow corner alone (t29b) it met setup
and left hold at +0.9 ps at FF on a scan input, so it now loads the fast
corner as the tree and route stages do and keeps 5 ps of hold (t29c).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold
     - Other
   * - p25a
     - outline 181.872 x 84.24 um
     - +10.7 / +7.0 ps
     - 53.8%, drop 0.491 / 0.515%, 46 scan enable pins over the slew limit
   * - p25b
     - M5 straps every 2.7 um, scan enable slews in the ECO
     - +14.7 / +5.5 ps
     - 53.5%, drop 0.213 / 0.179%, 30.24 mW
   * - t29a
     - top 760.32 x 186.84 um, landing lattice 2.586 um
     - -13.2 / +4.2 ps
     - 15 setup endpoints short at SS
   * - t29b
     - setup and hold in the routed ECO, slow corner
     - +18.6 / +0.9 ps
     - flat timing and the floorplan targets pass
   * - t29c
     - the ECO at both corners, 5 ps of hold
     - +25.6 / +9.7 ps
     - 207 hold buffers and 496 resized cells in the ECO
   * - t29d
     - test pins and clk moved east
     - +12.3 / +7.4 ps
     - 1,386 hold buffers in the ECO

The trials' slack and electrical figures are from ``signoff run --only``;
p25a and p25b ran power and ir as well. The placed partition check then
found the test pins 17 um from the east corner and clk 7 um from the middle
of the spine edge, so those 21 pins moved east by 9.936 and 4.992 um (commit
837ba79). Trial t29d on that commit: setup +12.3 ps, hold +7.4 ps, with
1,386 hold buffers from the ECO at FF.

Queue trials
------------

The records run gained eight-record trials from banks 0 to 3, 4 to 7, 1 to
4, 2 to 5 and 3 to 6 at each queue position, so that the eviction and the
cutoff of every bank take each rank they can. A copy of the RTL with bit 2
stuck in the rank comparison of entry 1 against candidate 7 fails the run in
the new trials, with 8 errors, and passes without them. With the stuck bit
placed at each of the 128 (entry, candidate) pairs by a run-time option in a
scratch copy, every pair failed the records run, the odd-bank candidates
only in the new trials. The run grew from 26,827 to 34,173 cycles.

Closing run (p26 and t30)
-------------------------

``make signoff`` ran on commit 837ba79 in a clean clone with an empty build
folder, beside CI on the same commit, and ended after 130 minutes. The
partition signed off. The top's IR analysis stopped on the sign-off's copy
of the feed points, which was still that of the 720.576 um die
("power.sources: ['M9', 46.226, 8.42] lies on no wire of VDD"), and
check-top-sources failed for the same reason. Commit acd2110 copies the
feed points again and changes no layout input, and the top's sign-off,
hand-off views and the project's checks ran again on it in the same build::

    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the partition's report::

    setup/func/SS | 0.009404 ns, u_prefix.cut_threshold[49] to u_issue.delta[73]
    hold/func/FF | 0.007957 ns, desc_data[66] to u_ingress.skid_data[66]
    clocks slew/func/TT | 29.26 ps (at most 60); skew 37.7 ps
    ir drop/VDD | 0.19457 % (at most 0.6), 1.36 mV at _53161_ (144.963, 82.35)
    ir drop/VSS | 0.22714 % (at most 0.6), 1.59 mV at clkbuf_2_1__f_clk (102.492, 51.84)
    goals power_mw | 30.194 (at most 34.54); die_area_um2 15321 (at most 15600)
    mutants all | 100 %, 30 of 30 caught (1 others proved equivalent)
    mutants control | 95 %, 19 of 20 caught; survivor g_bank[2].u_ram.bypass_load inverted

Lines of the top's report::

    setup/func/SS | 0.012333 ns, scan_in[33] to u_column2.stat_count[4][30] (SI)
    hold/func/FF | 0.007397 ns, desc6_valid[2] to u_partition6/desc_valid[2]
    clock slew 42.1 ps, skew 225.8 ps, port skew 216.8 ps
    ir drop/VDD | 0.37886 % (at most 1.8); VSS 0.32686 %
    goals power_mw | 255.62 (at most 283.37); die_area_um2 142058 (at most 144600)
    mutants all | 100 %, 30 of 30; control 100 %, 20 of 20

.. list-table::
   :header-rows: 1

   * - Figure
     - p24 and t28
     - p26 and t30
   * - partition utilization outside the SRAMs
     - 57.7%
     - 53.5%
   * - partition drop VDD / VSS
     - 0.593 / 0.541 %
     - 0.195 / 0.227 %
   * - partition drop at 1.25 x peak VDD / VSS
     - 0.861 / 0.786 %
     - 0.284 / 0.331 %
   * - top drop at 1.25 x peak VDD / VSS
     - 0.606 / 0.574 %
     - 0.548 / 0.473 %
   * - partition power at full load
     - 30.83 mW
     - 30.19 mW
   * - die power at full load
     - 259.99 mW
     - 255.62 mW
   * - partition placed cells
     - 45,259
     - 44,773
   * - top placed cells
     - 31,734
     - 32,581
   * - partition setup / hold
     - +13.1 / +10.0 ps
     - +9.4 / +8.0 ps
   * - top setup / hold
     - +30.6 / +6.8 ps
     - +12.3 / +7.4 ps

The project's targets all passed, the drop at 1.25 x peak among them::

    judged on the cells over the core outside the SRAMs: 53.5% against 54% (within 1 point)
    VDD: partition 0.284% + top 0.548% = 0.831% against 3.0%
    VSS: partition 0.331% + top 0.473% = 0.804% against 3.0%
    targets PASS

Scan shift, the four-state run, BIST through the TAP and the gate-enable
checks passed. Flat timing failed at the slow corner in func and bist mode::

    setup, top ports into partitions, 5 worst endpoints
    -18.7  desc4_valid[0] (top) -> u_partition4/u_ingress.in_flight[3]
    -18.7  desc0_valid[0] (top) -> u_partition0/u_ingress.in_flight[3]
    FIGURE flat_boundary_latency_difference_ps func slow 112.5

Trial t29b had read +25.8 ps there with a latency difference of 75.0 ps.
Flat timing run afterwards on trial t29d reads exactly what the closing run
reads. Between t29b and t29d the top's routed ECO began to repair hold at
the fast corner, where its own timing saw misses of up to 6.2 ps on the
partitions' desc_valid inputs (u_partition4/desc_valid[2] first) that no
sign-off showed, and clk moved 4.992 um east. In the closing top,
desc4_valid[0] passes its port buffer and hold11751 on the way in, so the
ECO's hold buffers (hold11751 is not in the routed database before the
ECO) take the setup margin. The hold misses are real: trial t31a, with the
ECO's hold repair kept off these ports and not kept, signed off hold at
-4.8 ps at FF (desc4_valid[2] to u_partition4/desc_valid[2], 6 endpoints)
and still read -2.8 ps in flat setup. The window on these ports is too
narrow at the top, so the remedy is a faster desc_valid path inside the
partition, with a setup margin on these ports in the partition's repair.
It needs both levels laid out and signed off again and was not made.

CI on acd2110, in a clean clone with an empty home folder beside the top's
sign-off: 9 passed, 0 failed in 1,062 s (on 837ba79: the same in 1,211 s).
The pictures in ``doc/images`` of the routed levels come from this build.
