# Tatting-FCE

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter. For
every packet descriptor of the adapter's eight receive streams it decides how
many bytes of the packet are kept: each flow is kept up to the byte threshold
of its class and cut after it. It is built in ASAP7 at 1.06 GHz (943 ps) as
eight copies of one hardened partition, `fce_partition`, each with eight
128 x 64 SRAMs, under the top `tatting_fce`, which holds the AXI4-Lite port,
the timestamp and statistics, the record export and the test controller.

![The routed top of the closing run t26: eight partitions in two rows around the spine](doc/images/tatting_fce_routed.png)

**Release 2.0** recovers power at full load. Every SRAM port clock and every
register group that holds in most cycles is clock gated, with the function,
ports, registers, revision values (`ID` 0x7FCE0003, IDCODE 0x3FCE0A01),
outline, floorplan and limits of release 1.1. Over the workload's full-load
phase a partition draws 29.98 mW against 69.08 mW, and the die
253.13 mW against 566.73 mW, 43.4% and 44.7% of release 1.1's
(goals at most half). The closing `make signoff` ran on commit 824db63 from
a clean checkout and an empty build folder (runs p22 and t26,
`runs/p22-t26-release-2.0.rst`) and gave SIGNOFF PASS
at both levels, and every project check passed (`make signoff` exit 0, 162 minutes). The release runs (`signoff run --release` on that build) gave SIGNOFF PASS
at both levels (partition 29 passed, top 30 passed).

**The releases are 1.0, 1.1 and 2.0**, at their own commits:

| Release | Commit | Function | Rebuild | Runs whose figures it reproduces |
|---|---|---|---|---|
| 1.0 | edc63ef | first release, `ID` 0x7FCE0001, IDCODE 0x1FCE0A01 | `git checkout edc63ef && make signoff` | p13 and t13 (`runs/p13-t13-closing.rst`) |
| 1.1 | 48e80b3 | 1.0 with the statistics clear, `ID` 0x7FCE0002, IDCODE 0x2FCE0A01, made as an ECO on the routed 1.0 top | `git checkout 48e80b3 && make signoff`; the views by `make handoff` (1.1's in `build/eco/tatting_fce/handoff/`) | p14, t14 (1.0 rebuilt) and e07 (the ECO'd top of 1.1), `runs/p14-t14-e07-release-1.1.rst` |
| 2.0 | 824db63 (tag `release-2.0`) | 1.1's function with clock-gated SRAM ports and registers, `ID` 0x7FCE0003, IDCODE 0x3FCE0A01 | `git checkout 824db63 && make signoff`, then `make handoff` on a later commit for the power view | p22 and t26, and the release runs (`runs/p22-t26-release-2.0.rst`) |

Releases 1.0 and 1.1 carry their own README, run records and sign-off
configuration. Release 2.0 is the commit of its closing run, 824db63, whose
sources, flow and sign-off configuration it holds. Its documents, run
records, the script of the hand-off power view, the clock-gating report and
an extra testbench came in later commits on this branch, none of which the
layout reads, so `make signoff` on any of them builds the same layouts (the
flow redoes a stage only when its inputs' content changes).

## Targets and results

Figures come from the closing run of release 2.0 (p22 and t26, `make
signoff` on 824db63) unless another run is named. Power is the sign-off's,
at TT over the workload's full-load phase (3,101.5 to 8,765.5 ns, Tatting-FCE
Specification, Power, Power window), against release 1.1's layouts measured
again over the same window (runs p17w and t21w). Run records are in `runs/`,
the run table in `runs/runs.csv`, and the sign-off figures of the closing run
in `runs/signoff.csv`.

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Partition power at full load | at most half of 1.1's 69.08 mW (34.54 mW) | 29.98 mW (43.4%): SRAMs 14.98, flip-flops 7.55, clock tree 3.36 | met | run p22, sign-off `goals` |
| Die power at full load | at most half of 1.1's 566.73 mW (283.37 mW) | 253.13 mW (44.7%): the top's own 13.29 mW and eight partitions at 29.98 mW | met | run t26, sign-off `goals` |
| Throughput per stream | at least 2.25 descriptors a cycle | 2.407 (slowest stream) | met | bench `+test=workload`, sign-off `goals` |
| Latency, beats held by no replay | at most 10 cycles | 9 | met | bench `+test=workload` |
| Partition, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +12.3 ps, hold +10.2 ps, clock slew 27.1 ps, skew 34.8 ps | met | run p22 |
| Top, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +8.4 ps, hold +7.9 ps, clock slew 39.6 ps, no slew over the limit | met | run t26 |
| Clock-gating checks of every gate | no negative slack, every mode, SS and FF | worst enable setup +125.6 ps (partition, func and bist), hold +95.7 ps (top) | met | `make report-gate-enables` |
| Partition static IR drop | at most 0.6% | 0.373% VDD, 0.363% VSS, fed at its 793 landing sites a rail | met | run p22 |
| Top static IR drop | at most 1.8% | 0.406% VDD, 0.363% VSS with the partitions at 29.98 mW each (253.1 mW) | met | run t26 |
| Static IR drop at 1.25 x peak | 3% a rail summed, 0.75% and 2.25% a level, SRAMs at no less than 2.5 mW | partition 0.544% and 0.529%, top 0.588% and 0.526%, sum 1.132% VDD and 1.055% VSS | met | `make target-ir-drop`, runs p22 and t26 |
| Outline | partition at most 14,700 um2, top at most 136,600 um2 | 171.936 x 84.24 um (14,484 um2), 720.576 x 186.84 um (134,632 um2), as in 1.1 | met | sign-off `goals` |
| Partition utilization | 54%, on the routed partition | 54.4% of the core outside the SRAMs | met | `make targets` |
| Flat timing across the hierarchy | no negative slack | boundary setup +40.9 ps (func and bist, SS), hold +14.8 ps (func and bist, FF) | met | `make flat-timing` |
| Port budgets | 425 / 380 / 470 / 940 ps, TAP 8 ns, scan 2 ns | set in every mode | met | sign-off `sdc` check |
| SLVT share | at most 32% | partition 7.6%, top 7.9%, all 7.7% | met | `make targets` |
| Top channels | at most 10 um | 9.936 um widest | met | `make targets` |
| Chain balance | within one flop; top chains no longer | partition 2,322 to 2,323, top 1,450 to 1,451; all 36 chains shift | met | `make targets`, `make scan-shift` |
| Scan wiring share | under 4% a level | partition 3.92%, top 3.57% (of 288,457 um) | met | `make targets` |
| BIST of every macro, final netlist | under 50,000 cycles | 4,513 cycles, every macro passes | met | `make bist-netlist` |
| Mutants | 1.0's bar: every mutant caught or proved equivalent | partition 29 of 30 and 19 of 20 in control logic (96.7% and 95%; 30 of 30 with the extra testbench of run p22m), top 30 of 30 and 20 of 20 (96.7% and 100% by its own testbench, what a release counts); survivors under Status | not met | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 99.6% and 99.5%, top 99.3% and 99.2% | met | sign-off `coverage` |
| DRC windows checked | at least half of each die | partition 94 of 162 (58.0%) in four draws, all passing; top 278 of 1,387 (20.0%) in one draw | not met at the top | sign-off `drc` with `--seed`, `scripts/drc_windows.py` |
| Partition size | 38,900 placed cells (corrected plan; 28,000 first estimate) | 41,996 placed cells in the sign-off count | see note | run p22 |
| Top size | 29,700 cells of its own after routing (corrected plan; 17,000 first estimate) | 29,222 placed cells in the sign-off count | see note | run t26 |

The specification corrects the planned sizes to the counts of runs p06 and
t08 (Tatting-FCE Specification, Overview), with the reason: 64 SRAMs and the
BIST of 64 macros fix eight banks. The sign-off's placed-cell count includes
the clock tree and repair buffers, which the corrected plan's 38,900 after
placement does not. Nothing was padded or cut.

## Status

Closed:

- Clock gates in the RTL (Tatting-FCE Specification, Clocks, resets and
  modes, Clock gates): each SRAM's `rclk` and `wclk` behind a gate enabled by
  its read or write enable, and register gates with `scan_en` as test enable
  on the bank's pipeline stages (each enabled by its own slot valid), the
  scan bypass registers, the record queue's entries and output register, the
  cutoff unit's context, result and final registers and the top's column
  request, local read and response registers. 87 gates in a partition, 16 at
  the top. Ports, registers and revision values are those of release 1.1.
- The power window (3,101.5 to 8,765.5 ns of the workload run, `make
  power-window`) and the base measured again over it (runs p17w and t21w:
  69.08 mW a partition, 566.73 mW for the die), with the goals of half of
  those in the sign-off configurations.
- Layout: the SRAM gates beside their macros' clock pins and the register
  gates amid their registers; the outline and the pins of release 1.1 kept;
  chains ordered with a cost on each hop between two gates' registers, which
  halved the hold buffers on scan inputs; a routed timing ECO in the
  partition (`runs/p18-t25-clock-gates.rst`).
- SIGNOFF PASS at both levels in one `make signoff` from a clean checkout
  (runs p22 and t26, on 824db63), with the power goals met (29.98 mW a
  partition, 253.13 mW for the die), and every project check on its layouts:
  flat timing across the hierarchy, scan shift through all 36 chains, the
  four-state run, BIST through the TAP on the final netlists and every target
  script, the drop at 1.25 x peak by level and summed among them. Every
  clock-gating check passes in every mode at SS and FF, with the worst enable
  paths read (`make report-gate-enables`, on layouts equal to p22's and
  t26's). Scan shift draws 9.14 mW a partition, against 17.47 mW in 1.1.
- The drop check at 1.25 x peak takes each SRAM at no less than 2.5 mW and
  holds each level to its share (review item G3). Each of the three gate
  faults planted in scratch copies fails its check (`make plant-faults`,
  `doc/design_review.rst`, Release 2.0).
- Release runs of 2.0 at both levels: SIGNOFF PASS (`runs/p22-t26-release-2.0.rst`).
- Partition DRC: four draws (the sign-off's and seeds 2, 3 and 4) cover 94
  of 162 windows (58.0%), all passing (`scripts/drc_windows.py`).

Open items and known limits:

- One mutant of the partition survives every testbench: the scan bypass
  register's load enable inverted (`g_bank[2].u_ram.bypass_load`). It shows
  only in the read data of scan mode, which the testbench does not check
  against a model. A second survivor, an SRAM write gate's enable stuck at 1,
  changes only power; the extra testbench with an SRAM model that fails on a
  port clock edge without an access catches it (run p22m), but extra
  testbenches do not count at a release.
- The top's DRC has been checked on one draw of windows (278 of 1,387). A
  second draw was started and stopped unfinished for lack of time, so the
  goal of half of each die is not met at the top.
- The layout keeps its 60 ps margin on the descriptor valid ports' input
  delay. Its cause was found on release 1.1's layouts (review item D6): the
  partition's timing model carries no derate on its setup arcs (25 ps), and
  flat timing counts the input budget from the mean of all registers while
  the model's reading counts it from the top's own (44 ps). A model written
  with the derates was not adopted, since it shows 14 valid pins failing
  hold at FF by up to 5.1 ps, which the top would have to repair.
- The top's setup margin stays small: +8.4 ps in run t26, on the column
  response chain (`u_column3.rsp_data` into `u_column2.rsp_data`). On
  release 1.1's layouts the worst path, `rec_ready` into
  `u_export.head_data`, carried 87 ps of hold buffers that the repair on
  global routes placed and that the final layout does not need (review item
  D7). Neither was worked on.
- The testbench runs about 2.5 times slower with the gated clocks (59 s in
  the sign-off, against a guide of 40 s), which lengthens the sign-off's
  gate-level, mutant and coverage steps and CI.
- The SRAM model of the kit has a typical timing view only and an empty
  layout; figures through it, power included, are estimates.
- Scan capture is checked by the timing sign-off of the capture mode only;
  no capture pattern has been simulated on the netlists.
- Weaknesses of the testbench, found by reading it, that no run catches:
  a disabled BIST compare (caught only by `+test=bist_fault`), a BIST done
  one cycle early, a BIST clock-gate enable that loses its reset term, the
  AXI request tag, a clearing write in the first cycle after
  `s_axi_aresetn` rises. A register gate that ignores its test enable is
  seen only by the netlist scan-shift check, which fails on it as planted.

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
| power view, TT | `fce_partition_typical_power.lib`: the typical timing view with the sign-off's power at full load (leakage, energy on each `clk` edge) | |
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
308e459, in a clean clone with an empty home folder and with the release
run of the top's sign-off running beside it, it gave 9 passed, 0 failed in
1,035 s (the longest steps: function of the partition 1,028 s, of the top
914 s). Each sign-off step takes six cores, because the gated clocks made
the testbench about 2.5 times slower.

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
| `make power-baseline POWER_RUNS='p22 t26'` | the power tables of the specification, from the sign-off folders under `build/signoff/` and the base |
| `make picture`, `make picture-routed`, `make top-picture`, `make top-picture-routed` | the layout pictures in `doc/images/` |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each (the top after the partition, whose power it reads), the hand-off views and the project's checks; 162 minutes in run p22/t26 |
| `make power-window` | the power window of the sign-off configurations, from a probed copy of the testbench |
| `make report-gate-enables` | the clock-gating checks of every gate by mode, setup at SS and hold at FF, with the worst enable paths |
| `make plant-faults` | the clock-gate faults planted in scratch copies; passes when each check fails |
| `make power-base-summary`, `make power-gate-plan` | the base's power over the window (`doc/power_base.json`) and the saving expected of each gate |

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
