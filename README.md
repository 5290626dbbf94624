# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds each one in a 200-entry tracker and a two-bank write buffer, issues it to the memory controller on its east edge, and returns a cumulative ordered completion to the west once memory has committed that write and every earlier write of its stream. Writes to one line reach memory in arrival order. The block is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, full scan in four staggered shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP.

![Routed layout](runs/layout.png)

**Status: not signed off.** The whole sign-off run on the final layout (commit 460adb2, layout built from commit e2d21e1, run record `final_v6`) passed 24 of its checks, among them slack in every mode and corner, IR drop, DRC, LVS, equivalence, gate-level simulation and mutants. It ended in FAIL because the timing audits `clocks`, `sdc`, `constrained` and `exceptions` did not finish within the default time-out of one hour. They stand in `signoff/pending`. RTL freeze is declared at commit 4fafb00. Two RTL changes were made after it, each for a reason from a report or a failing check: the stagger step of 33 delay cells in place of 30 (commit 5aa3cef, the stagger report) and the reset and masked `e_req_last` (commit 6fd692f, the four-state check). The outline is fixed at a die of 292.680 x 148.500 um (43,463 um2), with a core of 288.360 x 144.180 um.

## Targets and results

Figures are from the whole sign-off run of commit 460adb2 unless the source says otherwise. Own scripts ran on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS | no negative slack at 0.952 ns | +17.1 ps | sign-off `slack` |
| Hold, func, FF | no negative slack | +18.2 ps | sign-off `slack` |
| Hold, shift, FF | no negative slack | +9.5 ps | sign-off `slack` |
| Hold, capture, FF | no negative slack | +18.2 ps | sign-off `slack` |
| Cells | about 82,000 | 95,039 synthesized at 200 entries | sign-off `size` |
| Sustained throughput | at most 2.0 cycles per line | 2.000 | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles | 4 | bench `+test=latency` |
| SLVT share | at most 35% of cells | 12.3% | `scripts/slvt_share.py` on the final DEF |
| Hold buffers | under 7% of cell area | 5.86% | `scripts/hold_share.py` on the final DEF |
| Scan flops per stagger group | 22 to 28% | 25.8, 24.6, 24.6, 24.9% | `scripts/group_balance.py` on the final DEF |
| Group shift edge separation | at least 1 ns, SS and FF | 2,251 ps at SS, 1,106 ps at FF | `make stagger-report` |
| Static IR drop, functional | 2.4% per rail | 1.81% VDD, 1.90% VSS | sign-off `ir`, SRAM power from Liberty |
| Static IR drop, functional, SRAM budget | 2.4% per rail | 1.40% VDD, 1.81% VSS | `make functional-ir` |
| Static IR drop, shift | 2.4% per rail | 0.20% VDD, 0.22% VSS | `make shift-ir` |
| Power, functional workload | none | 97.5 mW at TT | sign-off `power` |
| Scan shift simulation | every bit of 16 chains | passes | `make shift-sim`, final netlist |
| No control output unknown after reset | none unknown | passes | `make xcheck`, final netlist |
| Equivalence, layout to RTL | proved | proved | sign-off `equiv` and `rtl`, `make equivalence` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

The SRAM power and every IR figure rest on typical-only SRAM models and are estimates. The functional workload is the heavier of the two.

## Using the repository

You need the tools listed in `tools/README.rst`, which also says which tool runs each step, (synthesis, place and route, simulation and equivalence checking), OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the flow at full size through the routed ECO, the early sign-off checks on the placed design, the floorplan, SLVT, stagger group, hold cell and router result checks, sign-off's coverage, macro, grid and routing checks on the routed design, and equivalence of both netlists to the RTL |
| `make bench` | Every testbench run in the four-state simulator |
| `make model` | The Murphi ordering models (outside CI, needs rumur) |
| `make synth`, `make place`, `make cts`, `make route`, `make finish`, `make eco` | The flow stage by stage, into `build/` |
| `make shift-sim`, `make xcheck`, `make stagger-report`, `make stagger-map` | Scan shift simulation, four-state check, group clock arrivals and the committed group map, on the final layout |
| `make shift-activity shift-ir`, `make functional-activity functional-ir` | Power and static IR drop of each workload, written to `handoff/` |
| `make signoff` | Every sign-off check on the routed design; `signoff run signoff/kaersutite_ha.toml --record` also writes `runs/signoff.csv` |

`build/` holds every generated file and is never committed.

## Documents

- `doc/plan.rst`: the specification, with pipeline, ordering rules, modes, stagger, floorplan and power
- `doc/interface.rst`: ports and registers, complete enough to verify from
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/ordering_models.rst`: the Murphi models
- `doc/verification.rst`: the testbench runs
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: tool versions and which tool runs each step

## Open items

- The timing audits `clocks`, `sdc`, `constrained` and `exceptions` have no verdict on the routed layout. Each mode's audit traces every one of the 1,000 ports twice, and none ended within the hour. From the rates seen, the shift audit needs 4 to 5 hours, so the configuration now sets `patience = 6`, and a whole run is expected to take 5 to 6 hours. The early run passes `sdc`, `constrained` and `exceptions` on the placed layout.
- The planned size of 82,000 cells is not reached anywhere in the allowed range of 200 to 224 entries (95,039 at 200), because the per-entry state in flops is larger than first estimated.
- Two mutants survive, within the bars. The payload SRAM clocked on its falling edge cannot be seen at zero delay. The second stagger step stuck at 1 is seen only in shift, which the bench never enters, while the scan shift simulation catches it (`make shift-sim-stuck-step`). `doc/verification.rst` explains both.
- CI (about 22 minutes) leaves out the checks that take longest: slack, IR, DRC, LVS, gate-level simulation and the timing audits. Only a whole run makes them.

`signoff/pending` holds each miss with its figure.
