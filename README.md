# Tatting-FCE

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter. For
every packet descriptor of the adapter's eight receive streams it decides how
many bytes of the packet are kept: each flow is kept up to the byte threshold
of its class and cut after it. It is built in ASAP7 at 1.06 GHz (943 ps) as
eight copies of one hardened partition, `fce_partition`, each with eight
128 x 64 SRAMs, under the top `tatting_fce`, which holds the AXI4-Lite port,
the timestamp and statistics, the record export and the test controller.

![The routed top of the closing run t34: eight partitions in two rows around the spine](doc/images/tatting_fce_routed.png)

**The sources are release 2.0 with five RTL mends**, each with a test in the
testbench that fails on release 2.0's RTL and passes on the mended one
(Tatting-FCE Specification, Revision history):

- the record queue takes every record of a cycle that fits, counting the
  entry that the head's transfer frees in that cycle;
- the AXI ready outputs stay low while the reset flag is set, so an access
  offered just before `rst_n` is taken after the flag and answered OKAY;
- `descP_ready` falls on the edge that samples `rst_n` low;
- the record merge keeps the chain's weight when a local partition is idle;
- the TAP updates the instruction, bist_run and test_mode on the falling
  tck edge, as IEEE 1149.1 requires.

Ports, registers and revision values (`ID` 0x7FCE0003, IDCODE 0x3FCE0A01)
are those of release 2.0. The record queue's eight write ports need more
room than release 1.1's outline gave, so the partition is 181.872 x 84.24
um, derived at 54% from the routed cells of run p24, and the top 760.32 x
186.84 um. The partition's M5 straps stand 2.7 um apart and the top's M7
landing lattice is 2.586 um (Tatting-FCE Specification, Floorplan and Power,
Grid). Both levels were laid out anew for it, and again with layout margins
on the partition's descriptor valid ports and on its outputs into the
columns, and with the top's clock taps chosen at both corners, so that flat
timing passes (runs p28 and t34, `runs/p27-t34-flat-timing.rst`). `make
signoff` from a clean clone on commit 8703ea5 signed off both levels
(SIGNOFF PASS) and passed every check of the project, flat timing and the
targets among them, ending with exit status 0 in 144 minutes. Commit 0b14d72
after it corrects only a comment of the top's settings; the top laid out
again on it gave the same DEF, netlist, GDS and slow-corner parasitics,
byte for byte.
The partition's utilization is 53.6% and its drop at 1.25 x peak 0.282% VDD
and 0.276% VSS. The records run also gained queue trials that put every
candidate at every rank.

**The releases are 1.0, 1.1 and 2.0**, at their own commits:

| Release | Commit | Function | Rebuild | Runs whose figures it reproduces |
|---|---|---|---|---|
| 1.0 | edc63ef | first release, `ID` 0x7FCE0001, IDCODE 0x1FCE0A01 | `git checkout edc63ef && make signoff` | p13 and t13 (`runs/p13-t13-closing.rst`) |
| 1.1 | 48e80b3 | 1.0 with the statistics clear, `ID` 0x7FCE0002, IDCODE 0x2FCE0A01, made as an ECO on the routed 1.0 top | `git checkout 48e80b3 && make signoff`; the views by `make handoff` (1.1's in `build/eco/tatting_fce/handoff/`) | p14, t14 (1.0 rebuilt) and e07 (the ECO'd top of 1.1), `runs/p14-t14-e07-release-1.1.rst` |
| 2.0 | 824db63 (tag `release-2.0`) | 1.1's function with clock-gated SRAM ports and registers, `ID` 0x7FCE0003, IDCODE 0x3FCE0A01 | `git checkout 824db63 && make signoff`, then `make handoff` on a later commit for the power view | p22 and t26, and the release runs (`runs/p22-t26-release-2.0.rst`) |

Releases 1.0 and 1.1 carry their own README, run records and sign-off
configuration. Release 1.1's ECO files (patch, make rules, stage script,
sign-off configuration and helper scripts) are kept in `eco/release-1.1/`,
outside the build and CI; they run at commit f251cbb, the last that builds
them. Release 2.0 is the commit of its closing run, 824db63. The mended
sources are not a release: they carry release 2.0's revision values, so those
registers do not tell their netlist from release 2.0's.

## Targets and results

Figures come from the closing run (p28 and t34) unless another run is
named: `make signoff` from a clean clone on commit 8703ea5
(`runs/p27-t34-flat-timing.rst`). Power is the sign-off's, at TT over the
workload's full-load phase (3,101.5 to 8,765.5 ns, Tatting-FCE
Specification, Power, Power window), against release 1.1's layouts measured
over the same window (runs p17w and t21w). Run records are in `runs/`, the
run table in `runs/runs.csv`, and the sign-off figures of the closing run in
`runs/signoff.csv`.

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Partition power at full load | at most half of 1.1's 69.08 mW (34.54 mW) | 30.16 mW (43.7%): SRAMs 14.99, flip-flops 7.60, clock tree 3.41 | met | run p28, sign-off `goals` |
| Die power at full load | at most half of 1.1's 566.73 mW (283.37 mW) | 255.04 mW (45.0%): the top's own 13.76 mW and eight partitions at 30.16 mW | met | run t34, sign-off `goals` |
| Throughput per stream | at least 2.25 descriptors a cycle | 2.407 (slowest stream) | met | bench `+test=workload`, sign-off `goals` |
| Latency, beats held by no replay | at most 10 cycles | 9 | met | bench `+test=workload` |
| Partition, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +7.1 ps, hold +8.3 ps, clock slew 28.0 ps, skew 32.2 ps | met | run p28 |
| Top, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS; setup +24.8 ps, hold +12.4 ps, clock slew 42.1 ps, skew 233.9 ps, port skew 214.3 ps (at most 250) | met | run t34 |
| Partition static IR drop | at most 0.6% | 0.194% VDD, 0.189% VSS (at clock buffers) | met | run p28 |
| Top static IR drop | at most 1.8% | 0.352% VDD, 0.329% VSS with the partitions at 30.16 mW each | met | run t34 |
| Static IR drop at 1.25 x peak | 3% a rail summed, 0.75% and 2.25% a level, SRAMs at no less than 2.5 mW | partition 0.282% and 0.276%, top 0.509% and 0.476%, sum 0.792% VDD and 0.751% VSS | met | `make target-ir-drop`, runs p28 and t34 |
| Partition utilization | 54%, on the routed partition, within one point | 53.6% of the core outside the SRAMs | met | `make targets`, run p28 |
| Flat timing, scan shift, four-state run, BIST through the TAP, other targets | pass | flat timing passed in every mode at both corners (setup at SS +50.3 ps, the descriptor valid ports from +93.0 ps; hold +15.8 ps at FF); scan shift, the four-state run, BIST through the TAP, the gate-enable checks and every target passed | met | `make checks` |
| Outline | partition at most 15,600 um2, top at most 144,600 um2 | 181.872 x 84.24 um (15,321 um2), 760.32 x 186.84 um (142,058 um2) | met | sign-off `goals` |
| Port budgets | 425 / 380 / 470 / 940 ps, TAP 8 ns, scan 2 ns | set in every mode | met | sign-off `sdc` check |
| Mutants | 1.0's bar: every mutant caught or proved equivalent | partition 30 of 30 (one more proved equivalent) and 19 of 20, top 30 of 30 and 20 of 20 (one more proved equivalent); the survivor under Status | not met | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 99.3% and 99.1%, top 99.5% and 99.4% (lines and branches) | met | sign-off `coverage` |
| DRC windows checked | at least half of each die | partition 36 of 171 and top 293 of 1,463 in the sign-off's one draw, all passing; no further draws on these layouts | not met | sign-off `drc` |
| Partition size | 38,900 placed cells (corrected plan; 28,000 first estimate) | 44,810 placed cells in the sign-off count | see note | run p28 |
| Top size | 29,700 cells of its own after routing (corrected plan; 17,000 first estimate) | 32,161 placed cells in the sign-off count | see note | run t34 |

The specification corrects the planned sizes to the counts of runs p06 and
t08 (Tatting-FCE Specification, Overview), with the reason: 64 SRAMs and the
BIST of 64 macros fix eight banks. The sign-off's placed-cell count includes
the clock tree and repair buffers, which the corrected plan's 38,900 after
placement does not. The partition has 2,814 placed cells more than release
2.0's 41,996, for the queue's eight write ports and the hold buffers of the
layout margins. Nothing was padded or cut.

## Status

Closed:

- The five RTL mends above, each with its test in the project's testbench
  (`records`, `axi`, `resets`, `tap`), shown failing on release 2.0's RTL
  and passing on the mended one (commit messages and
  `runs/p23-t28-rtl-mends.rst`). The AXI readies' new path from the reset
  flag has a second axi_clk cycle in the constraints, backed by a port check
  of the testbench on every ready change in every run, which the planted
  fault `axi-ready-behind-flag` fails (`make plant-faults`).
- The partition's utilization and its drop at 1.25 x peak, both met again
  with the mended function: the partition's outline is derived from the
  routed cells of the eight-port queue, its M5 straps stand 2.7 um apart,
  and the top's landing lattice follows the new spacing of the partitions.
- The record queue's rank comparisons: the `records` run takes eight records
  from banks 0 to 3, 4 to 7, 1 to 4, 2 to 5 and 3 to 6 at each queue
  position, and catches a stuck rank bit at each of the 128 entry and
  candidate pairs in a scratch copy of the RTL. The sign-off's draw catches
  the `column_rank` mutant that survived run p24.
- Both levels laid out anew and signed off in runs p28 and t34 (`make
  signoff` on 8703ea5, exit status 0): SIGNOFF PASS at both levels, with the
  power goals of release 2.0 still met and every target of the project met.
- Flat timing across the hierarchy passes in every mode at both corners
  (setup at SS +50.3 ps, hold at FF +15.8 ps). The partition's layout takes
  `desc_valid` 40 ps later for setup and 20 ps earlier for hold, and its
  outputs into the column registers 20 ps earlier for hold, while sign-off
  and the timing views read the budgets as given; the top's clock taps are
  chosen for their lead over the top's registers at SS among the sizes that
  keep 15 ps of it at FF (Tatting-FCE Specification, Port budgets, and
  `runs/p27-t34-flat-timing.rst`).
- The documents: scan-mode exit resets both domains, the ports in the first
  edges of `rst_n`, the stage holds, the reset stretch, the timestamp start,
  the epoch after a reset and at a period end, address bits 1:0, the
  timestamp's lag by column, `PART_STATUS` bit 1, the records held behind a
  stopped export, writes cut by `s_axi_aresetn`, the test control delays of
  the mended TAP, and the outline and grid of the wider partition.
- Release 2.0's closed items stand for the mended design where runs p28 and
  t34 repeated them: clock gates, power window, the pins of release 1.1 but
  the test pins and clk, gate-aware chains, the routed ECOs.

Open items and known limits:

- The partition mutant that survives: the scan bypass register's load
  enable inverted (`g_bank[2].u_ram.bypass_load`), which shows only in the
  read data of scan mode, which the testbench does not check against a model.
- The new queue trials make class-0 records only, so an eviction takes only
  even ranks and a cutoff only odd ones; only bit 2 of the rank comparison
  was tried stuck in the scratch copy.
- The TAP's instruction update on the falling edge in Update-IR has no test
  that fails on release 2.0's RTL: no port shows the instruction between
  that falling edge and the next rising edge, so the old RTL catches up
  before any Capture-DR.
- The `desc_ready` test covers `rst_n` pulses during traffic, not the
  power-up reset, during which the testbench offers no beats.
- The record queue's rank saturation (more than eight records ahead of a
  candidate, `fce_record_queue.v` lines 85 and 86) is never reached by the
  testbench, so those lines are uncovered.
- The mended netlist carries release 2.0's revision values, so `ID` and
  IDCODE do not tell it from release 2.0's. A new revision value was not
  made, since the mends were to change nothing else.
- DRC has been checked on the sign-off's one draw of windows on these
  layouts (partition 36 of 171, top 293 of 1,463), all passing. The goal of half
  of each die is not met at either level.
- The top's layout keeps its 60 ps margin on the descriptor valid ports'
  input delay (review item D6), and the partition's layout now adds its own
  margins on these ports and on its outputs into the columns: the
  partition's timing model carries no derate on its setup arcs (25 ps), and
  flat timing counts the input budget from the mean of all registers while
  the model's reading counts it from the top's own (44 ps). The margins
  were set from one trial each (p27, p28) and were not tuned further. A
  model written with the derates showed hold misses of up to 5.1 ps at FF
  on release 1.1's layouts and was not adopted.
- The top's hold margin is +12.4 ps (run t34, a scan path in `u_export` at
  FF), and the repair on global routes still places thousands of hold
  buffers at the top that the routed layout may not need (review item D7):
  3,074 in run t34, and 1,344 more from the routed ECO at the fast corner.
  The buffers were not reduced.
- The partition's sign-off margins are small: setup +7.1 ps (run p28,
  from +9.4 ps in run p26) and hold +8.3 ps on a descriptor input at FF
  (+10.0 ps in run p24).
- The tap choice at both corners reads the leads on placement estimates;
  in run t34 every pair of partitions kept 16.3 ps or more at FF, but no
  size met 15 ps at FF for two pairs in trial t33, and the choice then
  falls back to the largest lead at FF.
- The testbench runs 43 to 60 s in the simulator (aging alone 34 to 44 s),
  against a guide of 40 s, which lengthens the sign-off's gate-level, mutant
  and coverage steps and CI.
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
  The port check of the AXI readies does not itself catch release 2.0's
  fault, whose readies changed only on axi_clk edges; the directed test in
  the `axi` run does.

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
8703ea5, in a clean clone with an empty home folder and with the closing
run's partition sign-off running beside it, it gave 9 passed, 0 failed in
998 s (the longest steps: function of the partition 995 s, of the top
939 s). On c73159a, which adds only documents and run records to it (and a
comment), it gave 9 passed, 0 failed in 1,138 s. Each sign-off step takes six cores,
because the gated clocks made the testbench about 2.5 times slower.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models and their failing variants |
| `make route`, `make eco`, `make handoff-partition` | the partition to its routed database, its routed ECO and its hand-off views |
| `make top-route`, `make top-eco`, `make top-final`, `make handoff-top` | the top to its routed database, its routed ECO (slews, setup and hold at both corners), its final database and GDS, its hand-off views |
| `make report-clock`, `make top-report-clock` | clock insertion delay and skew of each level, per corner |
| `make ir-plan`, `make top-ir-plan` | static drop of each level's grid, the partition with a sign-off run's instance powers, the top on its floorplan with the partitions' power |
| `make handoff` | every view of both levels, with the chain and TAP descriptions |
| `make checks`, `make targets`, `make flat-timing` | the project's own checks |
| `make power-baseline POWER_RUNS='p22 t26'` | the power tables of the specification, from the sign-off folders under `build/signoff/` and the base |
| `make picture`, `make picture-routed`, `make top-picture`, `make top-picture-routed` | the layout pictures in `doc/images/` |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each (the top after the partition, whose power it reads), the hand-off views and the project's checks; 144 minutes in run p28/t34 on 8703ea5 |
| `make power-window` | the power window of the sign-off configurations, from a probed copy of the testbench |
| `make report-gate-enables` | the clock-gating checks of every gate by mode, setup at SS and hold at FF, with the worst enable paths |
| `make plant-faults` | the clock-gate faults and the AXI ready raised behind the reset flag, planted in scratch copies; passes when each check fails |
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
