# Tatting-FCE

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter. For
every packet descriptor of the adapter's eight receive streams it decides how
many bytes of the packet are kept: each flow is kept up to the byte threshold
of its class and cut after it. It is built in ASAP7 at 1.06 GHz (943 ps) as
eight copies of one hardened partition, `fce_partition`, each with eight
128 x 64 SRAMs, under the top `tatting_fce`, which holds the AXI4-Lite port,
the timestamp and statistics, the record export and the test controller.

![The routed top of the closing run t13: eight partitions in two rows around the spine](doc/images/tatting_fce_routed.png)

**Both releases are signed off.** The closing `make signoff` of release 1.1
(runs p14, t14 and e07, commit 48e80b3, from a clean checkout and an empty
build folder) rebuilt release 1.0 at both levels and the ECO of release 1.1
on the routed 1.0 top, and gave SIGNOFF PASS for `fce_partition`, for
`tatting_fce` of release 1.0 and for the ECO'd `tatting_fce` of release 1.1
(`runs/p14-t14-e07-release-1.1.rst`), and every one of the project's checks
passed on both tops. Release 1.0 stays as signed off in
runs p13 and t13 (commit edc63ef), and the same run rebuilt it exactly.

## Release 1.1

Release 1.1 is commit 48e80b3, whose figures come from the closing `make
signoff` on that commit (runs p14, t14 and e07) and whose release runs used
that run's build; the commits after it change documents, run records, the
picture of the ECO's cells and one make target's name (`top-eco`) only.
Release 1.1 is release 1.0 with one functional change, made by the ECO
route: `CONTROL` bit 1 clears every statistics counter of every partition,
`ID` reads 0x7FCE0002 and the TAP IDCODE is 0x2FCE0A01 (Tatting-FCE
Interface, Release 1.1). The committed RTL, bench and scripts of 1.0 stay
as they were, so `make` still builds 1.0. The RTL, reference-model and
bench change is one patch, `eco/release-1.1.patch`, which make applies to a
copy under `build/eco/src`. The ECO itself is a scripted stage on the
routed 1.0 top (`flow/tatting_fce/eco.tcl`, `make top-eco`): 2,049 cells placed
on free sites next to the pins that they serve, no 1.0 cell moved, and the
touched nets rerouted. Its sign-off configuration is
`signoff/tatting_fce_eco.toml`, with the locked limits, a `[frozen]` table
whose start is the rebuilt 1.0 top, and its own targets on cells added,
cells moved and nets rerouted (Tatting-FCE Specification, ECO for release
1.1). The trials are recorded in `runs/e01-e03-eco-clear-path.rst` and
`runs/e04-e06-eco-slews.rst`.

![Cells that the ECO of release 1.1 added (red), over the eight partitions](doc/images/tatting_fce_eco_cells.svg)

The picture is drawn by `make eco-picture` (`scripts/eco_picture.py`) from
the ECO'd DEF, which equals that of run e07.

| Level | `make signoff` on 48e80b3 (with `--record`) | `signoff run --release` |
|---|---|---|
| `fce_partition` | SIGNOFF PASS, 28 passed, 6 not applicable (p14) | SIGNOFF PASS, 29 passed (record included) |
| `tatting_fce`, release 1.0 | SIGNOFF PASS, 29 passed, 5 not applicable (t14) | see Release 1.0 |
| `tatting_fce`, release 1.1 (`signoff/tatting_fce_eco.toml`) | SIGNOFF PASS, 30 passed, 4 not applicable (e07) | SIGNOFF PASS, 31 passed (record included) |

| Target of release 1.1 | Specification | Measured (run e07) | Status |
|---|---|---|---|
| Top, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +30.7 ps, hold +3.6 ps, clock slew 43.9 ps | met |
| Cells added | at most 2,100 (2,049 planned) | 2,049 | met |
| Cells moved | 0 | 0 (none removed or resized) | met |
| Nets rerouted | at most 6,500 (3,908 planned, two thirds more for neighbours) | 5,899 | met |
| Top static IR drop | at most 1.8% | 0.431% VDD, 0.398% VSS at 548.1 mW | met |
| Equivalence | ECO'd netlist equal to the resynthesized patched RTL and to the patched Verilog | `equiv` and `rtl` passed | met |
| Mutants and coverage on the patched design | the bars of 1.0 or better | 100% and 100% (96.7% and 100% by the design's own bench); 99.3% lines, 99.2% branches | met |
| DRC beyond the stock rules | none | 0 in three draws, about 540 of 1,387 windows | met on the windows drawn |
| Project checks on the ECO'd top | as for 1.0 | all passed: scan shift through all 36 chains, four-state 0 unknown cycles, BIST 4,513 cycles, flat timing at the boundary +36.9 ps setup and +16.5 ps hold, summed drop at 1.25 x peak 1.048% VDD and 0.971% VSS, SLVT 5.4% of the top, scan wiring 3.41%, chains 2,322 to 2,323 and top chains at most 1,451 | met |

The ECO's figures before and after, in one table with 1.0's, are in the run
record. The hand-off views of release 1.1 are written beside those of 1.0
(see Hand-off views).

## Release 1.0

Release 1.0 is commit edc63ef, whose figures come from the closing `make
signoff` on that commit (runs p13 and t13, `runs/p13-t13-closing.rst`). The
RTL is the freeze of commit 0ed50dc. The commits after edc63ef leave the
RTL, bench and layout scripts of 1.0 as they were. They move the top's modes,
macros and exceptions into `signoff/tatting_fce.common.toml`, which both
tops' configurations include, let the project's checks read a second top,
and add release 1.1 beside 1.0. Run t14 rebuilt release 1.0 from commit
48e80b3 with the same final DEF and the same sign-off figures as t13.

| Level | `make signoff` (with `--record`) | `signoff run --release` |
|---|---|---|
| `fce_partition` | SIGNOFF PASS, 28 passed, 6 not applicable | SIGNOFF PASS, 29 passed (record included) |
| `tatting_fce` | SIGNOFF PASS, 29 passed, 5 not applicable | SIGNOFF PASS, 30 passed (record included) |

The release runs used the closing run's build and its recorded figures.
Checks that had nothing to judge: `frozen` (nothing is frozen), `antenna`
(the kit has no antenna rules), `rebuilt` (no committed view), `faults` (no
fault of the project's own is listed), and at the partition `levels` (it
holds no hardened block). The sign-off DRC runs the kit's deck on a sample
of windows (36 of 162 at the partition, 278 of 1,387 at the top) and does
not judge the markers in the rules that the kit's own stock blocks break
(15,197 and 713,196 markers); it found no other marker.

## Targets and results

Figures come from the closing run unless another run is named: `make
signoff` on commit edc63ef, whose RTL is the freeze of commit 0ed50dc. Run
records are in `runs/` (p13 and t13 for the closing run), the run table in
`runs/runs.csv`, and the sign-off figures in `runs/signoff.csv`.

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Throughput per stream | at least 2.25 descriptors a cycle | 2.407 (slowest stream) | met | bench `+test=workload`, runs p13 and t13 |
| Latency, beats held by no replay | at most 10 cycles | 9 | met | bench `+test=workload` |
| Partition, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +16.0 ps, hold +5.6 ps, clock slew 30.1 ps, skew 22.7 ps | met | run p13 |
| Top, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +60.8 ps, hold +3.4 ps, clock slew 43.9 ps, no slew over the limit | met | run t13 |
| Partition static IR drop | at most 0.6% | 0.407% VDD, 0.378% VSS, fed at its 793 landing sites a rail | met | run p13 |
| Top static IR drop | at most 1.8% | 0.431% VDD, 0.398% VSS with the partitions at 66.84 mW each (548.0 mW) | met | run t13 |
| Static IR drop at 1.25 x peak, levels summed | 3% a rail | VDD 1.048%, VSS 0.971% | met | `make target-ir-drop`, runs p13 and t13 |
| Outline | partition at most 14,700 um2, top at most 136,600 um2 | 171.936 x 84.24 um (14,484 um2), 720.576 x 186.84 um (134,632 um2) | met | sign-off `goals` |
| Partition utilization | 54%, on the routed partition | 54.9% of the core outside the SRAMs | met | `make targets` |
| Flat timing across the hierarchy | no negative slack | boundary setup +36.9 ps (func and bist, SS), hold +16.5 ps (FF) | met | `make flat-timing` |
| Port budgets | 425 / 380 / 470 / 940 ps, TAP 8 ns, scan 2 ns | set in every mode | met | sign-off `sdc` check |
| SLVT share | at most 32% | partition 6.0%, top 5.7%, all 6.0% | met | `make targets` |
| Top channels | at most 10 um | 9.936 um widest | met | `make targets` |
| Chain balance | within one flop; top chains no longer | partition 2,322 to 2,323, top 1,450 to 1,451 | met | `make targets`, `make scan-shift` |
| Scan wiring share | under 4% a level | partition 3.80%, top 3.50% | met | `make targets` |
| BIST of every macro, final netlist | under 50,000 cycles | 4,513 cycles, 64 of 64 pass | met | `make bist-netlist` |
| Mutants | every mutant caught or proved equivalent | partition 30 of 30 and 20 of 20 in control logic, top 30 of 30 and 20 of 20 (96.7% and 100% by the top's own bench without the extra BIST fault run, which is what a release counts); one more proved equivalent in the partition's first set and in each of the top's | met | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 99.6% and 99.6%, top 99.3% and 99.2% | met | sign-off `coverage` |
| Partition size | 38,900 placed cells (corrected plan; 28,000 first estimate) | 42,044 placed cells in the sign-off count | see note | run p13 |
| Top size | 29,700 cells of its own after routing (corrected plan; 17,000 first estimate) | 30,110 placed cells in the sign-off count | see note | run t13 |

The specification corrects the planned sizes to the counts of runs p06 and
t08 (Tatting-FCE Specification, Overview), with the reason: 64 SRAMs and the
BIST of 64 macros fix eight banks. The sign-off's placed-cell count includes
the clock tree and repair buffers, which the corrected plan's 38,900 after
placement does not, so the partition reads 8% over it; the top's 30,110 is
1.4% over its 29,700 after routing. Nothing was padded or cut.

## Status

Closed:

- RTL of both levels, frozen at commit 0ed50dc (`runs/rtl-freeze.rst`), with
  the specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
  the review table (`doc/design_review.rst`), which includes the review of
  the changed power plan.
- Murphi models of the issue messages and the bank pipeline (`make model`,
  outside CI), whose counterexamples run as testbench cases.
- The self-checking testbench, with every mutant caught or proved
  equivalent at both levels when the extra BIST fault run counts (see the
  open items for the one that the design's own bench misses).
- SIGNOFF PASS at both levels in one `make signoff` from a clean checkout
  (runs p13 and t13), and every project check on its layouts: flat timing,
  scan shift through all 36 chains, the four-state run, BIST through the TAP
  on the final netlists, and every target script.
- The 54% outline at both levels, sized on the routed cell area.
- Static IR drop at both levels. The partition's supply pins are the landing
  sites of the top's M7, every 2.754 um a rail; the top's M8 and M9 are 2.0 um
  every 6.25 um a rail; each bump lands on eight M9 straps of its own rail
  and is fed over them (Tatting-FCE Specification, Power).
- Hand-off views of both levels, with the chain and TAP descriptions
  generated from the stitched databases: the closing run built them through
  the three targets that `make handoff` runs.
- Release 1.1 by the ECO route: the patch in `eco/`, the ECO stage on the
  rebuilt 1.0 top, its own sign-off configuration with `[frozen]` and
  targets, SIGNOFF PASS in the closing run (e07) and in its release run,
  every project check on the ECO'd top, its hand-off views beside 1.0's
  (`make handoff-eco`), the specification's ECO section, the interface's
  Release 1.1 section and its review (E1 to E13 in `doc/design_review.rst`).
  Review items E5 and E8 (a clearing write whose response `s_axi_aresetn`
  drops, and one that the slave does not perform) are now covered by the
  `+test=clear` run, which the release 1.1 runs predate.
- The power breakdown of the partition by group of cells (Tatting-FCE
  Specification, Power) and the reading of the top's 189 ps clock skew
  (integration notes, Clock skew).

Open items and known limits:

- The SRAM model of the kit has a typical timing view only and an empty
  layout; figures through it are estimates (Tatting-FCE Specification,
  Budgets, Timing), and the chip's layout must supply its cell.
- Scan mode leaves the tables undefined, so `rst_n` must follow it before
  traffic (Tatting-FCE Specification, Test).
- Scan capture is checked by the timing sign-off of the capture mode only;
  no capture pattern has been simulated on the netlists.
- The sign-off DRC judges a sample of windows. On the partition one draw
  has run (36 of its 162 windows), and on the 1.0 top one draw (278 of
  1,387). On the ECO'd top three draws have run on its layout, the default
  one and `--seed 2` and `--seed 3` (each 278 windows, no marker beyond the
  stock rules); by the positions of the windows' input files they cover
  about 540 distinct windows, 39% of the die. The rest of each die has not
  been checked by the deck.
- One top mutant survives the design's own bench, which a release counts,
  in both releases: bit 65 of the BIST status synchronizer
  (`u_test.u_status_sync`) stuck at 0 (`rtl/lib/fce_sync.v`, line 15). Only
  the extra bench run with a stuck bit in every SRAM (`+test=bist_fault`)
  sets that fail bit and catches it. The release bar (85%) passed at 96.7%.
  A run of the design's own bench that holds one SRAM's read data at 0
  during BIST and reads the fail bit through the TAP caught the mutant,
  planted by hand in a scratch copy, but the sign-off's design check rejects a bench that reaches
  inside the design (`bench/inside`), so it is not in the bench. Through
  the top's ports alone no sequence sets that fail bit with the design's
  SRAM model (review item E14), so the extra bench remains its test.
- Hold at the top is +3.4 ps (1.0) and +3.6 ps (1.1) at its worst corner in
  sign-off, where the partitions count by their timing models; across the
  boundary, flat timing gives +16.5 ps. Setup at the top of 1.1 is +30.7 ps,
  against +60.8 ps in 1.0, on a counter's increment path, which the clear's
  gate lengthens.

## Hand-off views

`make handoff` builds every view of both levels and of release 1.1's top
from the routed databases, with the chain and TAP descriptions; nothing
built is committed. The partition serves both releases. The
integration notes (`doc/integration.rst`) describe each view and how to use
it.

| View | Partition, in `build/fce_partition/handoff/` | Top 1.0, in `build/tatting_fce/handoff/` | Top 1.1, in `build/eco/tatting_fce/handoff/` |
|---|---|---|---|
| layout | `fce_partition.gds` | `tatting_fce.gds`, the partition's GDS merged in | `tatting_fce.gds`, differs |
| abstract | `fce_partition.lef` | `tatting_fce.lef` | `tatting_fce.lef`, the same |
| netlist, scan inserted | `fce_partition.v` | `tatting_fce.v` | `tatting_fce.v`, differs |
| timing model, SS, TT and FF | `fce_partition_slow.lib`, `_typical.lib`, `_fast.lib` | `tatting_fce_slow.lib`, `_typical.lib`, `_fast.lib` | same names and arcs, other figures |
| parasitics, SS, TT and FF | `fce_partition_slow.spef`, `_typical.spef`, `_fast.spef` | `tatting_fce_slow.spef`, `_typical.spef`, `_fast.spef` | same names, differ |
| constraints, one a mode | `fce_partition_func.sdc`, `_bist.sdc`, `_shift.sdc`, `_capture.sdc` | `tatting_fce_func.sdc`, `_bist.sdc`, `_shift.sdc`, `_capture.sdc` | the same |
| chain description | `scan_chains.txt`, 4 chains | `scan_chains.txt`, 36 chains | the same chains |
| TAP description | | `tap.txt` | `tap.txt`, IDCODE 0x2FCE0A01 |

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if you want results to
outlive it.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of both levels (lock, design and bench of each
level, mutants of the partition, coverage of the top) and of release 1.1's
top on its patched copy (lock, design, bench, mutants and coverage), the partition's flow
through global placement with its floorplan and scan target check, the
equivalence check of that netlist, the top's synthesis, and early sign-off of
both levels, and ends with a count of passed and failed steps. On commit
ab61777, whose scripts are those of edc63ef, in a clean clone with an empty
home folder, it gave 9 passed, 0 failed in about 20 minutes. With the steps
of release 1.1, on commit fb9e04b in the same way, it gave 11 passed, 0
failed in about 28 minutes, over its 20-minute aim: the release 1.1
function step (lock, design, bench, mutants and coverage of the ECO's
configuration, four cores) took 1,306 s, most of it in mutants.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models and their failing variants |
| `make route`, `make eco`, `make handoff-partition` | the partition to its routed database, ECO and hand-off views |
| `make top-route`, `make top-final`, `make handoff-top` | the top to its routed database, GDS and hand-off views |
| `make report-clock`, `make top-report-clock` | clock insertion delay and skew of each level, per corner |
| `make ir-plan`, `make top-ir-plan` | static drop of each level's grid, the partition with a sign-off run's instance powers, the top on its floorplan with the partitions' power |
| `make handoff` | every view of both levels, with the chain and TAP descriptions |
| `make checks`, `make targets`, `make flat-timing` | the project's own checks |
| `make picture`, `make picture-routed`, `make top-picture`, `make top-picture-routed` | the layout pictures in `doc/images/` |
| `make eco-source`, `make top-eco`, `make eco-final`, `make handoff-eco` | release 1.1: the patched copy of the sources, the ECO on the routed 1.0 top, its final database and GDS, its hand-off views |
| `make signoff-eco`, `make checks-eco`, `make eco-picture` | sign-off of the ECO'd top, the project's checks on it, the picture of its added cells |
| `make signoff` | both levels of release 1.0 and the ECO of release 1.1 from a clean checkout to GDS, sign-off of all three (both tops after the partition, whose power they read), the hand-off views and the checks on both tops, about three and a half hours |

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
| `scripts/` | the project's own checks and CI steps |
| `doc/`, `runs/` | documents and run records |
