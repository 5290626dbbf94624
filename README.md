# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds each one in a 200-entry tracker and a two-bank write buffer, sends it to the memory controller on its east edge, and returns a cumulative ordered completion to the west once memory has committed that write and every earlier write of its stream. Writes to one line reach memory in arrival order. The block is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, full scan in four staggered shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP. The die is 292.680 x 148.500 um (43,463 um2), fixed at RTL freeze. Release 2.0 is a compact derivative for slots 10% smaller: the same logic, ports and pin order in a die of 276.480 x 140.400 um (38,817.8 um2).

**Status: not signed off.** Release 1.2 is the newest release of the slice and release 2.0 the compact derivative. Every release gave **SIGNOFF OPEN** in its clean sign-off run, with 25 checks passed and only the four timing audits open (see [Open items](#open-items)). Only `SIGNOFF PASS` counts as signed off. What each release is and how it was built is in [doc/releases.rst](doc/releases.rst).

![Routed layout of release 2.0](runs/layout_2_0.png)

The picture is release 2.0's routed layout, from the build of run `release_2_0_clean`. Release 1.0's is [runs/layout.png](runs/layout.png), and releases 1.1 and 1.2 have its cells in the same places and its wires, and differ only in cell thresholds.

## Targets and results

Each release column names the run its figures come from: the clean `make signoff` at commit fce221f for release 1.0, the clean `make signoff-eco` at commit d3c4499 for release 1.1 the clean `make signoff-clock` at commit 3091aff for release 1.2, and the uninterrupted clean `make signoff-compact` at commit 9644d1c (record `release_2_0_clean`) for release 2.0. A figure from another run names that run's record in [runs/](runs/README.rst) after it. A new release adds one column.

| Target | Limit | 1.0, run [final_v7](runs/final_v7.rst) | 1.1, run [release_1_1](runs/release_1_1.rst) | 1.2, run [release_1_2](runs/release_1_2.rst) | 2.0, run [release_2_0_clean](runs/release_2_0_clean.rst) | Check |
|---|---|---|---|---|---|---|
| Setup, func, SS | no negative slack at 0.952 ns; releases 1.1 to 2.0 at least +10 ps | +15.1 ps | +15.2 ps | +15.3 ps | +12.4 ps | sign-off `slack` |
| Hold, func, FF | no negative slack | +18.2 ps | +18.2 ps | +18.2 ps | +12.2 ps | sign-off `slack` |
| Setup, shift, SS | no negative slack at 10 ns | +0.58 ns | +0.58 ns | +0.58 ns | +0.60 ns | sign-off `slack` |
| Hold, shift, FF | no negative slack | +9.5 ps | +9.4 ps | +9.4 ps | +6.5 ps | sign-off `slack` |
| Setup, capture, SS | no negative slack at 10 ns | +0.58 ns | +0.58 ns | +0.58 ns | +0.60 ns | sign-off `slack` |
| Hold, capture, FF | no negative slack | +18.2 ps | +18.2 ps | +18.2 ps | +12.2 ps | sign-off `slack` |
| Port registers around the mean clock arrival, every clock, mode and corner | within 5% of the period or 30 ps | 40 registers up to 52.7 ps out of 47.6 ps at SS in func (run `release_1_2`, project build) | 42 registers up to 52.7 ps out of 47.6 ps at SS in func | every one within, latest +37.9 ps of 47.6 ps at SS in func | every one within, latest +41.5 ps of 47.6 ps at SS in func (after the clock repair) | `make clock-check` |
| Clock pin slew | at most 60 ps at TT | 57.2 ps (64.1 ps at SS), run `stand_in_checks` | 57.2 ps (64.1 ps at SS, run `clock_eco`) | 57.2 ps (64.1 ps at SS) | 58.9 ps (67.7 ps at SS) | `make clock-check` |
| Standard-cell leakage, TT | release 1.1 at least 30% under release 1.0; release 1.2 at most 1% over release 1.1; release 2.0 at most 5% over release 1.2 | 223.1 uW, run `leakage_eco` | 107.5 uW (51.8% less), run `leakage_eco` | 107.8 uW (+0.21%), run `clock_eco` | 109.2 uW (+1.29% over release 1.2), run `release_2_0_clean` | `make eco-leakage`, `make clock-leakage` (Liberty) |
| Standard-cell leakage, SS | release 1.1 at least 30% under release 1.0 | 1,561.8 uW, run `leakage_eco` | 851.6 uW (45.5% less), run `leakage_eco` | 853.1 uW (+0.18%), run `clock_eco` | 852.8 uW (-0.04% against release 1.2) | `make eco-leakage`, `make clock-leakage` (Liberty) |
| Leakage of the workload, TT | none | 2.916 mW | 2.810 mW (standard cells 0.103 mW) | 2.810 mW (standard cells 0.1030 mW, +0.13%) | 2.810 mW (standard cells 0.1031 mW, goal at most 0.1081 mW) | sign-off `power` |
| Power, functional workload | none | 97.4 mW at TT | 97.0 mW at TT | 97.0 mW at TT | 96.2 mW at TT | sign-off `power` |
| Cells | planned 95,000 (ceiling 190,000) | 95,039 synthesized at 200 entries | same netlist | same netlist | same netlist | sign-off `size` |
| Die area | 43,460 to 43,466 um2; release 2.0 at most 39,116 um2 | 43,463 um2 | 43,463 um2 | 43,463 um2 | 38,818 um2 (goal at most 39,116) | sign-off `goals` |
| Layout against the release before | only the ECO's cells change; release 2.0 keeps release 1.2's ports, pin order and logic | not applicable | 0 cells added, removed or moved, 17,014 resized, 0 nets rerouted | 0 cells added, removed or moved, 29 resized (7 of them clock buffers, excepted), 0 nets rerouted | ports, pin order and logic as release 1.2 (3 of 3) | sign-off `frozen` |
| Sustained throughput | at most 2.0 cycles per line | 2.0 | same RTL | same RTL | same RTL | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | same RTL | same RTL | same RTL | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles | 4 | same RTL | same RTL | same RTL | bench `+test=latency` |
| SLVT share | at most 35% of cells | 8.0% | 2.5% | 2.5% | 2.6% | `scripts/slvt_share.py` on the final DEF |
| Hold buffers | under 7% of cell area | 6.06% | 6.06% | 6.06% | 5.67% | `make check-hold` |
| Scan flops per stagger group | 22 to 28% | 25.8, 24.6, 24.6, 24.9% | 25.8, 24.6, 24.6, 24.9% | 25.8, 24.6, 24.6, 24.9% | 25.8, 24.6, 24.6, 24.9% | `make check-groups` |
| Group shift edge separation | at least 1 ns, SS and FF | 2,247 ps at SS, 1,104 ps at FF | 2,247 ps at SS, 1,104 ps at FF | 2,264 ps at SS, 1,110 ps at FF | 2,271 ps at SS, 1,114 ps at FF | `make stagger-report` |
| Static IR drop, functional | 2.4% per rail | 1.81% VDD, 1.92% VSS | 1.81% VDD, 1.92% VSS | 1.81% VDD, 1.92% VSS | 1.85% VDD, 1.92% VSS | sign-off `ir`, SRAM power from Liberty |
| Static IR drop, functional, SRAM budget | 2.4% per rail | 1.40% VDD, 1.83% VSS | 1.40% VDD, 1.82% VSS | 1.40% VDD, 1.82% VSS | 1.42% VDD, 1.98% VSS | `make functional-ir` |
| Static IR drop, shift | 2.4% per rail | 0.20% VDD, 0.22% VSS | 0.20% VDD, 0.22% VSS | 0.20% VDD, 0.22% VSS | 0.22% VDD, 0.23% VSS | `make shift-ir` |
| Mutants caught, all and control | 85% and 70% | 93.3% and 100% | 93.3% and 100% | 93.3% and 100%; 96.7% and 100% with the stagger extra bench (run [bench_stagger](runs/bench_stagger.rst)) | 96.7% and 100% (with the stagger extra bench) | sign-off `mutants` |
| Scan shift simulation | every bit of 16 chains | passes | passes | passes | passes | `make shift-sim`, final netlist |
| No control output unknown after reset | none unknown | passes | passes | passes | passes | `make xcheck`, final netlist |
| Random-start resets | every start passes | 17 of 17 (RTL; run `release_1_1`, whose RTL is release 1.0's) | same RTL, 17 of 17 | same RTL, 17 of 17 | 17 of 17 | `make reset-random` |
| Constraints on the routed layout | clean `check_setup` | clean in 3 modes at 3 corners | clean in 3 modes at 3 corners | clean in 3 modes at 3 corners | clean in 3 modes at 3 corners | `make constraint-check` |
| Exceptions matching paths | every one | 23 of 23, run `stand_in_checks` | 23 of 23 | 23 of 23 | 23 of 23 | `make exception-check` |
| Equivalence, layout to RTL | proved | proved | proved | proved | proved | sign-off `equiv` and `rtl`, `make equivalence-eco` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| Router DRC, global route overflow | 0 violations | 0 violations, 18 edges over capacity | 0 violations, wires of release 1.0 | 0 violations, wires of release 1.0 | 0 violations, 40 edges over capacity | `make check-route`, flow log, sign-off `routing` |

The SRAM power and every IR figure rest on typical-only SRAM models and are estimates. The functional workload is the heavier of the two. The standard-cell leakage figures are the Liberty leakage of the standard cells, without the SRAMs' 2.707 mW, from `make leakage-report` and `make leakage-compare` (runs [leakage_eco](runs/leakage_eco.rst), [clock_eco](runs/clock_eco.rst) and, for release 2.0, [release_2_0_clean](runs/release_2_0_clean.rst)). The clock check figures of releases 1.0 and 1.1 come from `make clock-check` on their layouts as rebuilt in the project's build (runs [stand_in_checks](runs/stand_in_checks.rst), [clock_eco](runs/clock_eco.rst) and [release_1_2](runs/release_1_2.rst)), which are byte for byte those of the clean runs; release 1.1's clean run gave the same 42 registers.

## Releases

Each release is named by the commit of its design files. The repository has no release tags. [doc/releases.rst](doc/releases.rst) has a section for each release.

| Release | What it is | Commit | Verdict | Run record |
|---|---|---|---|---|
| 1.0 | The first release: synthesis, layout and the routed ECO (`make eco`) | c60e47b (design files), e0160e9 (documents), fce221f (clean run) | SIGNOFF OPEN, 25 checks passed (release run: SIGNOFF FAIL on the four open audit rows) | [final_v7](runs/final_v7.rst); release run [release_1_0](runs/release_1_0.rst) |
| 1.1 | Release 1.0's layout after a leakage ECO that swaps standard cells to a slower threshold (`make leakage-eco`) | d3c4499 (design files and clean run), dbeae90 (documents) | SIGNOFF OPEN (only the four audit rows) | [release_1_1](runs/release_1_1.rst) |
| 1.2 | Release 1.1's layout after a clock ECO that brings 42 late port registers of the clk tree into their window (`make clock-eco`) | b4bc60e (design files), 3091aff (clean run) | SIGNOFF OPEN (only the four audit rows) | [release_1_2](runs/release_1_2.rst) |
| 2.0 | The compact derivative: release 1.2's logic, ports and pin order laid out again from release 1.0's routed netlist in a 10.7% smaller outline, then the threshold swap with its own margins and release 1.2's clock repair (`make signoff-compact`) | 9644d1c (design files and clean run) | SIGNOFF OPEN (only the four audit rows) | [release_2_0_clean](runs/release_2_0_clean.rst); first build [release_2_0](runs/release_2_0.rst), swap [leakage_2_0](runs/leakage_2_0.rst) |

## Using the repository

You need the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step (synthesis, place and route, simulation and equivalence checking), OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command (CI, about 35 minutes): in three lanes after synthesis, the RTL checks (sign-off's lock, design, bench, mutants and coverage, random-start resets, stagger extra bench), release 1.0's flow with its checks and sign-off's early, macro, grid and routing checks and equivalence, and the compact derivative's flow through the routed ECO with its floorplan and router result checks; each own check also runs on its bad input |
| `make signoff`, `make signoff-eco`, `make signoff-clock`, `make signoff-compact` | Rebuild release 1.0, 1.1, 1.2 or 2.0 from a clean build folder to GDS, then run the whole `signoff run` of its configuration beside the project's own checks on that layout; each fails if any check fails, and takes two to three hours outside CI |
| `make handoff` | The integration views of release 1.2 in `build/handoff/1.2/`, or of the release given by `HANDOFF_RELEASE` (1.0, 1.1 or 2.0) |
| `make synth`, `place`, `cts`, `route`, `finish`, `eco`; `leakage-eco`, `clock-eco`; `compact-netlist`, `compact-place` to `compact-clock-eco` | The flow and ECO stages into `build/`, for the slice and for the compact derivative |
| `make bench`, `make stagger-bench`, `make reset-random`, `make model` | Testbench runs in the four-state simulator, the stagger extra bench, the random-start resets, and the Murphi ordering models (outside CI, needs rumur) |
| `make check-floorplan`, `constraint-check`, `clock-check`, `exception-check`, `shift-sim`, `xcheck`, `stagger-report`, `stagger-map`, `signoff-ir`, `leakage-report` | The project's own checks on the last layout; `eco-own`, `clock-own` and `compact-own` run them on releases 1.1, 1.2 and 2.0 |
| `make congestion-map`, `make final-pictures`, `make clock-trace` | Congestion and layout pictures, and the clock of chosen registers stage by stage |

[tools/README.rst](tools/README.rst) gives the flow, ECO and check targets with the tool that runs each.

`build/` holds every generated file and is never committed. `runs/signoff.csv` is written by `signoff run ... --record`, and `handoff/`, `handoff/eco/`, `handoff/clock/` and `handoff/compact/` hold the committed stagger maps and IR results of releases 1.0, 1.1, 1.2 and 2.0, which `make stagger-map`, `make signoff-ir`, `make eco-own`, `make clock-own` and `make compact-own` write. `flow/compact_pins.tsv` is written by `scripts/pin_order.py` from release 1.2's final DEF, and `signoff/power_sources_compact.toml` by the derivative's floorplan.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with pipeline, ordering rules, modes, stagger, floorplan and power
- [doc/interface.rst](doc/interface.rst): ports and registers, complete enough to verify from
- [doc/integration.rst](doc/integration.rst): the integration guide, with pins, clocks, resets, budgets, test protocol, power and the hand-off views
- [doc/releases.rst](doc/releases.rst): what each release is, how it was built and what its sign-off runs gave
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [doc/ordering_models.rst](doc/ordering_models.rst): the Murphi models
- [doc/verification.rst](doc/verification.rst): the testbench runs and the reset coverage
- [runs/](runs/README.rst): the run table and a record of each run that decided something
- [tools/README.rst](tools/README.rst): tool versions and which tool runs each step

## Open items

The figures here come from the clean sign-off runs at commits fce221f (release 1.0), d3c4499 (release 1.1), 3091aff (release 1.2) and 9644d1c (release 2.0), unless another run is named. `signoff/pending` holds each sign-off miss with its figures.

Closed:

- The late port registers of the clk tree, in release 1.2: `make clock-check` passes on its layout with nothing accepted, the latest port register at +37.9 ps of a 47.6 ps window at SS in func.
- Standard-cell leakage, in release 1.1: 51.8% less at TT and 45.5% less at SS than release 1.0 (Liberty), against the target of 30%. Release 1.2 leaks 0.21% more than release 1.1 at TT, within its bound of 1%.
- Every check of the sign-off command but the four timing audits passed in each clean run of releases 1.0 to 2.0 (25 checks).
- Release 2.0, in one uninterrupted `make signoff-compact` from a fresh clone at commit 9644d1c with an empty build folder (2 hours 54 minutes, releases 1.0 to 1.2 rebuilt byte for byte on the way): its outline (38,818 um2, 10.7% under the slice), its ports, pin order and logic against release 1.2 (sign-off `frozen`), slack in every mode and corner (func setup at SS +12.4 ps against its goal of +10 ps), standard-cell leakage 1.29% over release 1.2 at TT (bound 5%; 0.10308 mW in sign-off against its goal of 0.10812 mW), IR, DRC, LVS, routing and every own check, the clock check with nothing accepted after the clock repair (+41.5 ps of 47.6 ps). Its swap keeps 10 ps of setup in the router's extraction, and 17 ps in the fan-in of the scheduler's beat registers, the only endpoints that the router's extraction read better than sign-off's (`runs/leakage_2_0.rst`). The run wrote the configuration's figures to `runs/signoff.csv` with `--record`.

Open, for every release unless one is named:

- The timing audits `clocks`, `sdc`, `constrained` and `exceptions` have no verdict on the routed layout ('tool:' rows in `signoff/pending`). A search from one port takes 14 to 19 s in func on the routed layout with every exception in force, and in the hour of the clean run func and capture finished only the first pass over the ports and shift not even its clock pairs. The clean runs of releases 1.1 to 2.0 tried the audits again, and each session ran out of its hour. A probe on release 1.2 with five times the time-out was stopped after 3 hours 35 minutes with func still in its first pass and shift and capture not started, and a retry of the four checks alone on release 1.2 with the present sign-off command traced 530 of the 1,001 ports of func's first pass in its hour (`runs/timing_audits.rst`). `make constraint-check`, `make clock-check` and `make exception-check` stand in. They do not judge the comment beside each exception (the clock and exception record lists them), blanket exceptions, or the clock pin slew away from TT.
- Releases 1.0 and 1.1 keep the late port registers that release 1.2 mends: `make clock-check` fails on them, 40 and 42 `entry_release` registers up to 52.7 ps after the mean at SS in func against a window of 47.6 ps (row `clock-check-1.0-1.1` in `signoff/pending`). Their `make signoff` and `make signoff-eco` therefore fail on that own check. CI, which builds release 1.0, requires the check to fail there on exactly those 40 registers.
- Release 1.2 mends the skew by faster thresholds on the builder's deep branch and leaves the tree as it is. A rebuilt tree would need a new layout.
- Releases 1.0 to 1.2: global routing ends with 18 gcell edges one track over their adjusted capacity, each with free tracks, on the die's centre line and in the central logic (`runs/route_congestion.rst`, `runs/congestion.png`). Detailed routing ends with no violation.
- Release 2.0: global routing ends with 40 gcell edges one track over their adjusted capacity, each with free tracks, all horizontal in the centre band where the search array sits (`runs/compact_route.rst` lists them, `runs/congestion_2_0.png`). Detailed routing ends with no violation. Thinner M6 straps cut the overflow to 13 edges but raised the drop over 2.4% (`runs/compact_floorplan.rst`).
- Release 2.0's swap margins rest on the correlation of the router's extraction with sign-off's on its first build's layout (`runs/leakage_2_0.rst`); the ECO runs no sign-off extraction itself. The clean run wrote the configuration's rows of `runs/signoff.csv`, so its own record check had nothing to compare; a partial run afterwards passed the record check against them (18 of 18), but no whole run has yet compared them.
- Release 2.0 departs from the requirements' starting utilization of 62%, which no outline under its bound of 39,116 um2 can meet: it starts at 69.4% (design review, row C1).
- One mutant survives, within the bars: the payload SRAM clocked on its falling edge, which a zero-delay run cannot show (`doc/verification.rst`). The second stagger step stuck at 1, which survived every release's sign-off run, is caught by the stagger extra bench (`tb/kaersutite_ha_stagger_tb.sv`, `make stagger-bench`), which raises the mutant figure to 96.7% in the project's sign-off configurations (`runs/bench_stagger.rst`). At a release only the locked bench counts, which leaves 93.3%. The extra bench does not catch stagger on stuck at 0, since the delay cells have no delay in it.
- The random-start runs of `make reset-random` reach the TAP only in its shift registers, since `trst_n` clears the rest at once, and only the first reset of each domain meets a random state (`doc/verification.rst`).
- IDCODE's manufacturer field is 0 and must be set at chip integration, which needs a new synthesis and layout.
- CI took 36 minutes 53 seconds in a run of `.ci/run` on commit 659398b from a fresh clone with an empty HOME (the three lanes side by side; 34 minutes 42 seconds on commit a79f03f), under the 60-minute bound and above the 30-minute aim; the last landing's CI took 2,055 s. It leaves out the checks that take longest: slack, IR, DRC, LVS, gate-level simulation, the timing audits, the ECOs and release 2.0's sign-off. Only `make signoff`, `make signoff-eco`, `make signoff-clock` and `make signoff-compact` make them. The derivative's lane waits for release 1.0's routed netlist, so the two flows overlap only from release 1.0's checks on.
- Release 1.1: the ECO takes about 37 minutes, most of it in the LVT to RVT pass, where every swap is timed in six scenes. The margin of 30 ps rests on the extraction difference seen on release 1.0, not on a run of sign-off's extraction inside the ECO.
