# Tatting-FCE

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter. For
every packet descriptor of the adapter's eight receive streams it decides how
many bytes of the packet are kept: each flow is kept up to the byte threshold
of its class and cut after it. It is built in ASAP7 at 1.06 GHz (943 ps) as
eight copies of one hardened partition, `fce_partition`, each with eight
128 x 64 SRAMs, under the top `tatting_fce`, which holds the AXI4-Lite port,
the timestamp and statistics, the record export and the test controller.

![The routed top of the closing run t21: eight partitions in two rows around the spine](doc/images/tatting_fce_routed.png)

**What this branch builds: release 2.0 in development, signed off, not
released.** The sources hold release 1.1's function (the statistics clear
by `CONTROL` bit 1) in the RTL itself, with the development revision values
`ID` 0x7FCE0003 and TAP IDCODE 0x3FCE0A01. The closing `make signoff` on
commit b7d5ade, from a clean checkout and an empty build folder (runs p17
and t21, `runs/p17-t21-closing.rst`), gave SIGNOFF PASS for `fce_partition`
and for `tatting_fce`, and every project check passed. Later commits change documents,
run records, pictures, the tools' notes and the headings that the power
baseline script writes, nothing that the build reads. Release 2.0 will recover
power at full load; its baseline is in the specification (Tatting-FCE
Specification, Power, Baseline for release 2.0).

**The releases are 1.0 and 1.1**, at their own commits:

| Release | Commit | Function | Rebuild | Runs whose figures it reproduces |
|---|---|---|---|---|
| 1.0 | edc63ef | first release, `ID` 0x7FCE0001, IDCODE 0x1FCE0A01 | `git checkout edc63ef && make signoff` | p13 and t13 (`runs/p13-t13-closing.rst`) |
| 1.1 | 48e80b3 | 1.0 with the statistics clear, `ID` 0x7FCE0002, IDCODE 0x2FCE0A01, made as an ECO on the routed 1.0 top | `git checkout 48e80b3 && make signoff`; the views by `make handoff` (1.1's in `build/eco/tatting_fce/handoff/`) | p14, t14 (1.0 rebuilt) and e07 (the ECO'd top of 1.1), `runs/p14-t14-e07-release-1.1.rst` |

Each release commit carries its own README, run records and sign-off
configuration. Run t14 rebuilt 1.0 with the same final DEF as t13, and runs
p16 and p17 repeated the partition of p14 (same final DEF, MD5 ce069b75). The
specification's Revision history says how each release was made.

## Targets and results

Figures come from the closing run (p17 and t21, `make signoff` on b7d5ade)
unless another run is named. Run records are in `runs/`, the run table in
`runs/runs.csv`, and the sign-off figures of the closing run in
`runs/signoff.csv`.

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Throughput per stream | at least 2.25 descriptors a cycle | 2.407 (slowest stream) | met | bench `+test=workload`, sign-off `goals` |
| Latency, beats held by no replay | at most 10 cycles | 9 | met | bench `+test=workload` |
| Partition, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +16.0 ps, hold +5.6 ps, clock slew 30.1 ps, skew 22.7 ps | met | run p17 |
| Top, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +7.3 ps, hold +6.9 ps, clock slew 40.5 ps, no slew over the limit | met | run t21 |
| Partition static IR drop | at most 0.6% | 0.407% VDD, 0.378% VSS, fed at its 793 landing sites a rail | met | run p17 |
| Top static IR drop | at most 1.8% | 0.473% VDD, 0.412% VSS with the partitions at 66.84 mW each (547.7 mW) | met | run t21 |
| Static IR drop at 1.25 x peak, levels summed | 3% a rail | VDD 1.100%, VSS 0.988% | met | `make target-ir-drop`, runs p17 and t21 |
| Outline | partition at most 14,700 um2, top at most 136,600 um2 | 171.936 x 84.24 um (14,484 um2), 720.576 x 186.84 um (134,632 um2) | met | sign-off `goals` |
| Partition utilization | 54%, on the routed partition | 54.9% of the core outside the SRAMs | met | `make targets` |
| Flat timing across the hierarchy | no negative slack | boundary setup +28.8 ps (func and bist, SS), hold +17.6 ps (shift and capture, FF) | met | `make flat-timing` |
| Port budgets | 425 / 380 / 470 / 940 ps, TAP 8 ns, scan 2 ns | set in every mode | met | sign-off `sdc` check |
| SLVT share | at most 32% | partition 6.0%, top 8.9%, all 6.3% | met | `make targets` |
| Top channels | at most 10 um | 9.936 um widest | met | `make targets` |
| Chain balance | within one flop; top chains no longer | partition 2,322 to 2,323, top 1,450 to 1,451 | met | `make targets`, `make scan-shift` |
| Scan wiring share | under 4% a level | partition 3.80%, top 3.36% (of 285,847 um) | met | `make targets` |
| BIST of every macro, final netlist | under 50,000 cycles | 4,513 cycles, every macro passes | met | `make bist-netlist` |
| Mutants | every mutant caught or proved equivalent | partition 30 of 30 and 20 of 20 in control logic, top 30 of 30 and 20 of 20 (96.7% and 100% by the top's own bench without the extra BIST fault run, which is what a release counts); one more proved equivalent in each set | met | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 99.6% and 99.6%, top 99.3% and 99.2% | met | sign-off `coverage` |
| Partition size | 38,900 placed cells (corrected plan; 28,000 first estimate) | 42,044 placed cells in the sign-off count | see note | run p17 |
| Top size | 29,700 cells of its own after routing (corrected plan; 17,000 first estimate) | 29,326 placed cells in the sign-off count | see note | run t21 |

The specification corrects the planned sizes to the counts of runs p06 and
t08 (Tatting-FCE Specification, Overview), with the reason: 64 SRAMs and the
BIST of 64 macros fix eight banks. The sign-off's placed-cell count includes
the clock tree and repair buffers, which the corrected plan's 38,900 after
placement does not, so the partition reads 8% over it; the top's 29,326 is 1.3% under its 29,700 after routing.
Nothing was padded or cut.

## Status

Closed:

- The sources hold release 1.1's function: RTL, reference model, bench and
  interface tables, with the revision values of 2.0 in the RTL, the model,
  the bench and the interface (Tatting-FCE Interface, Revisions, which gives
  each release's values). What served only the rebuild of 1.1 from 1.0's
  routed top has left this branch; 1.1 rebuilds from its commit.
- The bench runs review items E5 and E8 (`+test=clear`), checks the
  counts of every partition against the model, and gained the checks that
  the coming power work needs: a census of every table entry across a sweep,
  BIST done of each partition in turn through the TAP, and each reset alone
  in mid-traffic. Review item E14 in `doc/design_review.rst` explains why
  the BIST fail-bit mutant cannot be reached through the ports.
- SIGNOFF PASS at both levels in one `make signoff` from a clean checkout
  (runs p17 and t21), and every project check on its layouts: flat timing
  across the hierarchy, scan shift through all 36 chains, the four-state
  run, BIST through the TAP on the final netlists, every target script and
  the summed drop at 1.25 x peak.
- The top's routed ECO stage (`flow/tatting_fce/eco.tcl`, stage `7_eco`),
  which buffers any load pin over the slew limit on the routed wires; in
  runs t16 and t18 it buffered one and two load pins; in run t21 it found none.
- The power baseline for release 2.0 (Tatting-FCE Specification, Power),
  written by `make power-baseline` from the sign-off runs' own power and
  activity files.
- CI back within its 20 minutes (see Building and testing).

Open items and known limits:

- The layout gives the descriptor valid ports a margin of 60 ps on their
  input delay (`flow/tatting_fce/settings.tcl`), because the top's timing
  by the partition's model read their paths into the partitions' ingress at
  least 60 ps better than flat timing: the previous closing run (p16 and
  t18, `runs/p16-t18-closing.rst`) passed sign-off at both levels but
  missed flat timing there by 4.6 ps. Other boundary paths have no such
  margin; flat timing, which the closing run passes, is what checks them.
- The top's scan wiring reads 3.36% (of 285,847 um) against under 4%, after the chains
  were ordered again from the legalized rows (`runs/t15-t17-rolled-in-top.rst`).
  A change that shortens the top's other wiring raises the share.
- The SRAM model of the kit has a typical timing view only and an empty
  layout; figures through it are estimates (Tatting-FCE Specification,
  Budgets, Timing), and the chip's layout must supply its cell.
- Scan mode leaves the tables undefined, so `rst_n` must follow it before
  traffic (Tatting-FCE Specification, Test).
- Scan capture is checked by the timing sign-off of the capture mode only;
  no capture pattern has been simulated on the netlists.
- The sign-off DRC judges a sample of windows: one draw at each level in
  run p17 and t21 (36 of the partition's 162 windows, 278 of the top's
  1,387). The rest of each die has not been checked by the deck.
- One top mutant survives the design's own bench, which a release counts:
  bit 65 of the BIST status synchronizer (`u_test.u_status_sync`) stuck at
  0. Only the extra bench run with a stuck bit in every SRAM
  (`+test=bist_fault`) sets that fail bit and catches it. Through the top's
  ports alone no sequence sets it with the design's SRAM model (review item
  E14). The release bar (85%) passes at 96.7%.
- Weaknesses of the bench, found by reading it (one also by a fault planted
  in a scratch copy), that no run catches yet:
  - the RTL bench never raises `scan_en`, so a clock gate that ignores its
    test enable is seen only by the netlist scan-shift check (`make
    scan-shift`); that fault was not planted;
  - a disabled BIST compare is caught only by `+test=bist_fault`;
  - a BIST done that rises one cycle early passes (the bench waits with a
    margin of three cycles);
  - a BIST clock-gate enable that loses its reset term passed the bench
    when planted, because the bench starts from zeroed flops; it matters
    only from an unknown power-up state;
  - the AXI request tag is not observable at the ports;
  - a clearing write in the first cycle after `s_axi_aresetn` rises has no
    run.
- The bench runs take 44 to 48 s in the sign-off, and the sign-off notes
  that over 40 s makes its gate-level and mutant steps slow.

## Hand-off views

`make handoff` builds every view of both levels from the routed databases,
with the chain and TAP descriptions; nothing built is committed. The
integration notes (`doc/integration.rst`) describe each view and how to use
it. Views of a release come from its own commit (see above).

| View | Partition, in `build/fce_partition/handoff/` | Top, in `build/tatting_fce/handoff/` |
|---|---|---|
| layout | `fce_partition.gds` | `tatting_fce.gds`, the partition's GDS merged in |
| abstract | `fce_partition.lef` | `tatting_fce.lef` |
| netlist, scan inserted | `fce_partition.v` | `tatting_fce.v` |
| timing model, SS, TT and FF | `fce_partition_slow.lib`, `_typical.lib`, `_fast.lib` | `tatting_fce_slow.lib`, `_typical.lib`, `_fast.lib` |
| parasitics, SS, TT and FF | `fce_partition_slow.spef`, `_typical.spef`, `_fast.spef` | `tatting_fce_slow.spef`, `_typical.spef`, `_fast.spef` |
| constraints, one a mode | `fce_partition_func.sdc`, `_bist.sdc`, `_shift.sdc`, `_capture.sdc` | `tatting_fce_func.sdc`, `_bist.sdc`, `_shift.sdc`, `_capture.sdc` |
| chain description | `scan_chains.txt`, 4 chains | `scan_chains.txt`, 36 chains |
| TAP description | | `tap.txt`, IDCODE 0x3FCE0A01 |

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if you want results to
outlive it.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of both levels (lock, design and bench of each
level, mutants of the partition, coverage of the top), the partition's flow
through global placement with its floorplan and scan target check, the
equivalence check of that netlist, the top's synthesis, and early sign-off of
both levels, and ends with a count of passed and failed steps. On commit
e4c8c9f, in a clean clone with an empty home folder and with the closing
run's sign-off of the top running beside it, it gave 9 passed, 0 failed in
617 s (the longest steps: function of the top 615 s, of the partition 526 s).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models and their failing variants |
| `make route`, `make eco`, `make handoff-partition` | the partition to its routed database, its routed ECO and its hand-off views |
| `make top-route`, `make top-eco`, `make top-final`, `make handoff-top` | the top to its routed database, its routed ECO (slew), its final database and GDS, its hand-off views |
| `make report-clock`, `make top-report-clock` | clock insertion delay and skew of each level, per corner |
| `make ir-plan`, `make top-ir-plan` | static drop of each level's grid, the partition with a sign-off run's instance powers, the top on its floorplan with the partitions' power |
| `make handoff` | every view of both levels, with the chain and TAP descriptions |
| `make checks`, `make targets`, `make flat-timing` | the project's own checks |
| `make power-baseline POWER_RUNS='p17 t21'` | the power baseline of the specification, from the sign-off folders under `build/signoff/` |
| `make picture`, `make picture-routed`, `make top-picture`, `make top-picture-routed` | the layout pictures in `doc/images/` |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each (the top after the partition, whose power it reads), the hand-off views and the project's checks; 84 minutes in run p17/t21 |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | partition (`part/`), top (`top/`), wrappers (`lib/`) and the SRAM model (`models/`) |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, directed cases and bad inputs of the checks |
| `model/murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | layout scripts by level and stage, make rules |
| `tools/` | everything that names a tool: synthesis script, command lines, versions |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | the project's own checks, CI steps and the power baseline |
| `doc/`, `runs/` | documents and run records |
