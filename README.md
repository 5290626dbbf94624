# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds each one in a 200-entry tracker and a two-bank write buffer, issues it to the memory controller on its east edge, and returns a cumulative ordered completion to the west once memory has committed that write and every earlier write of its stream. Writes to one line reach memory in arrival order. The block is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, full scan in four staggered shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP.

![Placed layout](runs/layout.png)

**Status: not signed off.** The last whole sign-off run (routed layout of the 200-entry RTL at commit 4fafb00 with the flow scripts of commit 532d54f, flow runs `route_200` and `eco_v4`) ended in FAIL. Its misses are listed in `signoff/pending` and below. RTL freeze is declared at commit 4fafb00, and the outline is fixed at a die of 292.680 x 148.500 um (43,463 um2), with a core of 288.360 x 144.180 um.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS | no negative slack at 0.952 ns | +2.5 ps | sign-off, `route_200` |
| Hold, func, FF | no negative slack | +14.6 ps | sign-off, `route_200` |
| Hold, shift | no negative slack | +12.5 ps at FF | sign-off `--only slack`, `eco_v4` |
| Hold, capture, FF | no negative slack | +15.0 ps | sign-off `--only slack`, `eco_v4` |
| Cells | about 82,000 | 95,069 synthesized at 200 entries | synthesis, `place_200` |
| Sustained throughput | at most 2.0 cycles per line | 2.000 | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles | 4 | bench `+test=latency` |
| SLVT share | at most 35% of cells | 9.7% | `scripts/slvt_share.py` on the final DEF |
| Hold buffers | under 7% of cell area | 6.23% | `scripts/hold_share.py` on the final DEF |
| Scan flops per stagger group | 22 to 28% | 25.8, 24.6, 24.6, 24.9% | `scripts/scan_map.py` on the final DEF |
| Group shift edge separation | at least 1 ns, SS and FF | 2,042 ps at SS, 1,009 ps at FF | `scripts/stagger_report.tcl`, 10:01 routed layout |
| Static IR drop, functional | 2.4% per rail | 4.90% VDD, 3.25% VSS (open) | sign-off `ir`, SRAM power from Liberty |
| Static IR drop, shift | 2.4% per rail | 0.33% VDD, 0.39% VSS | `scripts/shift_ir.tcl` |
| Scan shift simulation | every bit of 16 chains | passes | `make shift-sim`, routed netlist |
| Equivalence, layout to RTL | proved | proved | `make equivalence` |

The SRAM power and every IR figure rest on typical-only SRAM models and are estimates.

## Using the repository

You need the tools listed in `tools/README.rst`, which also says which tool runs each step, (synthesis, place and route, simulation and equivalence checking), OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the flow at full size, the early sign-off checks on the placed design, and the floorplan, SLVT and stagger group checks |
| `make bench` | Every testbench run in the four-state simulator |
| `make model` | The Murphi ordering models (outside CI, needs rumur) |
| `make synth`, `make place`, `make cts` | The flow stage by stage, into `build/` |
| `make signoff` | Every sign-off check on the routed design |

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

- The functional workload's static drop is over the limit in the write buffer row. A trial with M8 and M9 straps at 5 um per net read 1.9% on both rails, but it is not in the flow yet.
- No whole sign-off run has completed on the final layout: the timing audits `clocks`, `sdc`, `constrained`, `exceptions`, `goals` and `record` have never finished on a routed layout (the early run passes `sdc`, `constrained` and `exceptions` on the placed one). On the final layout only `crossings`, `structure`, `electrical` and `slack` were run, and all passed.
- `6_final.v` and `6_final.spef` in the build folder predate the routed ECO and must be written again before the next whole run.
- The four-state check (`make xcheck`) finds `e_req_last` unknown after reset while `e_req_valid` is low. The interface defines it only with `e_req_valid`, and it stays a listed miss.
- The FF separation between groups 0 and 1 is met by about 9 to 14 ps, and an ECO that adds nets without parasitics read 983 ps.
- CI takes the flow through routing and the GDS, but does not yet hold the router's violation count and negative slack against `signoff/pending` itself. The whole sign-off run does.
- The planned size of 82,000 cells is not reached anywhere in the allowed range of 200 to 224 entries (95,069 at 200), because the per-entry state in flops is larger than first estimated.
- One mutant (the payload SRAM clocked on its falling edge) survives because a zero-delay simulation cannot see it. `doc/verification.rst` explains why.

`signoff/pending` holds each miss with its figure.
