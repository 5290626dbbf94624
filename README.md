# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds each one in a 200-entry tracker and a two-bank write buffer, issues it to the memory controller on its east edge, and returns a cumulative ordered completion to the west once memory has committed that write and every earlier write of its stream. Writes to one line reach memory in arrival order. The block is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, full scan in four staggered shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP. The die is 292.680 x 148.500 um (43,463 um2), fixed at RTL freeze.

![Routed layout](runs/layout.png)

**Status: not signed off.** A clean `make signoff` at commit fce221f (run record `runs/final_v7.rst`) rebuilt the layout from synthesis to the routed ECO and GDS and gave **SIGNOFF OPEN**: 25 checks passed, among them slack in every mode and corner, IR drop, DRC, LVS, equivalence, gate-level simulation and mutants, and every own check of the target passed. The four timing audits `clocks`, `sdc`, `constrained` and `exceptions` are open with 'tool:' rows in `signoff/pending`: the command's audit runs one timing search for each of the 1,001 port bits, twice, and on the routed layout it cannot end within the few hours that a whole run can be given (`runs/timing_audits.rst`). `make constraint-check`, `check_setup` on the routed layout in every mode at SS, FF and TT, stands in for them and passes. RTL freeze is declared at commit 4fafb00, with two later RTL changes, each for a reason from a report or a failing check: the stagger step of 33 delay cells (commit 5aa3cef, the stagger report) and the reset and masked `e_req_last` (commit 6fd692f, the four-state check).

## Targets and results

Figures are from the clean `make signoff` run at commit fce221f (sign-off run and own checks on the same layout) unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS | no negative slack at 0.952 ns | +15.1 ps | sign-off `slack` |
| Hold, func, FF | no negative slack | +18.2 ps | sign-off `slack` |
| Setup, shift, SS | no negative slack at 10 ns | +0.99 ns | sign-off `slack` |
| Hold, shift, FF | no negative slack | +9.5 ps | sign-off `slack` |
| Hold, capture, FF | no negative slack | +18.2 ps | sign-off `slack` |
| Cells | planned 95,000 (ceiling 190,000) | 95,039 synthesized at 200 entries | sign-off `size` |
| Die area | 43,460 to 43,466 um2 | 43,463 um2 | sign-off `goals` |
| Sustained throughput | at most 2.0 cycles per line | 2.0 | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles | 4 | bench `+test=latency` |
| SLVT share | at most 35% of cells | 8.0% | `scripts/slvt_share.py` on the final DEF |
| Hold buffers | under 7% of cell area | 6.06% | `make check-hold` |
| Scan flops per stagger group | 22 to 28% | 25.8, 24.6, 24.6, 24.9% | `make check-groups` |
| Group shift edge separation | at least 1 ns, SS and FF | 2,247 ps at SS, 1,104 ps at FF | `make stagger-report` |
| Static IR drop, functional | 2.4% per rail | 1.81% VDD, 1.92% VSS | sign-off `ir`, SRAM power from Liberty |
| Static IR drop, functional, SRAM budget | 2.4% per rail | 1.40% VDD, 1.83% VSS | `make functional-ir` |
| Static IR drop, shift | 2.4% per rail | 0.20% VDD, 0.22% VSS | `make shift-ir` |
| Power, functional workload | none | 97.4 mW at TT | sign-off `power` |
| Mutants caught, all and control | 85% and 70% | 93.3% and 100% | sign-off `mutants` |
| Scan shift simulation | every bit of 16 chains | passes | `make shift-sim`, final netlist |
| No control output unknown after reset | none unknown | passes | `make xcheck`, final netlist |
| Constraints on the routed layout | clean `check_setup` | clean in 3 modes at 3 corners | `make constraint-check` |
| Equivalence, layout to RTL | proved | proved | sign-off `equiv` and `rtl` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| Router DRC, global route overflow | 0 violations | 0 violations, 18 edges over capacity | `make check-route`, flow log |

The SRAM power and every IR figure rest on typical-only SRAM models and are estimates. The functional workload is the heavier of the two.

## Release 1.0

Release 1.0 is tag `v1.0`. Its design files (RTL, bench, constraints, flow and sign-off configuration) are those of commit c60e47b, on which the release run was made; the later commits change only documents, run records and the reasons in `signoff/pending`.

**Release 1.0 is not signed off.** The release run (`signoff run signoff/kaersutite_ha.toml --release`, record `runs/release_1_0.rst`) gave SIGNOFF FAIL: 25 checks passed, and `clocks`, `sdc`, `constrained` and `exceptions` failed, because under the release bars their open 'tool:' rows count as failures. The clean `make signoff` run on the same layout gave SIGNOFF OPEN with only those rows.

The hand-off views are built from the final routed database by `make handoff` into `build/handoff/` (about 2 minutes) and are not committed: the GDS, a LEF abstract, Liberty timing models of `func` at SS and FF (each corner in a session of its own, from constraints without `set_driving_cell`), the netlist, SPEF at SS, FF and TT, the SDC of `func`, shift and capture, the stagger group map and both IR results. It also compares the models with flat timing of the layout at each corner: with the slice's cell derates on the model instance the largest difference is 0.76 ps at SS and 1.85 ps at FF. `doc/integration.rst` is the integration guide and says how each view was made and which figures are estimates.

The open items of the release are those listed under Open items below, with their figures: the four timing audits without a verdict, 18 global route edges over capacity, two mutant survivors, the hand-run random-start resets, IDCODE's manufacturer field, and the checks left out of CI.

## Using the repository

You need the tools listed in `tools/README.rst`, which also says which tool runs each step (synthesis, place and route, simulation and equivalence checking), OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the flow at full size through the routed ECO, the early sign-off checks on the placed design, the floorplan, SLVT, stagger group, hold cell and router result checks, the constraint check of every mode and corner on the routed layout, sign-off's coverage, macro, grid and routing checks on the routed design, and equivalence of both netlists to the RTL |
| `make signoff` | Rebuilds the layout from synthesis to the routed ECO and the GDS, then runs the whole `signoff run signoff/kaersutite_ha.toml` beside the project's own checks (floorplan, SLVT share, stagger group balance, hold cell share, router result, constraint check, scan shift simulation, four-state check, stagger report and group map, and both IR workloads); it fails if any of them fails. It runs outside CI, in about two hours |
| `make handoff` | The integration views of the final layout in `build/handoff/` (see Release 1.0) |
| `make bench` | Every testbench run in the four-state simulator |
| `make model` | The Murphi ordering models (outside CI, needs rumur) |
| `make synth`, `make place`, `make cts`, `make route`, `make finish`, `make eco` | The flow stage by stage, into `build/` |
| `make congestion-map` | The global route congestion picture `runs/congestion.png` |
| `make shift-sim`, `make xcheck`, `make stagger-report`, `make stagger-map` | Scan shift simulation, four-state check, group clock arrivals and the committed group map, on the final layout |
| `make constraint-check` | `check_setup` on the routed layout with each mode's constraints at SS, FF and TT |
| `make shift-activity shift-ir`, `make functional-activity functional-ir` | Power and static IR drop of each workload, written to `handoff/` |

`build/` holds every generated file and is never committed. `runs/signoff.csv` is written by `signoff run ... --record`.

## Documents

- `doc/plan.rst`: the specification, with pipeline, ordering rules, modes, stagger, floorplan and power
- `doc/interface.rst`: ports and registers, complete enough to verify from
- `doc/integration.rst`: the integration guide, with pins, clocks, resets, budgets, test protocol, power and the hand-off views
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/ordering_models.rst`: the Murphi models
- `doc/verification.rst`: the testbench runs and the reset coverage
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: tool versions and which tool runs each step

## Open items

- The timing audits `clocks`, `sdc`, `constrained` and `exceptions` have no verdict on the routed layout ('tool:' rows in `signoff/pending`). A search from one port takes 14 to 19 s in func on the routed layout with every exception in force, and in the hour of the clean run func and capture finished only the first pass over the ports and shift not even its clock pairs. Removing the generated clocks of groups 1 to 3 made each search in shift and capture several times faster, but not enough. `make constraint-check` stands in. It does not check what only the audits check: the spread of the port registers around the mean clock arrival, that each exception matches paths, and the comment beside each exception.
- Global routing ends with 18 gcell edges one track over their adjusted capacity, each with free tracks, on the die's centre line and in the central logic (`runs/route_congestion.rst`, `runs/congestion.png`). Detailed routing ends with no violation.
- Two mutants survive, within the bars. The payload SRAM clocked on its falling edge cannot be seen at zero delay. The second stagger step stuck at 1 is seen only in shift, which the bench never enters, while the scan shift simulation catches it (`make shift-sim-stuck-step`). `doc/verification.rst` explains both.
- The random-start reset runs were made by hand in a two-state simulator, not in `make bench`. Such a simulator misses a reset held low from time zero, so the bench pulses each reset high for 10 ps first (`doc/verification.rst`).
- IDCODE's manufacturer field is 0 and must be set at chip integration, which needs a new synthesis and layout.
- CI (about 25 minutes) leaves out the checks that take longest: slack, IR, DRC, LVS, gate-level simulation and the timing audits. Only `make signoff` makes them.

`signoff/pending` holds each sign-off miss with its figures.
