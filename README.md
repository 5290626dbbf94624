# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds them in a 200-entry tracker and a two-bank write buffer, and sends them to the memory controller on its east edge in arrival order for each line. It returns a cumulative ordered completion once memory has committed a write and every earlier one of its stream. It is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, four staggered scan shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP, in 292.680 x 148.500 um (43,463 um2). Release 2.0 is a compact derivative for slots 10% smaller, with the same logic, ports and pin order in 276.480 x 140.400 um (38,817.8 um2).

**Status: not signed off.** Each release's clean sign-off run gave `SIGNOFF OPEN`, with 25 checks passed and four timing audits open. The figures here come from the clean sign-off runs at commits 2ecef46 (release 1.3, run [release_1_3](runs/release_1_3.rst)) and 9644d1c (release 2.0, run [release_2_0_clean](runs/release_2_0_clean.rst)), unless a run is named in brackets. [doc/releases.rst](doc/releases.rst) gives them for every release.

![Routed layout of release 1.3](runs/layout_1_3.png)

This is release 1.3's routed layout, drawn by `make final-pictures FLOW_VARIANT=limit LAYOUT_PICTURE=runs/layout_1_3.png` in the clone of run `release_1_3` after the run. Releases 1.0 to 1.2 share it ([runs/layout.png](runs/layout.png)): releases 1.1 and 1.2 differ from 1.0 only in cell thresholds, and release 1.3 adds 15 cells and removes 4 near the AHB pins ([limit_eco](runs/limit_eco.rst)). Release 2.0's layout, from run `release_2_0_clean`, is [runs/layout_2_0.png](runs/layout_2_0.png).

## Targets and results

| Target | Limit | Release 1.3 | Release 2.0 | Check |
|---|---|---|---|---|
| Stream limit of 0 | a write of 0 stores 1, ID version 2 (1.3 on) | new tests pass on the patched RTL and the final netlist, fail on 1.2's RTL | not in 2.0 | `make limit-bench`, `limit-netlist-bench`, `limit-bench-old` |
| Setup, func, SS | slack at 0.952 ns, goal +10 ps | +14.7 ps | +12.4 ps | `slack` |
| Hold, func, FF | slack | +18.2 ps | +12.2 ps | `slack` |
| Setup, shift, SS | slack at 10 ns | +0.58 ns | +0.60 ns | `slack` |
| Hold, shift, FF | slack | +9.4 ps | +6.5 ps | `slack` |
| Setup, capture, SS | slack at 10 ns | +0.58 ns | +0.60 ns | `slack` |
| Hold, capture, FF | slack | +18.2 ps | +12.2 ps | `slack` |
| Port register clock arrival | 5% of the period or 30 ps from the mean | latest +37.9 of 47.6 ps (SS, func) | latest +41.5 of 47.6 ps | `make clock-check` |
| Clock pin slew | at most 60 ps at TT | 57.2 ps (64.1 ps at SS) | 58.9 ps (67.7 ps at SS) | `make clock-check` |
| Cell leakage, TT | 1.3 at most 1% over 1.2, 2.0 at most 5% over 1.2 | 107.8 uW, +0.01% over 1.2 | 109.2 uW, +1.29% | `make limit-leakage`, `compact-leakage` |
| Cell leakage, SS | none since 1.1 | 853.2 uW, +0.01% over 1.2 | 852.8 uW, -0.04% | `make limit-leakage`, `compact-leakage` |
| Workload leakage, TT | none | 2.810 mW, cells 0.1030 mW (goal 0.1040) | 2.810 mW, cells 0.1031 mW (goal 0.1081) | `power` |
| Power, func workload | none | 97.0 mW at TT | 96.2 mW at TT | `power` |
| Cells | 95,000 planned, ceiling 190,000 | 95,083 (patched netlist) | same netlist | `size` |
| Die area | 43,460 to 43,466 um2, 2.0 at most 39,116 | 43,463 um2 | 38,818 um2 | `goals` |
| Layout against the release before | only ECO cells change, 2.0 keeps 1.2's ports, pin order, logic | 15 added, 4 removed (excepted), 0 moved or resized, 45 nets rerouted | as 1.2 (3 of 3) | `frozen` |
| Throughput | at most 2.0 cycles per line | 2.0 | same RTL | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | same RTL | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles | 4 | same RTL | bench `+test=latency` |
| SLVT share | at most 35% of cells | 2.5% | 2.6% | `scripts/slvt_share.py` |
| Hold buffers | under 7% of cell area | 6.06% | 5.67% | `make check-hold` |
| Scan flops per stagger group | 22 to 28% | 25.8, 24.6, 24.6, 24.9% | same | `make check-groups` |
| Group shift edge separation | at least 1 ns, SS and FF | 2,264 ps SS, 1,110 ps FF | 2,271 ps SS, 1,114 ps FF | `make stagger-report` |
| Static IR, func (VDD, VSS) | 2.4% per rail | 1.81%, 1.92% | 1.85%, 1.92% | `ir` |
| Static IR, func, SRAM budget | 2.4% per rail | 1.40%, 1.82% | 1.42%, 1.98% | `make functional-ir` |
| Static IR, shift | 2.4% per rail | 0.20%, 0.22% | 0.22%, 0.23% | `make shift-ir` |
| Mutants caught, all and control | 85% and 70% | 96.7% (93.3% own bench), 100% | 96.7%, 100% (extra bench) | `mutants` |
| Scan shift simulation | every bit of 16 chains | passes | passes | `make shift-sim` |
| Control outputs known after reset | every one | passes | passes | `make xcheck` |
| Random-start resets | every start passes | 17 of 17 | 17 of 17 | `make reset-random` |
| Constraints on the routed layout | clean `check_setup` | clean, 3 modes at 3 corners | same | `make constraint-check` |
| Exceptions matching paths | every one | 23 of 23 | 23 of 23 | `make exception-check` |
| Equivalence, layout to RTL | proved | proved (patched RTL) | proved | `equiv`, `rtl` |
| DRC and LVS | clean | clean | clean | `drc`, `lvs` |
| Router DRC, global route overflow | 0 violations | 0, 15 edges over (ECO's global route) | 0, 40 edges over | `make check-route`, `routing` |

A slack limit allows no negative slack. A bare check name is a sign-off check. SRAM power and IR figures are estimates from typical-only SRAM models. Cell leakage is the standard cells' Liberty leakage, without the SRAMs' 2.707 mW.

## Releases

| Release | What it is | Commit of design files | Verdict | Run record |
|---|---|---|---|---|
| 1.0 | Synthesis, layout, routed ECO | c60e47b, clean run fce221f | SIGNOFF OPEN (release run SIGNOFF FAIL on the audits) | [final_v7](runs/final_v7.rst), [release_1_0](runs/release_1_0.rst) |
| 1.1 | 1.0's layout after a leakage threshold swap | d3c4499 | SIGNOFF OPEN | [release_1_1](runs/release_1_1.rst) |
| 1.2 | 1.1's layout after a clock ECO on 42 late registers | b4bc60e, clean run 3091aff | SIGNOFF OPEN | [release_1_2](runs/release_1_2.rst) |
| 1.3 | 1.2's layout after a functional ECO: a written stream limit of 0 stores 1, ID version 2 | 2ecef46 | SIGNOFF OPEN | [release_1_3](runs/release_1_3.rst), [limit_eco](runs/limit_eco.rst) |
| 2.0 | Compact derivative, 1.0's routed netlist in a 10.7% smaller outline, own swap margins, 1.2's clock repair | 9644d1c | SIGNOFF OPEN | [release_2_0_clean](runs/release_2_0_clean.rst), first build [release_2_0](runs/release_2_0.rst) |

Release 1.3 meets every target of its table, and only the four timing audits stay open, as for every release. Commits after 2ecef46 add two own checks, the bench on the final netlist and the comparison of the integration views, which ran on the clean run's build afterwards, and the records and documents; besides those, only the two make includes that gained the checks and the comparison script changed.

## Using the repository

You need the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step, OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: RTL checks, sign-off's lock, design and bench on release 1.3's patched copy, release 1.0's flow and checks, and the derivative's flow |
| `make signoff`, `signoff-eco`, `signoff-clock`, `signoff-limit`, `signoff-compact` | Release 1.0, 1.1, 1.2, 1.3 or 2.0 from an empty build folder to GDS, sign-off and own checks (two to three hours) |
| `make handoff` | Integration views of release 1.3, or of `HANDOFF_RELEASE` (1.0 to 2.0); `make views-compare` holds 1.3's pins and arcs to 1.2's |
| `make synth` to `finish`, `eco`, `leakage-eco`, `clock-eco` | Flow and ECO stages into `build/` |
| `make limit-source`, `limit-synth`, `limit-cones`, `limit-eco` | Release 1.3's patched copy, its synthesis, the changed cones and the ECO on release 1.2's database |
| `make bench`, `stagger-bench`, `reset-random`, `limit-bench` | Testbench runs, the last on release 1.3's patched copy |
| `make clock-check` and other own checks, `eco-own`, `clock-own`, `limit-own`, `compact-own` | On the last layout, or on release 1.1, 1.2, 1.3 or 2.0 |

The last landing's CI run took 1,981 s (33 minutes), under the 60-minute bound and above the 30-minute aim. CI has since gained sign-off's lock, design and bench on release 1.3's patched copy in its RTL lane, which runs beside the flow; that step took 6 minutes in the project's build, and no whole CI run with it has been timed here.

## Open items

`signoff/pending` lists every sign-off miss with its figures. Items hold for every release unless one is named.

- The timing audits `clocks`, `sdc`, `constrained` and `exceptions` do not finish on the routed layout in a run's hour or in a probe of 3 hours 35 minutes ([timing_audits](runs/timing_audits.rst)).
- The stand-in checks do not judge exception comments, blanket exceptions or clock pin slew away from TT ([stand_in_checks](runs/stand_in_checks.rst)).
- Releases 1.0 and 1.1 keep 40 and 42 late `entry_release` registers (row `clock-check-1.0-1.1`), so their `make signoff` and `make signoff-eco` fail, and CI requires the 40 on 1.0 ([clock_skew_cause](runs/clock_skew_cause.rst)).
- Release 1.2 mends the skew with faster thresholds, and a rebuilt tree needs a new layout ([clock_eco](runs/clock_eco.rst)).
- Releases 1.0 to 1.2 end global routing with 18 edges one track over capacity ([route_congestion](runs/route_congestion.rst)).
- Release 2.0 ends global routing with 40 edges one track over capacity in the centre band ([compact_route](runs/compact_route.rst)). Thinner M6 straps cut them to 13 but raised the IR drop over 2.4%. The next idea, thinner M6 straps over the centre band alone, is untried ([compact_floorplan](runs/compact_floorplan.rst)).
- Release 2.0's swap margins rest on the router's extraction against sign-off's on the first build, not on a sign-off extraction in the ECO ([leakage_2_0](runs/leakage_2_0.rst)).
- Only a partial run has compared release 2.0's recorded sign-off figures, 18 of 18 ([release_2_0_clean](runs/release_2_0_clean.rst)).
- Release 2.0 starts at 69.4% utilization against the required 62% ([design review](doc/design_review.rst), row C1).
- One mutant survives (payload SRAM on the falling edge). Only the extra bench catches the second stagger step stuck at 1, so a release counts 93.3%, and it misses stagger on stuck at 0 ([bench_stagger](runs/bench_stagger.rst), [Verification](doc/verification.rst)).
- Random-start resets reach the TAP only in its shift registers, and only each domain's first reset meets a random state ([Verification](doc/verification.rst), Random starts).
- Release 1.3's proof against release 1.2's synthesis fails on bit 0 of the 32 limit registers but leaves `rdata_q[8]` and `rdata_q[9]` undecided, and in one run on an earlier ECO layout it also named two completion registers that the change does not reach ([limit_eco](runs/limit_eco.rst)).
- Release 1.3's frozen check compares only the supply layers M8, M9 and the vias on either side of M8, because the rails and straps below share their layers with signal wires; the ECO took out 989 fill and decap cells near its new cells and filled the rows again ([limit_eco](runs/limit_eco.rst)).
- Release 1.3's bench reads only ports, so the clk side's copy of the limits and the input stage's allocation are judged through the east port and the stop that a copy of 0 would cause ([Verification](doc/verification.rst), Release 1.3).
- An AHB transfer that the bus takes in the two hclk cycles after `hresetn` rises is ignored with an OKAY response, in every release; no constrained proof of the ECO against release 1.2 was made ([design review](doc/design_review.rst), rows L6 and L8).
- IDCODE's manufacturer field is 0 and must be set at chip integration, with a new synthesis and layout ([Integration guide](doc/integration.rst), IDCODE and TAP output).
- CI leaves out slack, IR, DRC, LVS, gate-level simulation, the audits, the ECOs and release 2.0's sign-off, which only the four `make signoff` targets run ([Using the repository](#using-the-repository)).
- Release 1.1's ECO takes about 37 minutes, and its 30 ps margin rests on release 1.0's extraction difference ([leakage_eco](runs/leakage_eco.rst)).
