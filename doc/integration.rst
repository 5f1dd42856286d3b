===============================
Tatting-FCE Integration Notes
===============================

Tatting-FCE is delivered as one hard block, ``tatting_fce``, which holds eight
placed copies of the hardened partition ``fce_partition`` (``u_partition0`` to
``u_partition7``) in two rows of four around a spine. The chip places the top
and connects its ports, its supply and the bump array above it. The function
and the ports are defined in the Tatting-FCE Specification and the
Tatting-FCE Interface, and these notes give only what the chip team needs
beyond them. Figures that rest on the SRAM model, which has a typical view
only, are estimates (Tatting-FCE Specification, Budgets, Timing).


Hand-off views
==============

``make handoff`` builds the views of both levels and the chain and TAP
descriptions, and is the target to use. It covers ``make handoff-partition``
and ``make handoff-top``, which write the views of one level each. The top's
timing models are written with the partition's, and each view is redone when
the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - View
     - Partition, in ``build/fce_partition/handoff/``
     - Top, in ``build/tatting_fce/handoff/``
   * - layout
     - ``fce_partition.gds``
     - ``tatting_fce.gds``, with the partition's GDS merged
   * - abstract
     - ``fce_partition.lef``
     - ``tatting_fce.lef``
   * - netlist, scan inserted
     - ``fce_partition.v``
     - ``tatting_fce.v``, which instantiates ``fce_partition``
   * - timing model, one a corner
     - ``fce_partition_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``tatting_fce_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - parasitics, one a corner
     - ``fce_partition_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``tatting_fce_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - constraints, one a mode
     - ``fce_partition_func.sdc``, ``_bist.sdc``, ``_shift.sdc``,
       ``_capture.sdc``
     - ``tatting_fce_func.sdc``, ``_bist.sdc``, ``_shift.sdc``,
       ``_capture.sdc``
   * - chain description
     - ``scan_chains.txt`` (4 chains)
     - ``scan_chains.txt`` (36 chains, partition chains included)
   * - TAP description
     -
     - ``tap.txt``

The corners are SS (slow), TT (typical) and FF (fast). Each timing model is
written in a session that holds only its own corner's Liberty, with the
clocks propagated through the routed tree and the extracted parasitics, and
it keeps the scan and test arcs. The constraint views are the mode
constraints as read on the routed database, so every port delay names the
register clock pin that stands nearest the mean clock arrival (see Port
budgets). The partition's abstract closes every layer that it uses over its
whole outline, and its supply pins are its landing sites on M6. The top's
abstract closes every layer that it uses, but leaves the 26 reserved M6
bands open, and its supply pins are the M9 straps of the bump landings, 224
rectangles a rail.

The kit has no layout of the SRAM ``fakeregfile_128x64``, so the GDS of both
levels holds its 64 instances as an empty cell, which the chip's layout must
fill. The top's netlist holds the partitions as instances of
``fce_partition``, whose netlist is the partition's view.


Releases
--------

Views are built from the commit of one release, and the chip's netlist,
layout and timing must be taken from the views of one release together.
Release 1.0 is commit edc63ef, whose ``make handoff`` writes the views
above. Release 1.1 is commit 48e80b3, where ``make handoff`` writes the views
of 1.0 and, in ``build/eco/tatting_fce/handoff/``, those of the ECO'd top of
1.1 under the same names. The partition is the same in every release. The
current sources build the development revision of release 2.0, whose
function is that of 1.1. Software tells the releases apart by ``ID`` and the
TAP IDCODE (Tatting-FCE Interface, Revisions).


Outline and pins
================

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Source
   * - top
     - 760.32 x 186.84 um (142,058 um2)
     - Tatting-FCE Specification, Floorplan, Strips, channels, spine and
       end blocks
   * - partition
     - 181.872 x 84.24 um, north row placed R0, south row placed MX, 186.192
       um apart in each row
     - Tatting-FCE Specification, Floorplan, Partition

From south to north the die holds a strip of 4.32 um, the south row of 84.24
um, the spine of 9.72 um, the north row and another strip of 4.32 um, so the
south row spans y = 4.32 to 88.56 um and the north row y = 98.28 to 182.52
um. Partition p is in the north row for p = 0 to 3 and in the south row
below it for p = 4 to 7, counted from the west.

The LEF of a build is the reference for its own outline.

Pin sides and layers
--------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``descP_*`` and ``keepP_*``, P = 0 to 3
     - north, beside partition P
     - M5
   * - ``descP_*`` and ``keepP_*``, P = 4 to 7
     - south, beside partition P
     - M5
   * - ``scan_in`` and ``scan_out`` of partitions 0 to 3 and of the top
       chains (32 to 35)
     - north, at the mouth of the channel east of each column
     - M5
   * - ``scan_in`` and ``scan_out`` of partitions 4 to 7
     - south, at the mouth of the channel east of each column
     - M5
   * - ``clk``
     - south, at the centre channel
     - M5
   * - ``s_axi_*``, ``axi_phase``, ``rst_n``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``, ``scan_en``
     - west
     - M4
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - east
     - M4

The sides are those of the Tatting-FCE Specification, Floorplan, and the
layers and the west-edge test and reset ports are those of the top's LEF of
run t13. The column 3 scan ports sit in the east end block. The partition's
signal pins are on M5 on its two long edges, descriptors and decisions on
the outer edge and everything else on the spine edge (Tatting-FCE
Specification, Floorplan, Partition).

Routing layers and the reserved M6 bands
----------------------------------------

The partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry power
only. A band in the middle third of every 6.48 um of height (2.16 um, about
33 tracks at the 64 nm pitch) is kept free on M6 for the capture datapath
that runs along each row of partitions. Neither level puts wires or power in
a band (Tatting-FCE Specification, Floorplan, Routing layers and the
reserved band).

The bands run across the whole die width over the height of each row,
channels and end blocks included. Counted from the row's lower edge, they
lie at 2.16 to 4.32 um in each 6.48 um period, 13 bands a row and 26 in all.
In die coordinates that is y = 6.48 + 6.48k to 8.64 + 6.48k um in the south
row and y = 100.44 + 6.48k to 102.60 + 6.48k um in the north row, for k = 0
to 12. The spine and the strips have no bands, and the top uses all their M6
tracks. ``make target-m6-bands`` checks both levels for wires and supply
shapes in the bands.


Power
=====

Bump array and grid
-------------------

The supply enters from bumps at 50 um pitch, VDD and VSS in a checkerboard,
so each rail's bumps are about 71 um apart. Each bump lands on a square of
23.9 um, drawn as the eight M9 straps under it, all of the bump's own rail.
The top's grid is the following (Tatting-FCE Specification, Power, Grid).

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M9, M8
     - 2.0 um every 6.25 um a rail, the rails alternating every 3.125 um
   * - M7
     - 0.544 um every 2.586 um a rail, over the whole die, landing on the
       partitions' M6 supply pins

Below M7 each partition carries its own grid on M1, M2, M5 and M6, and takes
its supply at the crossings of the top's M7 straps with its M6 straps.

The power grid stage of the top writes the feed points over the bump
landings, 72 a landing, to ``build/tatting_fce/reports/bump_sources.toml``.
The top's sign-off IR analysis and the floorplan analysis
(``make top-ir-plan``) are both fed at these points.

Power by mode
-------------

Release 2.0 gates the SRAM port clocks and most register clocks, so its power
follows the load. The figures are the sign-off's, at TT, with the SRAM
model's Liberty power (an estimate, since the model has a typical view only).

.. list-table::
   :header-rows: 1

   * - Mode
     - Partition
     - Die
     - Source
   * - full load, every stream at a full beat each cycle
     - 30.16 mW (SRAMs 14.99)
     - 255.04 mW (the top's own 13.76)
     - sign-off ``power`` over the full-load window, runs p28 and t34
   * - scan shift at 200 MHz, SRAM clocks off
     - 9.55 mW
     - about 83 mW
     - ``make shift-power`` on the routed partition; the top's registers at
       the partition's power a register
   * - BIST, March C- on every SRAM
     - SRAMs 22.8 mW, one access a cycle each
     - about 182 mW of SRAM
     - derived (Tatting-FCE Specification, Power, BIST power)
   * - full load, release 1.1
     - 69.08 mW
     - 566.73 mW
     - runs p17w and t21w, same window

Full load is the peak. Counting each SRAM at the requirements' 2.5 mW, as
the drop check does, a partition draws 35.2 mW and the die 295.1 mW at full
load (runs p28 and t34), 422 mA a rail at 0.7 V, and 1.25 times that is 527
mA, 18.8 mA a bump of the 28 a rail. The grid was signed off in release 1.1 at 781 mA a rail.

Static IR drop
--------------

The limit is 3% a rail at 1.25 times peak power, and the drops of the two
levels add, so the limit is shared between them. The sign-off analysis runs
at the workload power, which is full load, and each share is scaled to it
(Tatting-FCE Specification, Power).

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 times peak
     - Share at full load (sign-off limit)
   * - partition
     - 0.75%
     - 0.6%
   * - top
     - 2.25%
     - 1.8%
   * - both levels
     - 3%
     - 2.4%

The drop is counted from the bump landings, where the top's analysis is
fed, and the two shares take the whole 3%, so none of it is left for
anything outside the block. ``make target-ir-drop`` scales the drops of both
sign-off runs to 1.25 times peak and checks their sum against 3%.

For this grid the specification derives about 0.5% in the M8 and M9 mesh as
an upper estimate (Tatting-FCE Specification, Power, Derivation). The
sign-off analyses of the closing run gave these drops at full load.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop at full load
     - Limit
     - Source
   * - partition, fed at its landing sites
     - 0.194% VDD, 0.189% VSS
     - 0.6%
     - run p28
   * - top, with the partitions at 30.16 mW each
     - 0.352% VDD, 0.329% VSS
     - 1.8%
     - run t34
   * - both levels at 1.25 times peak
     - 0.792% VDD, 0.751% VSS
     - 3%
     - ``make target-ir-drop``, runs p28 and t34


Clocks
======

``clk`` enters on the south edge at the centre channel and clocks the
partitions and the top. ``tck`` is the 50 MHz test clock, asynchronous to
``clk``. Inside the top, ``fce_clock_reset`` divides ``clk`` by two into
``axi_clk`` for the AXI4-Lite slave, and its test clock mux gives the AXI
domain ``clk`` itself in test_mode, so that shift clocks every scan flop at
one rate. The mux select is test_mode, which is quasi-static, and the mux is
not glitch-free (Tatting-FCE Specification, Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axi_clk``
     - ``tck``
     - test_mode
     - ``scan_en``
     - BIST
   * - func
     - 943 ps
     - clk / 2, 1.886 ns
     - 20 ns
     - 0
     - 0
     - idle
   * - bist
     - 943 ps
     - clk / 2, 1.886 ns
     - 20 ns
     - 0
     - 0
     - running
   * - shift
     - 5.0 ns from the tester
     - clk, 5.0 ns
     - 20 ns
     - 1
     - 1 while shifting
     - clock off
   * - capture
     - 5.0 ns from the tester
     - clk, 5.0 ns
     - 20 ns
     - 1
     - 0
     - clock off

Uncertainty is 28 ps for setup and 8 ps for hold on every clock. Setup is
timed at SS, 0.63 V, 100 C, and hold at SS and FF (Tatting-FCE
Specification, Clocks). The only exceptions are at the crossings between
``tck`` and ``clk``, which end in two-flop synchronizers, and on ``trst_n``
(Tatting-FCE Specification, Budgets, Timing exceptions). They are part of
every constraint view.

AXI clock at the boundary
-------------------------

The AXI master is clocked by ``clk``, and the block shows it the divider
state on ``axi_phase``, a registered ``clk``-domain output. In func and bist
mode ``axi_clk`` rises on the ``clk`` edge where the divider goes from 0 to
1. The master takes an ``axi_clk`` edge, sampling and driving the AXI
channels, on a ``clk`` edge exactly when ``axi_phase`` was 0 in the cycle
before that edge. While the ``clk`` domain is in reset the divider is held
at 1, so ``axi_clk`` stops and ``axi_phase`` stays 1 and shows no edge that
does not occur. In test_mode ``axi_phase`` carries no meaning (Tatting-FCE
Interface, AXI4-Lite port).

Gated clocks
------------

From release 2.0 each partition gates the clock of every SRAM port and of
the register groups that hold in most cycles, 87 clock gates (ICGx1) in a
partition and 16 in the top's columns (Tatting-FCE Specification, Clocks,
resets and modes, Clock gates). The gates are inside the hardened
partitions and the top, so nothing changes at the chip's ports: ``clk`` is
still one clock, every gate is a node of its tree, and the tree below each
gate is balanced with the ungated registers. The timing models carry the
resulting insertion delay, and the gates' enables are timed by their
clock-gating checks in every mode.

In scan shift every register gate is open on ``scan_en``, so each scan
flip-flop shifts on every ``clk`` edge as before. The SRAM port gates have
their test enable held low, and in test_mode their enables are low too, so
the SRAM clocks stay off in shift and capture, as the SRAMs stayed idle
before. BIST reaches the SRAMs through the same port gates as functional
traffic.

Clock arrival
-------------

The timing models carry the insertion delay of the routed tree. For
reference, ``make top-report-clock`` gave these arrivals from the ``clk``
port on the closing run t13, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - ``clk``, top registers (5,715), mean
     - 403.7 ps
     - 243.7 ps
   * - ``clk``, partition registers
     - 401.4 to 454.6 ps
     - 238.2 to 280.3 ps
   * - ``axi_clk``, top registers (91), mean
     - 444.0 ps
     - 262.1 ps
   * - ``tck``, top registers (223), mean
     - 361.8 ps
     - 224.4 ps

The report loads both corners in one session. The sign-off, which loads one
corner at a time, gives these mean arrivals at the port registers of each
clock in run t13: ``clk`` 414.8 ps at SS and 252.2 ps at FF, ``axi_clk``
454.2 and 269.9 ps, ``tck`` 390.6 and 248.3 ps. On the current sources
(closing run t21) they are ``clk`` 432.2 and 262.1 ps, ``axi_clk`` 438.8 and
259.0 ps, ``tck`` 395.5 and 260.3 ps.

Clock skew
----------

The sign-off gives the top of the current sources a clock skew of 205.2 ps
at SS (run t21). It is the spread of the ``clk`` arrivals over all 5,717
sinks of the top, and its two ends are the divider flop that makes
``axi_clk`` and a lockup latch of a top chain. These are the sign-off's
arrivals in func mode::

    sink  clk  u_clock_reset.divider$_SDFF_PP1_/CLK       0.237969   (SS)
    sink  clk  scan_lockup_0/CLK                          0.443186   (SS)
    sink  clk  u_clock_reset.divider$_SDFF_PP1_/CLK       0.152396   (FF)
    sink  clk  u_column2.stat_count[13][6]$_SDFF_PP0_/CLK 0.269768   (FF)

The divider is clocked about 195 ps ahead of the registers. ``axi_clk``,
which it drives through the clock mux and a tree of its own, then reaches
the AXI registers at 438.8 ps (mean, SS), near the 432.2 ps of ``clk`` at
the port registers. Without the divider the ``clk`` sinks span 19.9 ps at
SS (423.3 to 443.2 ps). No functional path sees the 205.2 ps, because the
divider's only data load in func mode is its own D pin. In shift mode its
scan output feeds the next flop of its chain, and the shift mode's hold
check covers that pair. The sign-off's port skew check in shift mode counts
the divider among the port registers: 194.2 ps at SS, against its limit of
250 ps.

Release 1.0 read 189.5 ps between the same two kinds of sink (run t13), the
ECO'd top of release 1.1 189.8 ps (run e07), and the previous closing run of
the current sources 179.6 ps (run t18).

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Kind
   * - ``rst_n``
     - ``clk``, the partitions and the ``axi_clk`` divider
     - active low, synchronous, stretched and pipelined inside
   * - ``s_axi_aresetn``
     - ``axi_clk``, the AXI slave only
     - active low, synchronous
   * - ``trst_n``
     - ``tck``, the TAP and the ``tck`` side of the test control
     - active low, asynchronous

Each reset alone
----------------

``rst_n`` resets all ``clk``-domain logic: the partition pipelines, record
queues, thresholds, statistics, timestamp, epoch and export. Beats in flight
are discarded without decisions, queued records are lost and a BIST run is
abandoned. ``axi_clk`` stops, and the AXI slave holds its ready outputs low.
If bist_run is still set when the reset ends, each partition sweeps its
tables, runs BIST again from the start and sweeps once more before it takes
descriptors.

``s_axi_aresetn`` returns the AXI slave to idle and advances its request tag,
so an access in progress is abandoned and a late response to it is dropped.
The registers sit in the ``clk`` domain and keep their contents, and traffic
continues.

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and clears
bist_run and test_mode. A BIST run stops and the banks sweep their tables
invalid. Traffic is otherwise unaffected (Tatting-FCE Specification, Resets).

Lengths and order
-----------------

``fce_clock_reset`` registers ``rst_n`` and stretches it to at least 16
``clk`` cycles, so a pulse of one cycle gives the full reset. The stretched
reset reaches each partition through three register stages. After it ends,
each bank sweeps its 128 entries invalid, and ``descP_ready`` stays low until
the sweep ends, at least 128 cycles after the partition's reset ends.

The ``clk``-side test_mode synchronizer is not reset by ``rst_n``, so that a
reset during scan capture cannot drop test_mode. At power-up ``trst_n`` must
therefore be asserted together with ``rst_n``. ``s_axi_aresetn`` must be
asserted with them and stay asserted for at least 4 ``axi_clk`` cycles after
``rst_n`` ends (Tatting-FCE Specification, Resets).

Scan mode leaves every flop and every flow table undefined, the AXI slave's
included. After SCAN_MODE is cleared, ``rst_n`` and ``s_axi_aresetn`` must be
applied before descriptors or AXI accesses are sent, with ``s_axi_aresetn``
held until at least 4 axi_clk cycles after ``rst_n`` ends, as at power-up. The
sweep of ``rst_n`` clears the tables (Tatting-FCE Specification, Test, Scan).

Ports during a reset
--------------------

No port accepts a transfer while the logic behind it is in reset. The top
ports behave as follows (Tatting-FCE Interface, Resets at the ports).

.. list-table::
   :header-rows: 1

   * - Ports
     - During ``rst_n``
     - After ``rst_n`` ends
   * - ``descP_ready``
     - 0 from the edge that samples ``rst_n`` low
     - rises after the 128-cycle sweep, so a beat offered in the first cycle
       waits
   * - ``keepP_valid``, ``rec_valid``
     - 0, after results of earlier beats and records on up to three edges
       (``keepP_valid``) or one edge (``rec_valid``)
     - normal
   * - ``axi_phase``
     - 1, ``axi_clk`` stopped
     - follows the divider
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - low
     - low until the reset flag clears, at least 4 ``axi_clk`` cycles after
       ``axi_clk`` restarts, then an access in the first cycle is taken
       normally
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - an access in progress that waits on the ``clk`` domain ends with
       SLVERR and read data 0 once ``axi_clk`` restarts
     - normal

While ``s_axi_aresetn`` is asserted the slave is idle with every AXI ready
and valid output low, and an access in the first cycle after it is taken
normally. While ``trst_n`` is asserted the TAP is in Test-Logic-Reset and
``tdo`` is 0, and the TAP takes instructions from the first ``tck`` cycle
after it. If BIST was running, ``descP_ready`` stays low until the sweep that
follows the stopped run has ended.


Port budgets
============

The budgets below are those of the Tatting-FCE Specification, Budgets, Port
budgets, as the top's mode constraints set them. Maximum delays are given,
and every minimum delay is 0. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, bist
     - shift, capture
   * - ``descP_valid``, ``descP_data`` (in)
     - ``clk``
     - 425 ps
     - 2.5 ns
   * - ``descP_ready``, ``keepP_valid``, ``keepP_len`` (out)
     - ``clk``
     - 380 ps
     - 2.5 ns
   * - ``rec_valid``, ``rec_data`` (out), ``rec_ready`` (in)
     - ``clk``
     - 470 ps
     - 2.5 ns
   * - ``s_axi_*`` (in and out)
     - ``axi_clk``
     - 940 ps
     - 2.5 ns
   * - ``rst_n`` (in), ``axi_phase`` (out)
     - ``clk``
     - 472 ps
     - 2.5 ns
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 8 ns
     - 8 ns
   * - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - 472 ps
     - 2 ns
   * - ``trst_n`` (in)
     - none
     - 10 ns maximum delay, no hold check
     - 10 ns maximum delay, no hold check

The 472 ps and 2.5 ns budgets are half the ``clk`` period of the mode. In
func, bist and capture ``scan_en`` is held at 0 by case analysis, and only
shift times it.

Every budget counts from the mean clock arrival at the registers of the
level, not from the clock port. The constraint views express this with a
reference pin on each port delay, the register clock pin nearest that mean
at every corner. The descriptor and decision ports pass no top register
(Tatting-FCE Interface, Top ports), so their port registers are inside the
partitions. Their budgets assume that the partitions' registers are clocked
within 30 ps of the top's mean arrival, either way (Tatting-FCE
Specification, Budgets, Port budgets).

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
     - Source
   * - first register of each partition against the top's mean ``clk``
       arrival, SS
     - 2.4 ps earlier to 16.8 ps later
     - ``make top-report-clock``, run t13
   * - spread of the top's ``clk`` registers, SS
     - 27.9 ps
     - ``make top-report-clock``, run t13
   * - port registers of each clock against their mean arrival, every
       corner
     - at most 11.7 ps (``clk``), 1.3 ps (``axi_clk``), 14.5 ps (``tck``)
     - sign-off ``clocks``, run t13
   * - sign-off slack of the top, every mode and corner, port paths
       included
     - setup +60.8 ps, hold +3.4 ps
     - run t13


Test
====

The design has full scan with synchronous resets in 36 chains, and a memory
BIST of all 64 SRAMs. Scan mode and BIST are both controlled through an IEEE
1149.1 TAP, whose instructions and registers are listed in the Tatting-FCE
Interface, TAP.
Data registers shift least significant bit first, and ``tdo`` changes on the
falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

Scan test
---------

Scan mode is entered and left through the TAP, with ``clk`` from the tester
at 5.0 ns (200 MHz).

1. Apply the power-up resets (see Resets).
2. Load the instruction SCAN_MODE (4'b0100) and shift 1 into its one-bit
   register. Update-DR sets test_mode, which reaches the ``clk`` domain
   through a two-flop synchronizer, so ``clk`` must run for a few cycles
   before shifting starts. ``trst_n`` and Test-Logic-Reset clear test_mode,
   so ``trst_n`` must stay high and the TAP out of Test-Logic-Reset until
   the test ends.
3. Shift with ``scan_en`` high. Every chain shifts one bit on each rising
   ``clk`` edge. Chain k of partition P runs from ``scan_in[4P+k]`` to
   ``scan_out[4P+k]``, and top chain k from ``scan_in[32+k]`` to
   ``scan_out[32+k]``.
4. Capture with ``scan_en`` low and ``clk`` at the tester period. The
   functional paths are timed at that period for stuck-at capture. In
   test_mode each SRAM collar keeps its SRAM idle and drives the read data
   from a bypass register on a chain, so no unknown SRAM output is captured.
   BIST and its clock stay off.
5. Leave scan mode by loading SCAN_MODE with 0, then apply ``rst_n`` and
   ``s_axi_aresetn`` before any descriptor or AXI access is sent, with
   ``s_axi_aresetn`` held until at least 4 ``axi_clk`` cycles after ``rst_n``
   ends, as at power-up.

``make scan-shift`` runs steps 1 to 3 on the final netlists of both levels,
shifts a pattern through every chain and checks what arrives at each
``scan_out`` against the chain description. It passed on all 36 chains on
the final netlists of run t13. The capture step is not simulated. It is
timed by the capture mode of the timing sign-off (run t13), and no capture
pattern has been run.

.. list-table::
   :header-rows: 1

   * - Chains
     - Count
     - Length in flops
     - Lockup latches
   * - partition chains (``scan_in[31:0]``)
     - 32
     - 2,322 or 2,323
     - none
   * - top chains (``scan_in[35:32]``)
     - 4
     - 1,450 or 1,451
     - 2, on chain 32

The lengths are those of the chain description of run t13. A lockup latch
(``DLLx1_ASAP7_75t_R``) stands wherever a chain passes between the ``clk``
and ``axi_clk`` trees or between a partition tree and the top tree
(Tatting-FCE Specification, Test, Scan).

Chain description
-----------------

``scan_chains.txt`` is traced from the final DEF of its level, and at the top
through the partition's DEF as well. It opens with these lines.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``design``
     - the level, ``tatting_fce`` or ``fce_partition``
   * - ``source``
     - the DEF that the chains were traced from
   * - ``shift``
     - the shift condition, ``scan_en 1 test_mode 1 clock clk rising``
   * - ``parity``
     - the meaning of a parity of 1, a bit inverted on its way
   * - ``chains``
     - the number of chains

Each chain then follows as a block that starts with ``chain`` and its index
and ends with ``end``.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``scan_in``, ``scan_out``
     - the chain's ports
   * - ``length``
     - the number of flops
   * - ``parity_at_scan_out``
     - 1 when a bit shifted in at ``scan_in`` leaves ``scan_out`` inverted
   * - ``lockup_latches``
     - the number of lockup latches on the chain
   * - ``lockup between A B``
     - one line a latch, with the positions of the flops on either side,
       its cell and its instance
   * - ``element``
     - one line a flop, in chain order from position 0 next to
       ``scan_in``: position, parity from ``scan_in``, parity to
       ``scan_out``, cell and instance

At the top, the instance of a partition flop is its path below the
partition instance, such as ``u_partition0/u_config.request_addr[3]$_DFF_P_``.

Memory BIST
-----------

BIST runs March C- on all 64 SRAMs at once at 943 ps, through the collars,
in bist mode (test_mode 0, ``scan_en`` 0). The March takes 1,283 ``clk``
cycles, 1,280 operations and 3 cycles of compare pipeline (Tatting-FCE
Specification, Test, Memory BIST).

1. Reset the TAP with ``trst_n`` or through Test-Logic-Reset.
2. Load the instruction BIST_CTRL (4'b0010) and shift 1 into its one-bit
   register. Update-DR sets bist_run, which reaches the ``clk`` domain
   through a two-flop synchronizer. Each partition then drops
   ``descP_ready``, completes every accepted beat and starts the March.
3. Wait for the March to end, then load the instruction BIST_STATUS
   (4'b0011) and shift out its 65 bits. Bit 0 is the done bit of all
   partitions. The done and fail bits reach ``tck`` through synchronizers,
   so BIST_STATUS must be read only after done has been stable for a few
   ``tck`` cycles.
4. Load BIST_CTRL with 0. bist_run falls, the done bits clear, the banks
   sweep their tables invalid and ``descP_ready`` rises.

A failing macro shows as a set fail bit. Bit 1 + 8p + b of BIST_STATUS is
the fail bit of bank b of partition p, and each bank has one SRAM
(Tatting-FCE Interface, TAP). ``PART_STATUS`` of each partition shows BIST
busy in bit 1 on the AXI port while a run is in progress (Tatting-FCE
Interface, Register map).

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - Source
   * - March C- and compare pipeline
     - 1,283
     - Tatting-FCE Specification, Test, Memory BIST
   * - whole run planned, TAP access included
     - about 5,000
     - Tatting-FCE Specification, Budgets, Other budgets
   * - whole run on the final netlists, TAP access included
     - 4,513, 64 of 64 macros pass
     - ``make bist-netlist``, run t13
   * - limit
     - under 50,000
     - Tatting-FCE Specification, Budgets, Other budgets

``make bist-netlist`` runs steps 1 to 3 on the top's final netlist with the
partitions' netlists, reading BIST_STATUS until done is set, and checks that
no fail bit is set. The fail path is exercised on the RTL by the testbench
run ``+test=bist_fault``, with a stuck bit in every SRAM model, which is part
of the top's sign-off bench (run t13).

TAP description
---------------

``tap.txt`` is written from the Tatting-FCE Interface, TAP, and checked
against the top's final DEF, whose instruction register must have the
stated length. It opens with ``design``, ``source``, the TAP ports
(``ports``), the instruction register length (``ir_length``), the value
that Capture-IR loads (``ir_capture``), the instruction after a TAP reset
(``reset_instruction``) and the shift order (``shift_order``).

Each instruction follows as a block.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``instruction NAME code CODE``
     - the instruction and its binary code, or ``any other code`` for the
       codes that select bypass
   * - ``register NAME length N``
     - the data register that the instruction selects and its length
   * - ``value``
     - the fixed value of the register in hex, where it has one (IDCODE)
   * - ``bit I MEANING``
     - one line a bit, from bit 0, with its value or meaning


Known limits and open items
===========================

Release 1.0 passed sign-off in the closing runs p13 and t13 (commit
edc63ef), and release 1.1 in run e07 (commit 48e80b3); the views of each are
those that ``make handoff`` builds from its commit. The current sources
passed sign-off at both levels in runs p17 and t21 (commit b7d5ade), with
every project check. The state of each level and the open items are kept in
the README, section Status. The ones that concern the chip team are these.

* The views of the current sources are of a development revision (release
  2.0), not of a release.
* The sign-off DRC ran the kit's deck on a sample of windows, 36 of 162 at
  the partition and 278 of 1,387 at the top, and did not judge the markers
  in the rules that the kit's stock blocks break too. On the ECO'd top of
  release 1.1 three draws ran (the sign-off's and ``--seed`` 2 and 3) and
  covered about 540 windows, 39% of the die, with no marker beyond the stock
  rules (run e07). The chip's own DRC of the merged layout covers the rest.
* Hold at the top of the current sources is +6.9 ps at the worst corner in
  the top's sign-off, where the partition counts by its timing model, and
  +17.6 ps across the boundary in flat timing (run t21); setup is +7.3 ps
  in the top's sign-off (``rec_ready`` into ``u_export``, SS) and +28.8 ps
  across the boundary. Release 1.0 read +3.4 ps and +16.5 ps of hold (run
  t13).
* The kit's SRAM has a typical view only, and its layout is an empty cell in
  the GDS (see Hand-off views).
* Scan capture is checked by timing only, and no capture pattern has been
  simulated on the netlists.
