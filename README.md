# Tatting-FCE

Tatting-FCE is the flow cutoff engine of a 12.8 Tb/s capture adapter. For
every packet descriptor of the adapter's eight receive streams it decides how
many bytes of the packet are kept: each flow is kept up to the byte threshold
of its class and cut after it. It is built in ASAP7 at 1.06 GHz (943 ps) as
eight copies of one hardened partition, `fce_partition`, each with eight
128 x 64 SRAMs, under the top `tatting_fce`, which holds the AXI4-Lite port,
the timestamp and statistics, the record export and the test controller.

![The routed top: eight partitions in two rows around the spine](doc/images/tatting_fce_routed.png)

The design is **not signed off**. No level has given SIGNOFF PASS. The open
items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named, on the RTL of commit 0ed50dc (the RTL
freeze) and the flow as of commit 58c8f56. Run records are in `runs/`, the
run table in `runs/runs.csv`.

| Target | Specification | Measured | Status | Source |
|---|---|---|---|---|
| Throughput per stream | at least 2.25 descriptors a cycle | 2.407 (slowest stream) | met | bench `+test=workload` |
| Latency, beats held by no replay | at most 10 cycles | 9 | met | bench `+test=workload` |
| Partition setup and hold, 4 modes, SS and FF | no negative slack | setup +82.2 ps, hold +7.5 ps | met | partition sign-off run, p07 |
| Top setup and hold, 4 modes, SS and FF | no negative slack | func and bist +45.7 ps, shift and capture +757 ps, hold +10.3 ps | met | top sign-off timing groups, t07 |
| Flat timing across the hierarchy | no negative slack | shift setup -776 ps on scan_en before t07's repair | open, not run again | `make flat-timing` |
| Port budgets | 425 / 380 / 470 / 940 ps, TAP 8 ns, scan 2 ns | set in every mode | met | early sign-off of both levels |
| SLVT share | at most 32% | partition 2.3%, top 6.8%, all 2.7% | met | `make targets` |
| Partition utilization | 54% | 58.3% of the core outside the SRAMs, 65.8% counting SRAMs and taps | open | `make targets` |
| Top channels | at most 10 um | 9.936 um widest | met | `make targets` |
| Chain balance | within one flop; top chains no longer | partition 2,322 to 2,323, top 1,450 to 1,451 | met | `make targets`, `make scan-shift` |
| Scan wiring share | under 4% a level | partition 3.95%, top 5.10% | open | `make targets`, t06 |
| Static IR drop at 1.25 x peak, levels summed | 3% a rail | partition 0.574% at workload power (its share 0.6%); top not run | open | partition sign-off run, p07 |
| BIST of every macro, final netlist | under 50,000 cycles | 4,513 cycles, 64 of 64 pass | met | `make bist-netlist` |
| Partition size | 28,000 placed cells planned | 38,890 | over plan | p06 |
| Top size | 17,000 placed cells planned | 28,317 at placement | over plan | t03 |

## Status

Closed:

- RTL of both levels, frozen at commit 0ed50dc (`runs/rtl-freeze.rst`), with
  the specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- Murphi models of the issue messages and the bank pipeline (`make model`,
  outside CI), whose counterexamples run as testbench cases.
- The self-checking testbench of nine runs, with mutants (28 of 30 and 20 of
  20 on the partition) and coverage (lines 99.1%, branches 99.0% at the top).
- Both levels routed to GDS with no router violations. The partition's whole
  sign-off run passed slack, clocks, electrical, placement, routing, grid,
  IR drop, DRC, LVS, equivalence, gate-level simulation and mutants. The
  top's timing, electrical, placement, grid, routing and LVS pass.
- Scan shift through all 36 chains, a four-state run and BIST through the
  TAP on the final netlists.

Open:

- The partition's last complete whole run gave SIGNOFF FAIL on two items
  that were resolved after it (a stale pending row for coverage, and the
  constant upper byte of a configuration read, now an allowed constant
  output). A second whole run on the same database passed, within 27
  minutes, lock, placement, grid, design, size, structure, equiv, LVS,
  macros, crossings, coverage, rtl, bench, electrical, parasitics, routing,
  corners, slack, DRC, exceptions, constrained, clocks and sdc, and had not
  yet reached power, IR drop, gatesim, mutants, goals and record when the
  session ended, so the partition has no SIGNOFF PASS yet.
- The top's DRC and clock checks did not finish within their time, so the
  top has no whole sign-off run. The DRC run stopped at 87,718 raw markers,
  mostly via enclosure, whose class against a stock block is not known.
- Utilization, the top's scan wiring share, the summed IR drop and flat
  timing since run t07, as in the table.
- The partition is 39% over its planned cell count and the top 66% over. The
  bank count stays at 8, with the reasons given in the specification.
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
failed steps. On commit 5b484ea, in a clean clone with an empty home folder,
it gave 9 passed, 0 failed in about 17 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in the simulator |
| `make model` | the Murphi models and their failing variants |
| `make route`, `make eco`, `make handoff-partition` | the partition to its routed database, ECO and hand-off views |
| `make top-route`, `make top-final` | the top to its routed database and GDS |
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
