=========================
Tatting-FCE Design Review
=========================

The plan of Tatting-FCE was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. Each finding
below comes with a case that fails on the plan as it stood. R1 to R12 were
found on the first plan and R13 to R17 on the plan after those fixes. R18 and
R19 are gaps in the plan that came to light while the protocol models were
written. The fixes are part of the Tatting-FCE Specification and the
Tatting-FCE Interface. The last column names the bench run, model or flow run
that covers the case.

With every fix in place the protocol models (Tatting-FCE Specification,
section Protocol models) find no error. Each of them fails, as it must, when
the fix of R1, R2, R3, R4 or R16 is taken out, and those counterexamples are
kept as directed cases of the hazards and aging runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A beat whose groups share a bank is found in stage 4, but ready falls
       one cycle later, so the beat accepted in between is lost or
       overwritten.
     - serious
     - Stage 3 computes the largest bank load, stages 1 to 3 hold, and
       ``desc_ready`` is registered with a one-beat skid register.
     - issue message model (no loss, no duplicate, order), and
       ``+test=workload`` and ``+test=hazards`` with back-to-back
       conflicting beats
   * - R2
     - Flows X and Y share a bank and index in one beat and Y is resident.
       Y's replay reads the old Y from the SRAM and hits, a forward on the
       index alone adds Y's bytes to X's entry, and both records are wrong.
     - serious
     - Stage 6 compares index and signature with every update in flight,
       and the youngest index match replaces the SRAM entry whole.
     - bank pipeline model, and ``+test=hazards`` with two flows on one
       index in one beat and in consecutive beats
   * - R3
     - Flow A in beats N and N + 3 on one entry. A(N)'s write lands on the
       edge where A(N+3)'s read is latched, the SRAM defines no result, and
       A(N) is no longer counted in flight, so A loses bytes and is cut twice.
     - serious
     - The write that lands on the read's edge is a forwarding source.
     - bank pipeline model with a read-during-write that returns either value,
       and ``+test=hazards`` at gaps of 1 to 4 beats
   * - R4
     - A cut entry idle for four epochs has an age equal to the epoch again,
       so it looks live, keeps the new flow at 0 bytes and sends no expired
       record.
     - serious
     - An age scrub in every bank each epoch, with a forced slot every 256
       cycles, and an epoch of at least 2^17 cycles.
     - bank pipeline model (scrub as a source of updates), and ``+test=aging``
       with flows idle for 2 to 6 epochs under forced epoch advances
   * - R5
     - With one group per bank per cycle, a beat of four random flows takes
       1.65 cycles with 8 banks (2.43 descriptors a cycle, not 2.5) and 1.82
       with 6 banks (2.19, below line rate).
     - serious
     - Banks limited to 7 to 10. 2.43 is the expected figure for 8 banks and
       line rate (2.25) the goal.
     - ``+test=workload`` (``FIGURE descriptors_per_cycle``) against the
       sign-off goal
   * - R6
     - Partitions on the die edge leave no room for the 2,568 port buffers
       that the descriptor and decision ports need.
     - serious
     - A strip of about 4 um between each row and the die edge.
     - floorplan run and sign-off electrical checks at the top
   * - R7
     - A third of M6 kept as one band over the SRAM row leaves the SRAMs fed
       from M5 alone, at 1.4% drop at the band centre, above the partition's
       share.
     - serious
     - The reserved third is narrow bands at a fixed pitch, so M6 straps
       cross the SRAMs.
     - sign-off IR drop at the partition, and the routing-layer check of the
       floorplan
   * - R8
     - At about 2 W/mm2 with each rail's bumps 71 um apart, a 1.6% share at
       the top leaves no margin.
     - serious
     - Drop shared as 0.75% in a partition and 2.25% at the top at 1.25 times
       peak, bumps alternating, each bump spread over several source points.
     - sign-off IR drop at both levels, and the power script at 1.25 times
       peak, scan shift included
   * - R9
     - Partition chains run to scan ports at the ends of the spine, about
       11,300 um, which with the top's own chains is about 6% of the top's
       wirelength against 4%.
     - serious
     - Partition test pins at the east corner of the spine edge, scan ports
       by column at the channel mouths.
     - scan wiring share in the floorplan check and after routing
   * - R10
     - ``rst_n`` holds the axi_clk divider, so a clk-domain reset stops the
       AXI domain. A read that waits on the clk domain hangs, and a stale
       response answers the first read after ``s_axi_aresetn``.
     - serious
     - The AXI slave holds its ready outputs low on a reset flag, ends
       waiting accesses with SLVERR and drops responses with an old tag.
       ``s_axi_aresetn`` outlasts ``rst_n`` at power-up.
     - ``+test=resets`` (``rst_n``) and ``+test=domains``
       (``s_axi_aresetn``, ``trst_n``), each reset alone in mid-traffic with
       an access in the first cycle after it ends
   * - R11
     - Round-robin at each column gives partitions 3 and 7 a third of the
       export each and partitions 0 and 4 one fifty-fourth.
     - minor
     - The chain input is weighted by the partitions behind it.
     - ``+test=records`` with every queue full, export counts by partition
   * - R12
     - Replays hold the beats behind them, so most beats under random load
       take 10 to 14 cycles.
     - minor
     - The latency limit applies to beats held by no replay.
     - ``+test=workload`` (``FIGURE latency_cycles`` on beats held by no
       replay)
   * - R13
     - During ``rst_n`` the divider stops at 0, so ``axi_phase`` marks every
       clk edge as an axi_clk edge and the master counts transfers that never
       take place.
     - serious
     - The divider is held at 1 during reset, so ``axi_phase`` stays 1.
     - ``+test=resets`` (``axi_phase`` through and after each ``rst_n``)
   * - R14
     - A source that offers whatever it has waiting makes short beats, and at
       2.25 arrivals a cycle the partition takes only 1.90.
     - serious
     - Interface rule: a source with four or more descriptors waiting offers
       a full beat.
     - ``+test=workload`` at 2.25 arrivals a cycle
   * - R15
     - A one-cycle ``rst_n`` pulse resets part of the clk domain but not
       every stage of the reset pipelines, so an AXI access waiting on the
       clk domain is neither answered nor ended with SLVERR and waits for
       ever.
     - serious
     - ``rst_n`` is stretched to 16 cycles in the clock and reset unit.
     - ``+test=resets`` with a one-cycle pulse during an access
   * - R16
     - A forced scrub slot takes a bank that issue had planned for a group,
       but stage 4 does not count it, so stages 1 to 3 move on and a group is
       lost or issued twice.
     - serious
     - The forced slot counts as one more stage 4 cycle of the beat it holds.
     - issue message model, and ``+test=aging`` with a forced scrub slot
       under load
   * - R17
     - A group whose descriptors have different classes has no defined
       threshold for its cut decision.
     - minor
     - The cut compares with the threshold of the class of the group's last
       descriptor. Keep lengths use each descriptor's own class.
     - ``+test=hazards``, groups of mixed classes checked against the
       reference model
   * - R18
     - The plan names as forwarding sources every update issued to the bank
       after the group's read was latched. Read literally, this takes a
       younger group issued after G as a source for G, and G's decision then
       differs from the order of issue.
     - minor
     - The sources are the older updates whose write lands on or after the
       edge that latched the group's read.
     - bank pipeline model, and ``+test=hazards``
   * - R19
     - The plan does not say which epoch a group in flight uses. An entry
       last updated in epoch a is looked up by a group issued in epoch a + 1,
       and the epoch turns to a + 2 before the group reaches stage 7. With
       the epoch of stage 7 the group misses and evicts its own flow as
       expired, with the epoch of issue it hits.
     - minor
     - Every group and scrub step carries its issue epoch and uses it both to
       judge expiry and as the age it writes.
     - bank pipeline model (epoch changes with groups in flight), and
       ``+test=aging``
   * - R20
     - Software advances the epoch every 2^15 cycles while one flow keeps a
       bank busy. The bank's scrub pass then needs all of its 128 forced
       slots, 128 x 256 = 2^15 cycles, and its last step falls within a few
       cycles of the next pass's start. One more register on the epoch's
       path would leave index 127 unscrubbed in every pass, and the age wrap
       of R4 returns.
     - minor
     - A software advance waits 3 x 2^14 = 49,152 cycles after the previous
       epoch change, leaving 2^14 cycles of margin.
     - ``+test=aging`` (six advances at the shortest spacing, one bank kept
       busy during a pass)

Power plan after the first top layout
-------------------------------------

The top's first layout dropped 13.9% on its grid against 1.8%, and the power
plan of both levels was changed (Tatting-FCE Specification, Power). The
changed plan was reviewed by a reviewer who had no part in it and was given
the requirements and the plan. The reviewer worked the currents, the spacing
rules, the landing positions under both rows and the reserved bands. These
cases hold:

* 781 mA a rail at full load, 27.9 mA a bump and 0.24 mA a landing site on
  the lattice of 5.508 um that was reviewed (0.12 mA since the lattice was
  halved after run p09);
* the mesh's 1.125 um gaps and the landings' 1.1 um cut-back against the
  1.0 um wide-metal spacing;
* every partition pin in both rows under an M7 strap of its own rail, with
  its V6 cuts;
* no supply shape in a band;
* 28 landings a rail, each over eight straps of its own rail alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At a 0.544 x 0.288 um landing site the generated via is a 2 x 3 array
       of 32 nm cuts spanning 0.372 um, narrower than the 0.544 um M7 strap.
       The kit's deck flags every such cut under V6.M7.AUX.2, which asks a
       V6 cut to be as wide as the M7 above it.
     - major
     - None in the plan. The same via geometry stood on every M7 strap of
       the earlier grid, and the sign-off DRC counts this class among those
       that stock blocks break too.
     - sign-off ``drc`` of runs p09 and t09, and of the closing runs p13
       and t13
   * - P2
     - Every V7 cut under an M8 strap is flagged by V7.M8.AUX.2, since the
       deck measures the vertical edges of M8, a horizontal layer. No
       drawing of V7 avoids it, and the requirements put power on M8 and M9.
     - major
     - None possible in the layout. The class is left to the sign-off DRC's
       comparison with stock blocks.
     - sign-off ``drc`` of runs t09 and t13
   * - P3
     - The derivation gave under 0.1 mV for M7 between an M8 strap and a
       site. With 0.24 mA over up to 3.125 um of 0.737 ohm/um strap it is
       0.3 to 0.55 mV.
     - minor
     - Derivation corrected. The top's path stays near 0.6% of its 1.8%.
     - Tatting-FCE Specification, Power, Derivation
   * - P4
     - The partition's M6 straps stand 0.144 um below the centres that its
       settings name, because the grid's offsets count to a strap's centre.
       In the MX copy the straps therefore do not mirror onto the R0 copy's.
     - minor
     - None needed. Each strap clears the reserved band by at least 0.79 um
       in both rows, and the bands themselves are symmetric in each period.
     - ``make target-m6-bands`` (0 shapes in a band), run p09, and at both
       levels in the closing runs p13 and t13
   * - P5
     - The plan called the sheet resistance of M8 and M9 the kit's. The
       technology LEF gives none and the platform's parasitic set-up stops
       at M7.
     - minor
     - The specification names the figures as those of the sign-off
       analysis.
     - Tatting-FCE Specification, Power, Derivation


ECO for release 1.1
===================

The interface change of release 1.1 (Tatting-FCE Interface, Release 1.1)
and the specification's ECO section were reviewed by reviewers who had no
part in them and were given only the requirements and those two texts. They
worked a clear at each partition in the cycle of a statistics event, a clear
during ``rst_n`` and in the first cycle after it, two clears back to back, a
clear meeting a statistics read and scan shift through what the ECO adds,
and recomputed the plan's cell and net counts, which added up. The rows
below are the faults that they showed, with the change that followed.

Section names in this table are those of release 1.1 (commit 48e80b3). With
the statistics clear in the sources, its interface section is now Statistics
clear and Revisions, and the specification's ECO section is now the
statistics paragraph of Top function and the Revision history.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A scrub eviction, a replay cycle or a drop presented near edge
       A + 2 + c cannot be placed on either side of the clear from the
       ports, so ``STAT_EVICT``, ``STAT_REPLAY`` and ``STAT_DROP`` near a
       clear allow two values.
     - serious
     - The interface defines a value presented on an edge, gives a rule for
       each counter, and states that scrub events are tied to no port edge
       and that exact counts hold where no replay, scrub step or drop falls
       near the clear.
     - ``+test=clear`` (exact counts of all seven counters of every
       partition; ``STAT_REPLAY`` as a range across replayed beats)
   * - E2
     - The two timing rules ("read 0 after edge A + 3 + c" and "count what
       is presented from A + 2 + c") agree only if one register stands
       between the ``stat_*`` outputs and the counters, which no document
       said.
     - major
     - The interface gives the column's input register (a count presented
       on edge e is added on edge e + 2), and the specification says that
       only ``stat_count`` is cleared.
     - ``+test=clear``, whose exact counts fail with the clear one edge
       early or late
   * - E3
     - A beat with two groups on one bank accepted at A - 6 issues them on
       successive cycles, so one group counts and one does not, where
       "later by the cycles of the hold" moved both.
     - major
     - The interface gives each group's edge, n + 7 + i + h.
     - ``+test=clear``, clear among replayed beats (the five event counters
       exact)
   * - E4
     - No write is taken during ``rst_n``, and a clearing write already
       carried into the clk domain was said not to be.
     - major
     - The interface states that a clearing write met by ``rst_n`` ends with
       SLVERR and that the reset clears whatever it cleared.
     - ``+test=clear_reset``
   * - E5
     - A clearing write followed by ``s_axi_aresetn`` before its response had
       no stated outcome.
     - major
     - The interface states that a transferred write clears and its response
       is dropped.
     - ``+test=clear``, a clear met by ``s_axi_aresetn`` in traffic (no
       response, then exact counts of all seven counters of every
       partition)
   * - E6
     - Every counter's increment path now passes the new AND2, and only the
       clear path's timing was given.
     - major
     - The specification gives the worst increment path beside the clear
       path.
     - runs e03 to e06, and the sign-off ``slack`` of the ECO'd top
   * - E7
     - The unit table's columns of logic cells add up to 15,044 and 15,142,
       not the totals, which include the registers.
     - minor
     - A row of registers (6,031 in both).
     - Tatting-FCE Specification, ECO for release 1.1
   * - E8
     - A write that the slave does not perform (``s_axi_wstrb`` other than
       4'hF) would clear if it travelled the column chain, and the decode's
       inputs were not named.
     - major
     - The specification names the 13 decode bits and the interface states
       that a write not performed never enters the chain.
     - ``+test=clear``, clearing writes with strobes 0001 and 1110 in
       traffic (SLVERR, then exact counts of every partition); the slave's
       other SLVERR cases run in ``+test=axi``
   * - E9
     - Counter flops behind a clock gate that opens only on a nonzero
       increment would not take the clear.
     - major
     - The specification states that the counters run on the ungated tree.
     - the ECO'd netlist, in which all 1,792 counter flops hang on leaf nets
       of the ``clk`` tree (run e03)
   * - E10
     - "The write response is given only after the clear has reached all
       four columns" names no edge.
     - minor
     - Replaced by the port-visible rule: a read taken after the response
       follows the clear down the chain.
     - ``+test=clear`` (a read after the response returns counts after the
       clear)
   * - E11
     - A gate ahead of a separate scan mux would shift zeros through the
       counters.
     - minor
     - The specification says that the gate drives the scan cell's
       functional D, ahead of the mux inside ``SDFHx1``.
     - ``make checks-eco`` scan shift through all 36 chains, and the
       sign-off ``equiv`` and ``rtl`` checks
   * - E12
     - The cell target had no room for a repair buffer, and the net target
       mixed nets of 1.0 with new ones.
     - minor
     - The cell target allows 51 repair buffers, and the net plan is split
       into 1,859 nets of 1.0 and the new ones.
     - sign-off ``goals`` of the ECO'd top
   * - E13
     - A clearing write in the first cycle after ``rst_n`` changes no count,
       because no event happens before the sweep ends.
     - minor
     - None in the design. The test checks its response and its export
       stop.
     - ``+test=clear_reset``
   * - E14
     - A register bit of the BIST status synchronizer stuck at 0 (bit 65,
       the fail bit of bank 1 of partition 7) passes the design's own
       testbench.
     - minor
     - None possible in that testbench. A fail bit is set only when a macro
       returns a word that March C- did not write, and with the design's
       SRAM model no sequence at the top's ports can cause that, because the
       collar gives both SRAM ports to the engine for the whole run and keeps
       the SRAM idle in test_mode, where the engine's clock is stopped too.
       An extra testbench with a stuck bit in every SRAM model reaches the
       bit.
     - ``+test=bist_fault`` (extra testbench, every SRAM with a stuck bit)

E14 was not found by the review. It is the one mutant of the sign-off
mutant check that the design's own testbench cannot catch.


Release 2.0: power recovery at full load
========================================

The plan for release 2.0 (Tatting-FCE Specification, Clocks, resets and
modes, Clock gates, and Power, Release 2.0) was reviewed against the
requirements and the rest of the plan by reading, for faults between its
parts in operation, at mode changes and against the budgets. G1 to G4 came
from that reading. D1 to D8 came to light in the design work that followed:
in the layouts, the sign-off runs and the planted faults.

Each planted fault was applied once to a scratch copy by ``make
plant-faults`` and must make its check fail.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Check
     - Result
   * - A bank's stage 6 gate enabled by the beat's valid alone
       (``request_valid``), so a scrub step does not load the stage
     - testbench, ``+test=aging``
     - fails: ``ERROR cycle 49282: record 5901b40034e8000019004006 matches
       no expected record``. The ten other runs pass, since the sweep
       writes the SRAM without the stage.
   * - An SRAM read gate enabled one cycle late
     - testbench, ``+test=workload``
     - fails: ``ERROR cycle 2855: partition 3 beat 36 lane 0 keep_len 64,
       expected 0``. Every run fails.
   * - A register gate whose test enable is tied low, in a copy of the
       routed partition netlist
     - ``make scan-shift`` on that netlist
     - fails: 258 of 258 bits differ on the chain through the gate (a class
       gate of the release 1.1 netlist). On a 2.0 netlist, with a bank's
       landed-write gate planted, chains 0 to 2 fail.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The sign-off's power averages the whole workload run, whose banks are
       read in about 20% of cycles, while the full-load phase reads each in
       about 30%. A gated SRAM then draws about 1.3 mW over the run and 1.85
       mW at full load, so a goal met on the average is missed at full load
       by about 4 mW a partition.
     - serious
     - The power is taken over the full-load phase, 3,101.5 to 8,765.5 ns
       of the workload run (``[power]`` window, ``make power-window``). The
       base was measured again over the same window (runs p17w and t21w:
       69.08 mW a partition, 566.73 mW for the die), and the goals are half
       of those figures.
     - sign-off ``power`` and ``goals`` of both levels in the closing run,
       with the before-and-after tables of the specification
   * - G2
     - A bank stage's gate enabled by a beat's valid never loads the age
       scrub's index on a link idle for four epochs, so an expired cut
       entry is never invalidated, its age matches the epoch again, and the
       flow's next packet is kept at 0 bytes instead of min(L, T).
     - serious
     - Each bank stage's gate is enabled by that stage's own slot valid, a
       descriptor group or a scrub step. The sweep after reset or BIST
       writes through the SRAM's write port and needs no stage register.
     - ``+test=aging`` and the table census after a sweep; the planted
       fault above fails the aging run
   * - G3
     - The locked 0.6% and 1.8% equal each level's share only while the
       workload is the peak. With SRAMs counted at 2.5 mW the peak is about
       1.3 times the gated workload, so a partition at 0.6% would stand near
       0.99% at 1.25 times peak, over its 0.75% share, while the 3% sum
       still passes.
     - minor
     - The project's drop check takes each SRAM at the larger of its
       sign-off power and 2.5 mW, and holds each level to 0.75% and 2.25% at
       1.25 times peak besides the sum.
     - ``make target-ir-drop``; it fails as it must on a report whose
       partition share is over while the sum passes (``make
       checks-bad-inputs``)
   * - G4
     - The plan called BIST ungated while its enables pass the same gates
       after the collar mux, so the BIST power figure (47 mW of SRAM a
       partition) contradicted the design.
     - minor
     - BIST power follows March C-'s one access a cycle, 2.85 mW an SRAM and
       22.8 mW a partition, bounded by the base's 46.72 mW of SRAM at which
       the grid was signed off.
     - Tatting-FCE Specification, Power, BIST power; ``make bist-netlist``
       through the TAP on every macro
   * - D1
     - The floorplan sized the partition's outline from its cell area. With
       the hold muxes behind the gates gone, the die came out 168.48 um wide
       instead of 171.936, the partition lost 47 landing sites a rail, and
       the top's grid had no connection to six partitions (PDN-0233).
     - serious
     - The outline is set to release 1.1's, 171.936 x 84.24 um, and the
       cell-derived figure is only reported.
     - run t22 (failed), every run from p19; sign-off ``goals``
       (``die_area_um2``)
   * - D2
     - The partition's pins were placed from the placement of 2.0's cells,
       which put the descriptor pins at the other end of the north edge.
       The top's global routing grew from 352,000 to 391,000 um and
       overflowed.
     - serious
     - Every pin stands where release 1.1 placed it
       (``flow/fce_partition/pin_placement.tcl``, generated from run p17's
       DEF).
     - run t23 (failed); runs t25 and the closing run route
   * - D3
     - A scan chain ordered by place alone steps between registers of
       different gates in most hops. Their branches share little of the
       clock path, so the derates asked for a hold buffer on most such
       scan inputs: 3,056 hold buffers against 1,571 in release 1.1, and a
       utilization of 55.8% against 54% within one point.
     - major
     - A hop between two gates' registers costs 2 um more in the chain
       order. Hold buffers fell to 1,595 and utilization to 54.4%, and the
       scan wiring rose from 3.12% to 3.92% of the partition's wiring.
     - runs p20 and p21; ``make target-utilization``, ``make
       target-scan-wiring``
   * - D4
     - The simulator evaluates every gated clock in a pass of its own. With
       the gate model's latch written as a scheduled assignment the
       testbench ran three times slower than release 1.1's, and the aging
       run took 140 s.
     - minor
     - The model's latch assigns at once, which is exact for a latch that
       opens while the clock is low. The testbench runs about 2.5 times
       slower than release 1.1's, the aging run 73 s.
     - ``make bench`` times; sign-off ``bench``, ``gatesim`` and
       ``mutants``
   * - D5
     - At full load a slot enters the cutoff unit in every cycle, so its
       five new gates (context, result and final registers) are enabled in
       every cycle of the window and save nothing there.
     - minor
     - None. The gates hold the registers at lower load and when idle, and
       their own power is small. The gate plan gives their saving as 0 at
       full load.
     - ``doc/power_gate_plan.rst``; the power tables of the closing run
   * - D6
     - The partition's timing model reads the descriptor valid paths about
       69 ps better than flat timing (base layouts, ``desc1_valid[2]`` into
       partition 1 at SS). Of that, 44 ps is where the 425 ps input budget
       counts from: through the model the reference register is the one
       nearest the mean arrival of the top's own registers, while flat
       timing takes the mean of all registers, and the partitions' registers
       sit 34 ps after the top's (the tree's partition lead of 18 ps and the
       tap buffers' overshoot), with 8 ps more because flat timing picks its
       reference before it reads the parasitics. The other 25 ps is real:
       the model's setup arcs are written without derates, while flat timing
       derates the partition's data path late and its capture clock early.
     - major
     - The layout keeps its 60 ps margin on the descriptor valid ports'
       input delay. A model written with the partition's derates moves only
       the check arcs and brings the two readings within 0.3 ps when both
       count from the same reference, but on the base layouts it shows 14
       valid pins failing hold at FF by up to 5.1 ps, which the top would
       have to repair. That change was not made for release 2.0.
     - ``make flat-timing``; open item in the README
   * - D7
     - The top's worst setup path through the record port (``rec_ready``
       into ``u_export.head_data``) closed at +7.3 ps in release 1.1. It
       carries 87 ps of hold buffers that the repair on global routes put on
       the ``pop`` net and at the register inputs, while hold through those
       paths on the final layout is +44.5 ps or more. The rest is the port's
       470 ps budget, the 96-bit hold mux and the select's fanout.
     - minor
     - None in release 2.0. Removing the hold buffers that the final layout
       does not need would recover about 60 ps, by an estimate on release
       1.1's wires.
     - sign-off ``slack`` of the top; open item in the README
   * - D8
     - In func and bist modes the scan bypass registers' gate has its enable
       held at 0 by ``test_mode`` and its test enable at 0 by ``scan_en``,
       so those registers get no clock edge in the timing of those modes.
     - minor
     - None needed. They load only in capture, where ``test_mode`` is 1,
       and shift, where ``scan_en`` is 1, and both modes time them.
     - sign-off ``slack`` and ``clocks`` in shift and capture
