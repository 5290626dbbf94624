# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds them in a 200-entry tracker and a two-bank write buffer, and sends them to the memory controller on its east edge in arrival order for each line. It returns a cumulative ordered completion once memory has committed a write and every earlier one of its stream. It is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, four staggered scan shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP, in 292.680 x 148.500 um (43,463 um2). Release 2.0 is a compact derivative for slots 10% smaller, with the same logic, ports and pin order in 276.480 x 140.400 um (38,817.8 um2).

**Status: not signed off.** The clean sign-off run of each release up to 1.3 and of release 2.0, and the whole sign-off run of release 1.4's present layout (commit 51a2f67), gave `SIGNOFF OPEN`, with 25 checks passed and the four timing audits open ([release_1_4_scan](runs/release_1_4_scan.rst)). The figures here come from the sign-off runs of release 1.4 (layout at commit 51a2f67, run [release_1_4_scan](runs/release_1_4_scan.rst)) and of release 2.0 (commit 9644d1c, run [release_2_0_clean](runs/release_2_0_clean.rst)), unless a run is named in brackets. [doc/releases.rst](doc/releases.rst) gives them for every release.

![Routed layout of release 1.4](runs/layout_1_4.png)

This is release 1.4's routed layout, drawn by `make final-pictures FLOW_VARIANT=repair LAYOUT_PICTURE=runs/layout_1_4.png` in the project's build of run `release_1_4_scan`. Releases 1.0 to 1.3 share it ([runs/layout.png](runs/layout.png), [runs/layout_1_3.png](runs/layout_1_3.png)): releases 1.1 and 1.2 differ from 1.0 only in cell thresholds, release 1.3 adds 15 cells and removes 4 near the AHB pins ([limit_eco](runs/limit_eco.rst)), and release 1.4 adds 2,240 cells, most of them beside the tracker's entries, and removes 74 ([repair_eco](runs/repair_eco.rst)), then swaps its ten new registers for scan flops and adds 11 hold buffers on their scan links ([release_1_4_scan](runs/release_1_4_scan.rst)). Release 2.0's layout, from run `release_2_0_clean`, is [runs/layout_2_0.png](runs/layout_2_0.png).

## Targets and results

| Target | Limit | Release 1.4 | Release 2.0 | Check |
|---|---|---|---|---|
| Completion behind queued streams with nothing ready | 8 cycles after the last ack that readies a run, plus the cycles in which the channel is stalled or carries another completion (1.4 on) | `cpl_stall` and `cpl_turns` pass at 200 and 224 entries, 4 cycles inside the bound, and on the final netlist; on 1.3's RTL they fail by 23 and 23 to 24 cycles | not in 2.0 | `make repair-bench`, `repair-bench-224`, `repair-netlist-bench`, `repair-bench-old` |
| `hresetn` during a configuration transfer | held data stable from request to load; the clk domain keeps its configuration to the reload (1.4 on) | `reset_hold` passes; on 1.3's RTL the held-data check fires and the port checks fail | not in 2.0 | `make repair-bench`, `repair-bench-old` |
| Stream limit of 0 | a write of 0 stores 1, ID version 2 (1.3 on) | as 1.3, the tests pass on the patched RTL and the final netlist | not in 2.0 | `make repair-bench`, `repair-netlist-bench` |
| Setup, func, SS | slack at 0.952 ns, goal +10 ps | +13.7 ps | +12.4 ps | `slack` |
| Hold, func, FF | slack | +11.4 ps | +12.2 ps | `slack` |
| Setup, shift, SS | slack at 10 ns | +0.99 ns | +0.60 ns | `slack` |
| Hold, shift, FF | slack | +7.8 ps | +6.5 ps | `slack` |
| Setup, capture, SS | slack at 10 ns | +8.55 ns | +0.60 ns | `slack` |
| Hold, capture, FF | slack | +11.4 ps | +12.2 ps | `slack` |
| Port register clock arrival | 5% of the period or 30 ps from the mean | latest +39.2 of 47.6 ps (SS, func) | latest +41.5 of 47.6 ps | `make clock-check` |
| Clock pin slew | at most 60 ps at TT | 57.4 ps (64.3 ps at SS) | 58.9 ps (67.7 ps at SS) | `make clock-check` |
| Cell leakage, TT | 1.3 and 1.4 at most 1% over 1.2, 2.0 at most 5% over 1.2 | 108.5 uW, +0.68% over 1.2 | 109.2 uW, +1.29% | `make repair-leakage`, `compact-leakage` |
| Cell leakage, SS | none since 1.1 | 860.5 uW, +0.9% over 1.2 | 852.8 uW, -0.04% | `make repair-leakage`, `compact-leakage` |
| Workload leakage, TT | none | 2.811 mW, cells 0.10378 mW (goal 0.10400) | 2.810 mW, cells 0.1031 mW (goal 0.1081) | `power` |
| Power, func workload | none | 97.2 mW at TT | 96.2 mW at TT | `power` |
| Cells | 95,000 planned, ceiling 190,000 | 95,438 (patched netlist) | 95,039 | `size` |
| Die area | 43,460 to 43,466 um2, 2.0 at most 39,116 | 43,463 um2 | 38,818 um2 | `goals` |
| Layout against the release before | only ECO cells change, 2.0 keeps 1.2's ports, pin order, logic | 12 of 12 items; by the ECOs' cell lists 2,251 added, 74 removed (excepted), the 10 registers and 6 clock buffers on the clock trees excepted, none of 1.3's moved or resized | as 1.2 (3 of 3) | `frozen` |
| Throughput | at most 2.0 cycles per line | 2.0 | 2.0 | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | 9 | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles, channel idle and ready | 4 | 4 | bench `+test=latency` |
| SLVT share | at most 35% of cells | 2.5% | 2.6% | `scripts/slvt_share.py` |
| Hold buffers | under 7% of cell area | 6.33% | 5.67% | `make check-hold` |
| Scan flops per stagger group | 22 to 28% | 25.9, 24.6, 24.6, 24.9% | 25.8, 24.6, 24.6, 24.9% | `make check-groups` |
| Group shift edge separation | at least 1 ns, SS and FF | 2,102 ps SS, 1,032 ps FF | 2,271 ps SS, 1,114 ps FF | `make stagger-report` |
| Static IR, func (VDD, VSS) | 2.4% per rail | 1.81%, 1.92% | 1.85%, 1.92% | `ir` |
| Static IR, func, SRAM budget | 2.4% per rail | 1.40%, 1.82% | 1.42%, 1.98% | `make functional-ir` |
| Static IR, shift | 2.4% per rail | 0.20%, 0.22% | 0.22%, 0.23% | `make shift-ir` |
| Mutants caught, all and control | 85% and 70% | 96.7% (93.3% own bench), 95%: control mutant 105 survives | 96.7%, 100% (extra bench) | `mutants` |
| Full scan | every flop but the TAP's, `TESTCFG`'s and the reset synchronizers' on a chain | 28,228 scan flops, none left out | not run (chains of 1.2, which passes) | `make stagger-map`, `repair-full-scan-before` |
| Scan shift simulation | every bit of 16 chains | passes | passes | `make shift-sim` |
| Control outputs known after reset | every one | passes | passes | `make xcheck` |
| Random-start resets | every start passes | 17 of 17 | 17 of 17 | `make reset-random` |
| Constraints on the routed layout | clean `check_setup` | clean, 3 modes at 3 corners | same | `make constraint-check` |
| Exceptions matching paths | every one | 23 of 23 | 23 of 23 | `make exception-check` |
| Equivalence, layout to RTL | proved | proved (patched RTL) | proved | `equiv`, `rtl` |
| DRC and LVS | clean | clean | clean | `drc`, `lvs` |
| Router DRC, global route overflow | 0 violations | 0, 6 edges over (functional ECO's global route) | 0, 40 edges over | `make check-route`, `routing` |

A slack limit allows no negative slack. A bare check name is a sign-off check. SRAM power and IR figures are estimates from typical-only SRAM models. Cell leakage is the standard cells' Liberty leakage, without the SRAMs' 2.707 mW.

## Releases

| Release | What it is | Commit of design files | Verdict | Run record |
|---|---|---|---|---|
| 1.0 | Synthesis, layout, routed ECO | c60e47b, clean run fce221f | SIGNOFF OPEN (release run SIGNOFF FAIL on the audits) | [final_v7](runs/final_v7.rst), [release_1_0](runs/release_1_0.rst) |
| 1.1 | 1.0's layout after a leakage threshold swap | d3c4499 | SIGNOFF OPEN | [release_1_1](runs/release_1_1.rst) |
| 1.2 | 1.1's layout after a clock ECO on 42 late registers | b4bc60e, clean run 3091aff | SIGNOFF OPEN | [release_1_2](runs/release_1_2.rst) |
| 1.3 | 1.2's layout after a functional ECO: a written stream limit of 0 stores 1, ID version 2 | 2ecef46 | SIGNOFF OPEN | [release_1_3](runs/release_1_3.rst), [limit_eco](runs/limit_eco.rst) |
| 1.4 | 1.3's layout after a second functional ECO: a ready completion no longer waits behind queued streams with nothing ready, and `hresetn` no longer changes the configuration transfer under a load; then a scan ECO that chains the ECO's ten new registers | 51a2f67 (layouts of d9f4cd2 and 5d5820a replaced) | SIGNOFF OPEN | [release_1_4_scan](runs/release_1_4_scan.rst), [repair_eco](runs/repair_eco.rst), earlier layouts [release_1_4_flag](runs/release_1_4_flag.rst), [release_1_4](runs/release_1_4.rst) |
| 2.0 | Compact derivative, 1.0's routed netlist in a 10.7% smaller outline, own swap margins, 1.2's clock repair | 9644d1c | SIGNOFF OPEN | [release_2_0_clean](runs/release_2_0_clean.rst), first build [release_2_0](runs/release_2_0.rst) |

Release 1.4 meets every target of its table, full scan among them, and only the four timing audits stay open in sign-off, as for every release. It alone carries the repair of the completion queue and of the configuration transfer under `hresetn`: releases 1.0 to 1.3 and 2.0 keep both faults ([design review](doc/design_review.rst), rows Q1, Q2 and Q5). Release 1.4's patches also apply to release 2.0's files, which hold the same RTL, but release 2.0 has not been built with them. Release 1.4 was first laid out at commit d9f4cd2 with a queue flag that missed the completion bound behind streams queued again in their pop cycle (test `cpl_turns`, 24 cycles late), and then at commit 5d5820a with the exact flag but its ten new registers outside the scan chains (design review, row Q6). Both layouts are replaced, and `make signoff-repair` at either commit rebuilds that layout. Commits after 51a2f67 change records, documents and comments, and commit b0fb5b6 moves the ECO scripts' shared steps into one file; releases 1.3 and 1.4 rebuild from it with the same final DEFs.

## Using the repository

You need the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step, OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: RTL checks, sign-off's lock, design and bench on release 1.4's patched copy, release 1.4's new tests on release 1.3's RTL, release 1.0's flow and checks, and the derivative's flow |
| `make signoff`, `signoff-eco`, `signoff-clock`, `signoff-limit`, `signoff-repair`, `signoff-compact` | Release 1.0, 1.1, 1.2, 1.3, 1.4 or 2.0 from an empty build folder to GDS, sign-off and own checks (two to three hours) |
| `make handoff` | Integration views of release 1.4, or of `HANDOFF_RELEASE` (1.0 to 2.0); `make views-compare` holds 1.4's pins and arcs to 1.3's |
| `make synth` to `finish`, `eco`, `leakage-eco`, `clock-eco` | Flow and ECO stages into `build/` |
| `make limit-source` to `limit-eco`, `repair-source` to `repair-scan-eco` | Release 1.3's or 1.4's patched copy, its synthesis, the changed cones and the ECO on the release before's database, and for 1.4 the scan ECO after it |
| `make bench`, `stagger-bench`, `reset-random`, `limit-bench`, `repair-bench` | Testbench runs, the last two on release 1.3's and 1.4's patched copies |
| `make clock-check` and other own checks, `eco-own`, `clock-own`, `limit-own`, `repair-own`, `compact-own` | On the last layout, or on release 1.1, 1.2, 1.3, 1.4 or 2.0 |

The last landing's CI run took 866 s (14 minutes), under the 60-minute bound and the 30-minute aim. CI runs sign-off's lock, design and bench on release 1.4's patched copy, and release 1.4's new tests on release 1.3's RTL, in its RTL lane beside the flow. `.ci/run` from a fresh clone passed on this machine at commit 68d954e, with the shared ECO steps, in 1,213 s (20 minutes), as at commit 7707835 (1,225 s).

## Open items

`signoff/pending` lists every sign-off miss with its figures. Items hold for every release unless one is named.

- The timing audits `clocks`, `sdc`, `constrained` and `exceptions` do not finish on the routed layout in a run's hour; given eight hours for each session, the func session ended after 3 hours 27 minutes, but shift and capture were still in their first pass when the try was stopped, so no verdict came ([timing_audits](runs/timing_audits.rst)).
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
- Release 1.4: a configuration transfer that is cut while both resets are asserted, with `rst_n` released within a few ns of `hresetn`, can make its `ECC_INJECT` or `COUNT_CLEAR` take effect twice; no bench run checks that ([design review](doc/design_review.rst), row Q3).
- Release 1.4: control mutant 105 (the drain cycles of the configuration transfer taken out) survives sign-off's mutant check, 95% of control, also in a rerun with the test `reset_cut`, which catches it in the project's simulator only through the RTL's simulation-only check on the held data; sign-off's mutant build leaves that check out, and at the ports the mutant changes only what the interface leaves open ([Verification](doc/verification.rst), Release 1.4).
- Release 1.4's chain 2 holds 1,831 flops, so a full scan load takes 1,833 shift cycles instead of 1,825. No test patterns were generated and no fault coverage was measured for any release ([release_1_4_scan](runs/release_1_4_scan.rst)).
- Release 1.4's two queue flag registers take their clock through six buffers, 185 ps late at SS, which leaves func hold at FF +11.4 ps into them, needs eight delay cells on their scan inputs and leaves the group 0 to group 1 shift separation at FF 32 ps over its 1 ns ([repair_eco](runs/repair_eco.rst), [release_1_4_scan](runs/release_1_4_scan.rst)).
- Release 1.4's proof against release 1.3's synthesis pairs registers by behaviour, because paired by name the checker gives no answer with the eight new queue registers; it names 38 of the 41 changed endpoints and leaves `ingress_en_q`, `issue_en_q` and `transfer_req` undecided. Its frozen check compares only the supply layers, as release 1.3's does ([release_1_4_flag](runs/release_1_4_flag.rst)).
- Release 1.4's queue tests at 224 tracker entries ran in the project's simulator only, not in the sign-off command's ([Verification](doc/verification.rst), Release 1.4).
- IDCODE's manufacturer field is 0 and must be set at chip integration, with a new synthesis and layout ([Integration guide](doc/integration.rst), IDCODE and TAP output).
- CI leaves out slack, IR, DRC, LVS, gate-level simulation, the audits, the ECOs and release 2.0's sign-off, which only the four `make signoff` targets run ([Using the repository](#using-the-repository)).
- Release 1.1's ECO takes about 37 minutes, and its 30 ps margin rests on release 1.0's extraction difference ([leakage_eco](runs/leakage_eco.rst)).
