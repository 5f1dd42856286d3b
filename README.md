# Tatting-FCE

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter. For
every packet descriptor of the adapter's eight receive streams it decides how
many bytes of the packet are kept: each flow is kept up to the byte threshold
of its class and cut after it. It is built in ASAP7 at 1.06 GHz (943 ps) as
eight copies of one hardened partition, `fce_partition`, each with eight
128 x 64 SRAMs, under the top `tatting_fce`, which holds the AXI4-Lite port,
the timestamp and statistics, the record export and the test controller.

![The routed top of run t08: eight partitions in two rows around the spine](doc/images/tatting_fce_routed.png)

The partition `fce_partition` is signed off: its whole sign-off run gave
SIGNOFF PASS (run p08). The top `tatting_fce` is **not signed off**: its
whole sign-off run failed on static IR drop alone, and with that miss listed
as open it gives SIGNOFF OPEN (run t08). The open items are listed below and
in `signoff/pending`.

## Targets and results

Figures come from the runs named, on the RTL of commit 0ed50dc (the RTL
freeze). Both levels were built from an empty build folder with the flow of
commit e92eb80, which no later commit changes, and judged with the sign-off
configurations of commit 4ee9cd6. Run records are in `runs/`, the run table
in `runs/runs.csv`, and the sign-off figures in `runs/signoff.csv`.

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Throughput per stream | at least 2.25 descriptors a cycle | 2.407 (slowest stream) | met | bench `+test=workload`, sign-off runs p08 and t08 |
| Latency, beats held by no replay | at most 10 cycles | 9 | met | bench `+test=workload` |
| Partition, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | PASS: setup +82.2 ps, hold +7.5 ps, clock slew 56.3 ps, IR 0.574% | met | run p08 |
| Top, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | OPEN, failing on IR drop alone: setup +45.4 ps, hold +7.5 ps, DRC and clocks pass | open | run t08 |
| Top static IR drop (sign-off limit) | at most 1.8% | 13.9% VDD, 14.3% VSS | open | run t08 |
| Flat timing across the hierarchy | no negative slack | boundary setup +37.0 ps (func, SS), +889 ps (shift, SS); hold +23.8 ps (FF) | met | `make flat-timing`, t08 |
| Port budgets | 425 / 380 / 470 / 940 ps, TAP 8 ns, scan 2 ns | set in every mode | met | sign-off `sdc` check, p08 and t08 |
| SLVT share | at most 32% | partition 2.3%, top 6.3%, all 2.7% | met | `make targets`, t08 |
| Partition utilization | 54% | 58.3% of the core outside the SRAMs, 65.8% counting SRAMs and taps | open | `make targets`, p08 |
| Top channels | at most 10 um | 9.936 um widest | met | `make targets`, t08 |
| Chain balance | within one flop; top chains no longer | partition 2,322 to 2,323, top 1,450 to 1,451 | met | `make targets`, `make scan-shift`, t08 |
| Scan wiring share | under 4% a level | partition 3.95%, top 3.98% | met | `make targets`, t08 |
| Static IR drop at 1.25 x peak, levels summed | 3% a rail | VDD 17.9%, VSS 18.6% | open | `make target-ir-drop`, p08 and t08 |
| BIST of every macro, final netlist | under 50,000 cycles | 4,513 cycles, 64 of 64 pass | met | `make bist-netlist`, t08 |
| Partition size | 28,000 placed cells planned | 38,890 | over plan | p06 |
| Top size | 17,000 placed cells planned | 26,538 after placement | over plan | t08 |

## Status

Closed:

- RTL of both levels, frozen at commit 0ed50dc (`runs/rtl-freeze.rst`), with
  the specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- Murphi models of the issue messages and the bank pipeline (`make model`,
  outside CI), whose counterexamples run as testbench cases.
- The self-checking testbench of nine runs, with mutants (28 of 30 on the
  partition, 29 of 30 at the top, every control mutant caught) and coverage
  (lines 99.3%, branches 99.2% at the top).
- The partition: SIGNOFF PASS on a build from an empty folder (run p08),
  whose netlists, DEF files and SPEF are byte for byte those of run p07.
- The top: routed to a merged GDS with no router violations, and every
  sign-off check but IR drop passes, DRC and the clock check included (run
  t08). Flat timing across the hierarchy passes in every mode at SS and FF.
- Scan shift through all 36 chains, a four-state run and BIST through the
  TAP on the final netlists of t08; chain and TAP descriptions generated from
  the stitched databases.
- Hand-off views of both levels: `make handoff-partition`, `make handoff-top`
  (GDS, LEF, Liberty one corner a session, netlist, SPEF, SDC by mode).

Open:

- Static IR drop at the top, 13.9% and 14.3% against 1.8%, with the
  partitions counted at the 66.8 mW of their own run. The partitions' supply
  pins are the worst nodes, and the top's own cells see about 2.9%. A denser
  M8 and M9 mesh (2.0 um straps every 6.25 um) halved the drop in an
  analysis of the floorplan (run t08's record); it is not in the flow yet.
  The summed drop at 1.25 x peak is therefore far over its 3% as well.
- Partition utilization 58.3% against 54%.
- The partition is 39% over its planned cell count and the top 56% over. The
  bank count stays at 8, with the reasons given in the specification.
- Scan mode leaves the tables undefined, so `rst_n` must follow it before
  traffic (specification, Test).
- `make signoff` has not been run as one command from a clean checkout. Its
  steps were run one by one on a build from an empty folder (runs p08 and
  t08).
- Two mutants survive on the partition (u_ingress.bank_busy stuck at 0;
  u_egress.beat_done stuck at 1) and one at the top (a bank's busy bit stuck
  at 0 in the same logic).

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if you want results to
outlive it.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of both levels (lock, design, bench, mutants and
coverage),
the partition's flow through global placement with its floorplan and scan
target check, the equivalence check of that netlist, the top's synthesis,
and early sign-off of both levels, and ends with a count of passed and
failed steps. On commit 1c95538, in a clean clone with an empty home folder,
it gave 9 passed, 0 failed in about 20 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models and their failing variants |
| `make route`, `make eco`, `make handoff-partition` | the partition to its routed database, ECO and hand-off views |
| `make top-route`, `make top-final`, `make handoff-top` | the top to its routed database, GDS and hand-off views |
| `make report-clock`, `make top-report-clock` | clock insertion delay and skew of each level, per corner |
| `make checks`, `make targets`, `make flat-timing` | the project's own checks |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off and the checks |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | partition (`part/`), top (`top/`), wrappers (`lib/`) and the SRAM model (`models/`) |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, directed cases and bad inputs of the checks |
| `model/murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | layout scripts by level and stage, make rules |
| `tools/` | everything that names a tool: synthesis script, command lines, versions |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `scripts/` | the project's own checks and CI steps |
| `doc/`, `runs/` | documents and run records |
