# Tatting-FCE

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter. For
every packet descriptor of the adapter's eight receive streams it decides how
many bytes of the packet are kept: each flow is kept up to the byte threshold
of its class and cut after it. It is built in ASAP7 at 1.06 GHz (943 ps) as
eight copies of one hardened partition, `fce_partition`, each with eight
128 x 64 SRAMs, under the top `tatting_fce`, which holds the AXI4-Lite port,
the timestamp and statistics, the record export and the test controller.

![The routed top of the closing run t10: eight partitions in two rows around the spine](doc/images/tatting_fce_routed.png)

**Neither level is signed off.** The closing `make signoff` (runs p10 and
t10, commit 2710fbb, from a clean checkout and an empty build folder) gave
SIGNOFF FAIL at both levels. The partition failed the clock slew limit alone
(80.2 ps against 60 ps on one SRAM leaf). The top failed on two pins over
the slew limit and on the partition's verdict, which it reads, and of the
project's own checks only the top's scan wiring share missed (4.17% against
4%). The static IR drop, which failed by a factor of eight before (run t08),
now passes at both levels, and so do the outline and every other check. The
fixes of the sign-off misses are committed after that run and have been
checked on trial builds only, so `make signoff` must run again on this
commit.

## Targets and results

Figures come from the closing run unless another run is named: `make
signoff` on commit 2710fbb, whose RTL is the freeze of commit 0ed50dc. Run
records are in `runs/` (p10 and t10 for the closing run), the run table in
`runs/runs.csv`, and the sign-off figures in `runs/signoff.csv`.

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Throughput per stream | at least 2.25 descriptors a cycle | 2.407 (slowest stream) | met | bench `+test=workload`, runs p10 and t10 |
| Latency, beats held by no replay | at most 10 cycles | 9 | met | bench `+test=workload` |
| Partition, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | FAIL on clock slew alone: 80.2 ps at one SRAM leaf against 60 ps; setup +15.6 ps, hold +2.4 ps | open | run p10 |
| Top, whole sign-off, 4 modes, SS/TT/FF | SIGNOFF PASS | FAIL on two slews in the spine (354 ps against 320 ps) and on the partition's verdict; setup +35.5 ps, hold +5.0 ps, clock slew 49.3 ps, DRC 0 beyond stock rules (278 windows) | open | run t10 |
| Partition static IR drop | at most 0.6% | 0.585% (4.1 mV), fed at its 793 landing sites | met | run p10 |
| Top static IR drop | at most 1.8% | 0.44% VDD, 0.41% VSS with the partitions at 66.8 mW each (547 mW) | met | run t10 |
| Static IR drop at 1.25 x peak, levels summed | 3% a rail | VDD 1.16%, VSS 1.24% | met | `make target-ir-drop`, p10 and t10 |
| Outline | partition at most 14,700 um2, top at most 136,600 um2 | 171.936 x 84.24 um (14,484 um2), 720.576 x 186.84 um (134,632 um2) | met | sign-off `goals` |
| Partition utilization | 54%, on the routed partition | 54.9% of the core outside the SRAMs | met | `make targets` |
| Flat timing across the hierarchy | no negative slack | boundary setup +32.7 ps (func, SS), hold +1.9 ps (shift, FF) | met | `make flat-timing` |
| Port budgets | 425 / 380 / 470 / 940 ps, TAP 8 ns, scan 2 ns | set in every mode | met | sign-off `sdc` check, p10 |
| SLVT share | at most 32% | partition 6.0%, top 7.6%, all 6.2% | met | `make targets` |
| Top channels | at most 10 um | 9.936 um widest | met | `make targets` |
| Chain balance | within one flop; top chains no longer | partition 2,322 to 2,323, top 1,450 to 1,451 | met | `make targets`, `make scan-shift` |
| Scan wiring share | under 4% a level | partition 3.80%, top 4.17% | open (top) | `make targets` |
| BIST of every macro, final netlist | under 50,000 cycles | 4,513 cycles, 64 of 64 pass | met | `make bist-netlist` |
| Mutants | every mutant caught or proved equivalent | partition 30 of 30, top 30 of 30 (one equivalent each) | met | sign-off `mutants`, p10 and t10 |
| Partition size | 38,900 placed cells (corrected plan; 28,000 first estimate) | 42,035 placed cells in the sign-off count | see note | run p10 |
| Top size | 29,700 cells of its own after routing (corrected plan; 17,000 first estimate) | 30,998 placed cells in the sign-off count | see note | run t10 |

The specification corrects the planned sizes to the counts of runs p06 and
t08 (Tatting-FCE Specification, Overview), with the reason: 64 SRAMs and the
BIST of 64 macros fix eight banks. The sign-off's placed-cell count of run p10
includes the clock tree and repair buffers, which the corrected plan's 38,900
after placement does not.

## Status

Closed:

- RTL of both levels, frozen at commit 0ed50dc (`runs/rtl-freeze.rst`), with
  the specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
  the review table (`doc/design_review.rst`), which includes the review of
  the changed power plan.
- Murphi models of the issue messages and the bank pipeline (`make model`,
  outside CI), whose counterexamples run as testbench cases.
- The self-checking testbench, with every mutant caught at both levels (the
  drain after a one-cycle `bist_run` is now checked to the cycle) and
  coverage of 99.6% of lines and branches on the partition.
- The 54% outline at both levels, sized on the routed cell area.
- Static IR drop at both levels. The partition's supply pins are the landing
  sites of the top's M7, every 2.754 um a rail; the top's M8 and M9 are 2.0 um
  every 6.25 um a rail; each bump lands on eight M9 straps of its own rail
  and is fed over them (Tatting-FCE Specification, Power).
- Scan shift through all 36 chains, a four-state run (no unknown control
  output in 400 cycles) and BIST through the TAP on the final netlists of the
  closing run; chain and TAP descriptions generated from the stitched
  databases.
- Hand-off views of both levels by `make handoff`. The top's abstract leaves
  the reserved M6 bands open and puts its supply pins on the bump landings.

Open:

- Partition clock slew: in run p10 one leaf drove both clock pins of bank 5's
  SRAM and 46 registers, 80.2 ps at TT against 60 ps. The routed ECO now
  gives each SRAM's clock pins a leaf driver of their own. On a copy of run
  p10's database the clock check then passed with 30.1 ps (setup +16.2 ps,
  hold +5.8 ps, `signoff run --only clocks,slack,electrical`); no whole run
  has been made on it.
- Top slews: two inputs in the spine were at 354 and 347 ps at SS against
  320 ps in run t10, each at the end of a 108 um wire that timing repair left
  behind a slew buffer. The top's flow now repairs slews once more after
  timing repair; a trial build from that commit, on the ECO'd partition,
  passed the electrical (25 of 25) and slack (84 of 84) checks, setup +49.1
  ps and hold +6.4 ps. The top's verdict also follows the partition's.
- Top scan wiring 4.17% against 4%. The top's total wiring fell with the
  wider outline (297,000 um). Two-opt on the top's binned order, now in the
  flow, cut the flops' chain length from 7,502 to 6,208 um on a trial build,
  which read 4.07%. About half of the top's scan wiring joins the top's scan
  ports to the partitions' test pins, which the specification places.
- `make signoff` has to run again on this commit for the fixes above, and
  `signoff run --release` has not been run on either level, so release 1.0
  has not been made.
- Scan mode leaves the tables undefined, so `rst_n` must follow it before
  traffic (specification, Test).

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
failed steps. On commit f376b9c, in a clean clone with an empty home folder,
it gave 9 passed, 0 failed in about 20 minutes.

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
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each (the top after the partition, whose power it reads), the hand-off views and the checks, about 2.5 hours |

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
