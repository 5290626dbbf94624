# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds each one in a 200-entry tracker and a two-bank write buffer, issues it to the memory controller on its east edge, and returns a cumulative ordered completion to the west once memory has committed that write and every earlier write of its stream. Writes to one line reach memory in arrival order. The block is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, full scan in four staggered shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP. The die is 292.680 x 148.500 um (43,463 um2), fixed at RTL freeze.

![Routed layout](runs/layout.png)

**Status: not signed off.** Release 1.2 (design files of commit b4bc60e) is release 1.1's routed layout after a clock ECO that brings 42 late port registers of the clk tree into their window. Its clean run from a fresh clone at commit 3091aff (`make signoff-clock`, which rebuilds release 1.0 and applies both ECOs, run record `runs/release_1_2.rst`) gave **SIGNOFF OPEN**: 25 checks passed, among them slack in every mode and corner, the frozen layout against release 1.1, IR drop, DRC, LVS, equivalence, gate-level simulation, mutants and every goal, with only the four audits open after their full hour, and every own check of `make clock-own` passed. Its layouts have the same DEF md5 as the earlier run in the project's build. Release 1.1's clean sign-off run (`make signoff-eco`, `runs/release_1_1.rst`) and release 1.0's clean `make signoff` at commit fce221f each gave **SIGNOFF OPEN** with 25 checks passed. In every release, the four timing audits `clocks`, `sdc`, `constrained` and `exceptions` are open with 'tool:' rows in `signoff/pending`, because the command's audit runs one timing search for each of the 1,001 port bits, twice, and on the routed layout it cannot end within the hours that a whole run can be given (`runs/timing_audits.rst`). Own checks stand in for them: `make constraint-check`, `make clock-check` and `make exception-check`. The clock check passes on release 1.2 with nothing accepted, and fails on releases 1.0 and 1.1 on 40 and 42 `entry_release` registers up to 52.7 ps late at SS in func against a window of 47.6 ps (`runs/clock_skew_cause.rst`). RTL freeze is declared at commit 4fafb00, with two later RTL changes, each for a reason from a report or a failing check: the stagger step of 33 delay cells (commit 5aa3cef, the stagger report) and the reset and masked `e_req_last` (commit 6fd692f, the four-state check).

## Releases

Each release is named by the commit of its design files. The repository has no release tags.

| Release | Commit | Layout | Sign-off run | Verdict | Standard-cell leakage, TT and SS |
|---|---|---|---|---|---|
| 1.0 | c60e47b (design files), e0160e9 (documents) | `make eco`, `build/flow/results/asap7/kaersutite_ha/base` | clean `make signoff` at fce221f, `runs/final_v7.rst`; release run `runs/release_1_0.rst` | SIGNOFF OPEN (release run: FAIL on the four open audit rows) | 223.1 uW, 1,561.8 uW |
| 1.1 | d3c4499 (design files), dbeae90 (documents) | `make leakage-eco`, `build/flow/results/asap7/kaersutite_ha/eco` | clean `make signoff-eco` at d3c4499, `runs/release_1_1.rst` | SIGNOFF OPEN (only the four audit rows) | 107.5 uW, 851.6 uW |
| 1.2 | b4bc60e (design files), 3091aff (clean run) | `make clock-eco`, `build/flow/results/asap7/kaersutite_ha/clock` | clean `make signoff-clock` at 3091aff, `runs/release_1_2.rst` | SIGNOFF OPEN (only the four audit rows) | 107.8 uW, 853.1 uW |

The leakage figures are the Liberty leakage of the standard cells, without the SRAMs' 2.707 mW, from `make leakage-report` and `make leakage-compare` (`runs/leakage_eco.rst`, `runs/clock_eco.rst`). The layout picture is release 1.0's. Releases 1.1 and 1.2 have the same cells in the same places and the same wires, and differ only in cell thresholds.

## Targets and results

Release 1.0's figures are from the clean `make signoff` run at commit fce221f, release 1.1's from the clean `make signoff-eco` run at commit d3c4499, and release 1.2's from the clean `make signoff-clock` run at commit 3091aff (`runs/release_1_2.rst`), unless the source says otherwise.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|---|
| Setup, func, SS | no negative slack at 0.952 ns; releases 1.1 and 1.2 at least +10 ps | +15.1 ps | +15.2 ps | +15.3 ps | sign-off `slack` |
| Hold, func, FF | no negative slack | +18.2 ps | +18.2 ps | +18.2 ps | sign-off `slack` |
| Setup, shift, SS | no negative slack at 10 ns | +0.58 ns | +0.58 ns | +0.58 ns | sign-off `slack` |
| Hold, shift, FF | no negative slack | +9.5 ps | +9.4 ps | +9.4 ps | sign-off `slack` |
| Setup, capture, SS | no negative slack at 10 ns | +0.58 ns | +0.58 ns | +0.58 ns | sign-off `slack` |
| Hold, capture, FF | no negative slack | +18.2 ps | +18.2 ps | +18.2 ps | sign-off `slack` |
| Port registers around the mean clock arrival, every clock, mode and corner | within 5% of the period or 30 ps | 40 registers up to 52.7 ps out of 47.6 ps at SS in func | 42 registers up to 52.7 ps out of 47.6 ps at SS in func | every one within, latest +37.9 ps of 47.6 ps at SS in func | `make clock-check` |
| Clock pin slew | at most 60 ps at TT | 57.2 ps (64.1 ps at SS) | 57.2 ps (64.1 ps at SS) | 57.2 ps (64.1 ps at SS) | `make clock-check` |
| Standard-cell leakage, TT | release 1.1 at least 30% under release 1.0; release 1.2 at most 1% over release 1.1 | 223.1 uW | 107.5 uW (51.8% less) | 107.8 uW (+0.21%) | `make eco-leakage`, `make clock-leakage` (Liberty) |
| Standard-cell leakage, SS | release 1.1 at least 30% under release 1.0 | 1,561.8 uW | 851.6 uW (45.5% less) | 853.1 uW (+0.18%) | `make eco-leakage`, `make clock-leakage` (Liberty) |
| Leakage of the workload, TT | none | 2.916 mW | 2.810 mW (standard cells 0.103 mW) | 2.810 mW (standard cells 0.1030 mW, +0.13%) | sign-off `power` |
| Power, functional workload | none | 97.4 mW at TT | 97.0 mW at TT | 97.0 mW at TT | sign-off `power` |
| Cells | planned 95,000 (ceiling 190,000) | 95,039 synthesized at 200 entries | same netlist | same netlist | sign-off `size` |
| Die area | 43,460 to 43,466 um2 | 43,463 um2 | 43,463 um2 | 43,463 um2 | sign-off `goals` |
| Layout against the release before | only the ECO's cells change | | 0 cells added, removed or moved, 17,014 resized, 0 nets rerouted | 0 cells added, removed or moved, 29 resized (7 of them clock buffers, excepted), 0 nets rerouted | sign-off `frozen` |
| Sustained throughput | at most 2.0 cycles per line | 2.0 | same RTL | same RTL | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | same RTL | same RTL | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles | 4 | same RTL | same RTL | bench `+test=latency` |
| SLVT share | at most 35% of cells | 8.0% | 2.5% | 2.5% | `scripts/slvt_share.py` on the final DEF |
| Hold buffers | under 7% of cell area | 6.06% | 6.06% | 6.06% | `make check-hold` |
| Scan flops per stagger group | 22 to 28% | 25.8, 24.6, 24.6, 24.9% | 25.8, 24.6, 24.6, 24.9% | 25.8, 24.6, 24.6, 24.9% | `make check-groups` |
| Group shift edge separation | at least 1 ns, SS and FF | 2,247 ps at SS, 1,104 ps at FF | 2,247 ps at SS, 1,104 ps at FF | 2,264 ps at SS, 1,110 ps at FF | `make stagger-report` |
| Static IR drop, functional | 2.4% per rail | 1.81% VDD, 1.92% VSS | 1.81% VDD, 1.92% VSS | 1.81% VDD, 1.92% VSS | sign-off `ir`, SRAM power from Liberty |
| Static IR drop, functional, SRAM budget | 2.4% per rail | 1.40% VDD, 1.83% VSS | 1.40% VDD, 1.82% VSS | 1.40% VDD, 1.82% VSS | `make functional-ir` |
| Static IR drop, shift | 2.4% per rail | 0.20% VDD, 0.22% VSS | 0.20% VDD, 0.22% VSS | 0.20% VDD, 0.22% VSS | `make shift-ir` |
| Mutants caught, all and control | 85% and 70% | 93.3% and 100% | 93.3% and 100% | 93.3% and 100%; 96.7% and 100% with the stagger extra bench (`runs/bench_stagger.rst`) | sign-off `mutants` |
| Scan shift simulation | every bit of 16 chains | passes | passes | passes | `make shift-sim`, final netlist |
| No control output unknown after reset | none unknown | passes | passes | passes | `make xcheck`, final netlist |
| Random-start resets | every start passes | 17 of 17 (RTL) | same RTL | same RTL | `make reset-random` |
| Constraints on the routed layout | clean `check_setup` | clean in 3 modes at 3 corners | clean in 3 modes at 3 corners | clean in 3 modes at 3 corners | `make constraint-check` |
| Exceptions matching paths | every one | 23 of 23 | 23 of 23 | 23 of 23 | `make exception-check` |
| Equivalence, layout to RTL | proved | proved | proved | proved | sign-off `equiv` and `rtl`, `make equivalence-eco` |
| DRC and LVS | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| Router DRC, global route overflow | 0 violations | 0 violations, 18 edges over capacity | 0 violations, wires of release 1.0 | 0 violations, wires of release 1.0 | `make check-route`, flow log, sign-off `routing` |

The SRAM power and every IR figure rest on typical-only SRAM models and are estimates. The functional workload is the heavier of the two. The clock check figures of releases 1.0 and 1.1 come from `make clock-check` on their layouts as rebuilt in the project's build (`runs/stand_in_checks.rst`, `runs/clock_eco.rst`), which are byte for byte those of the clean runs.

## Release 1.2

Release 1.2 mends the clock check's one miss. The tree builder had left the ungated `entry_release` registers of the completion block on its deepest branch, nine buffers below the group mux with BUFx3 to BUFx6f on 55 to 70 um of wire in the middle levels, so that 42 of them arrived up to 52.7 ps after the mean of the port registers at SS in func, against a window of 47.6 ps (`runs/clock_skew_cause.rst`). The clock ECO (`eco/clock_skew.tcl`, settings in `eco/config.mk`) runs on a copy of release 1.1's routed database with func, shift and capture at SS and FF and the sign-off constraints. It swaps tree buffers on the late branches to a faster threshold of equal footprint and pins, one at a time, until every port register is 5 ps inside its window in every scene, and then gives the data cells of the paths that the earlier clocks left under a setup floor a faster threshold too, with hold and slew held at every swap. No cell moves and no wire changes. On release 1.1 it took seven clock buffers from RVT to LVT and 22 data cells one threshold faster, and the latest port register moved from +52.7 to +37.9 ps of the mean at SS in func (`runs/clock_eco.rst`).

The ECO has its own sign-off configuration, `signoff/kaersutite_ha_clock.toml`, with the same locked limits and design settings, a `[frozen]` table against release 1.1's final DEF that excepts the seven clock buffers, and its own goals (standard-cell leakage at TT at most 1% above release 1.1, func setup at SS at least +10 ps). `make signoff-clock` rebuilds release 1.0 from a clean checkout, applies both ECOs, and runs that configuration's whole sign-off beside the own checks on the 1.2 layout (`make clock-own`), and it fails if any of them fails. Its clean run from a fresh clone at commit 3091aff took 2 hours 57 minutes with 8 threads and gave SIGNOFF OPEN with 25 checks passed and only the four audits open, and all 14 own checks passed (`runs/release_1_2.rst`).

## Release 1.1

Release 1.1 recovers standard-cell leakage. The ECO (`eco/leakage_swap.tcl`, settings in `eco/config.mk`) runs on a copy of release 1.0's routed database with func, shift and capture loaded at SS and FF and the sign-off constraints, and swaps combinational cells one threshold step slower, SLVT to LVT and then LVT to RVT, between masters of equal footprint and pins, so that no cell moves and no wire changes. A swap stands only if every path through the cell keeps 30 ps of setup slack in the router's extraction, which on release 1.0 read up to 19.8 ps above sign-off's. Registers, clock gates, the clock tree, the group clock muxes, the stagger delay lines and the synchronizers stay as they are. The analysis, the swaps and the before-and-after figures are in `runs/leakage_eco.rst`, and the sign-off run in `runs/release_1_1.rst`.

The clean run swapped 20,182 cells in 17,014 instances (7,248 SLVT to LVT, then 12,934 LVT to RVT, 3,168 of them SLVT cells that took both steps) with no cell added, removed or moved and no net rerouted, which sign-off's `frozen` check confirms. The standard cells leak 51.8% less at TT and 45.5% less at SS (Liberty), against the goal of 35% that the analysis set and the target of 30%, and the workload's leakage in sign-off fell from 2.916 to 2.810 mW, its standard-cell part by 50.9%. Setup and hold moved by less than 0.7 ps in every mode and corner, because the swaps keep 30 ps of margin and leave the tightest paths alone: func setup at SS is +15.2 ps and shift hold at FF +9.4 ps. At twelve slices a chip saves 1.39 mW at TT and 8.5 mW at SS.

The ECO has its own sign-off configuration, `signoff/kaersutite_ha_eco.toml`, with the same locked limits and design settings, a `[frozen]` table against release 1.0's final DEF (ports, pins, pin order, outline, placement, clock tree, logic, and every metal and via layer) and its own goals (standard-cell leakage at TT at least 30% under release 1.0, func setup at SS at least +10 ps). `make signoff-eco` rebuilds release 1.0 from a clean checkout, applies the ECO, and runs that configuration's whole sign-off beside the own checks on the ECO layout (`make eco-own`), and it fails if any of them fails.


## Release 1.0

Release 1.0's design files (RTL, bench, constraints, flow and sign-off configuration) are those of commit c60e47b, on which the release run was made. Later commits moved two commands of the router's own from the layout scripts into hooks under `tools/hooks/` and the design's sign-off settings into `signoff/kaersutite_ha_design.toml`; `make` still rebuilds release 1.0's final DEF, netlist and SPEF byte for byte (`runs/leakage_eco.rst`).

**Release 1.0 is not signed off.** The release run (`signoff run signoff/kaersutite_ha.toml --release`, record `runs/release_1_0.rst`) gave SIGNOFF FAIL: 25 checks passed, and `clocks`, `sdc`, `constrained` and `exceptions` failed, because under the release bars their open 'tool:' rows count as failures. The clean `make signoff` run on the same layout gave SIGNOFF OPEN with only those rows. The clock check, added later, finds the late port registers described above on this layout.

## Using the repository

You need the tools listed in `tools/README.rst`, which also says which tool runs each step (synthesis, place and route, simulation and equivalence checking), OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the random-start resets and their bad input, the stagger extra bench and its bad input, the flow at full size through the routed ECO, the early sign-off checks on the placed design, the floorplan, SLVT, stagger group, hold cell and router result checks, the constraint, clock and exception checks of every mode and corner on the routed layout with their bad inputs, the leakage report, sign-off's coverage, macro, grid and routing checks on the routed design, and equivalence of both netlists to the RTL |
| `make signoff` | Rebuilds release 1.0 from synthesis to the routed ECO and the GDS, then runs the whole `signoff run signoff/kaersutite_ha.toml` beside the project's own checks (floorplan, SLVT share, stagger group balance, hold cell share, router result, constraint, clock and exception checks, scan shift simulation, four-state check, stagger report and group map, both IR workloads and the random-start resets); it fails if any of them fails. It runs outside CI, in about two hours |
| `make signoff-eco` | Rebuilds release 1.0, applies the leakage ECO, then runs the whole `signoff run signoff/kaersutite_ha_eco.toml` beside `make eco-own`, the same own checks on the ECO layout with its equivalence proof and leakage goal; it fails if any of them fails. It runs outside CI, in about 2 hours 40 minutes |
| `make signoff-clock` | Rebuilds release 1.0, applies the leakage ECO and the clock ECO, then runs the whole `signoff run signoff/kaersutite_ha_clock.toml` beside `make clock-own`, the same own checks on the 1.2 layout with its equivalence proof and leakage bound; it fails if any of them fails. It runs outside CI, in about three hours |
| `make handoff` | The integration views of release 1.2 in `build/handoff/1.2/` (about 2 minutes, not committed), or with `HANDOFF_RELEASE=1.0` or `1.1` of that release; `doc/integration.rst` gives the leakage of each release |
| `make leakage-eco`, `make clock-eco` | The threshold swap ECO of release 1.1 on a copy of the routed database, and the clock ECO of release 1.2 on a copy of release 1.1's, each with its GDS |
| `make bench` | Every testbench run in the four-state simulator |
| `make model` | The Murphi ordering models (outside CI, needs rumur) |
| `make synth`, `make place`, `make cts`, `make route`, `make finish`, `make eco` | The flow stage by stage, into `build/` |
| `make congestion-map` | The global route congestion picture `runs/congestion.png` |
| `make shift-sim`, `make xcheck`, `make stagger-report`, `make stagger-map` | Scan shift simulation, four-state check, group clock arrivals and the committed group map, on the final layout |
| `make constraint-check` | `check_setup` on the routed layout with each mode's constraints at SS, FF and TT |
| `make clock-check`, `make exception-check` | Clock pin slew and the port registers' clock arrival window, and that every exception matches paths, on the routed layout in every mode and corner |
| `make reset-random` | `reset_min` from 16 random start states and from all ones |
| `make stagger-bench` | The extra bench that resets every stagger group in shift; `make stagger-bench-bad-input` runs it with the second delay step stuck high and must fail |
| `make leakage-report` | Standard-cell leakage of the final DEF at TT and SS by threshold, unit and function; `leakage-compare` sets two layouts side by side |
| `make clock-trace` | The clock of chosen registers stage by stage from the root, against the port registers' mean |
| `make shift-activity shift-ir`, `make functional-activity functional-ir` | Power and static IR drop of each workload, written to `handoff/` |

`build/` holds every generated file and is never committed. `runs/signoff.csv` is written by `signoff run ... --record`, and `handoff/`, `handoff/eco/` and `handoff/clock/` hold the committed stagger maps and IR results of releases 1.0, 1.1 and 1.2, which `make stagger-map`, `make signoff-ir`, `make eco-own` and `make clock-own` write.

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

These hold for every release unless one is named.

- The timing audits `clocks`, `sdc`, `constrained` and `exceptions` have no verdict on the routed layout ('tool:' rows in `signoff/pending`). A search from one port takes 14 to 19 s in func on the routed layout with every exception in force, and in the hour of the clean run func and capture finished only the first pass over the ports and shift not even its clock pairs. The clean runs of releases 1.1 and 1.2 tried the audits again, and each session ran out of its hour. A probe on release 1.2 with five times the time-out was stopped after 3 hours 35 minutes with func still in its first pass and shift and capture not started (`runs/timing_audits.rst`). `make constraint-check`, `make clock-check` and `make exception-check` stand in. They do not judge the comment beside each exception (the clock and exception record lists them), blanket exceptions, or the clock pin slew away from TT.
- Releases 1.0 and 1.1 keep the late port registers that release 1.2 mends: `make clock-check` fails on them, 40 and 42 `entry_release` registers up to 52.7 ps after the mean at SS in func against a window of 47.6 ps (row `clock-check-1.0-1.1` in `signoff/pending`). Their `make signoff` and `make signoff-eco` therefore fail on that own check. CI, which builds release 1.0, requires the check to fail there on exactly those 40 registers.
- Release 1.2 mends the skew by faster thresholds on the builder's deep branch and leaves the tree as it is. A rebuilt tree would need a new layout.
- Global routing ends with 18 gcell edges one track over their adjusted capacity, each with free tracks, on the die's centre line and in the central logic (`runs/route_congestion.rst`, `runs/congestion.png`). Detailed routing ends with no violation.
- One mutant survives, within the bars: the payload SRAM clocked on its falling edge, which a zero-delay run cannot show (`doc/verification.rst`). The second stagger step stuck at 1, which survived every release's sign-off run, is caught by the stagger extra bench (`tests/kaersutite_ha_stagger_tb.sv`, `make stagger-bench`), which raises the mutant figure to 96.7% in the project's sign-off configurations (`runs/bench_stagger.rst`). At a release only the locked bench counts, which leaves 93.3%. The extra bench does not catch stagger on stuck at 0, since the delay cells have no delay in it.
- The random-start runs of `make reset-random` reach the TAP only in its shift registers, since `trst_n` clears the rest at once, and only the first reset of each domain meets a random state (`doc/verification.rst`).
- IDCODE's manufacturer field is 0 and must be set at chip integration, which needs a new synthesis and layout.
- CI (57 minutes in a run of `.ci/run` on commit 141d7d7 from a fresh clone, under the 60-minute bound but above the 30-minute aim) leaves out the checks that take longest: slack, IR, DRC, LVS, gate-level simulation, the timing audits and both ECOs. Only `make signoff`, `make signoff-eco` and `make signoff-clock` make them.
- Release 1.1: the ECO takes about 37 minutes, most of it in the LVT to RVT pass, where every swap is timed in six scenes. The margin of 30 ps rests on the extraction difference seen on release 1.0, not on a run of sign-off's extraction inside the ECO.

`signoff/pending` holds each sign-off miss with its figures.
