# Kaersutite-HA

Kaersutite-HA is one inbound write-ordering home agent slice of a server I/O die. It takes line writes from the I/O agent on its west edge, holds each one in a 200-entry tracker and a two-bank write buffer, issues it to the memory controller on its east edge, and returns a cumulative ordered completion to the west once memory has committed that write and every earlier write of its stream. Writes to one line reach memory in arrival order. The block is built flat on ASAP7 at 1.05 GHz with 21 SRAM macros, full scan in four staggered shift groups, an AHB-Lite register port and an IEEE 1149.1 TAP.

![Placed layout](runs/layout.png)

**Status: not signed off.** The figures below come from the runs named in each row. What is open is listed under Open items and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.05 GHz (0.952 ns) at SS | see runs | |
| Cells | about 82,000 | see runs | |
| Sustained throughput | at most 2.0 cycles per line | 2.000 | bench `+test=workload` |
| Header to first east beat | at most 10 cycles | 9 | bench `+test=latency` |
| Ack to ordered completion | at most 8 cycles | 4 | bench `+test=latency` |
| SLVT share | at most 35% of cells | see runs | |
| Hold buffers | under 7% of cell area | see runs | |
| Scan flops per stagger group | 22 to 28% | see runs | |
| Group shift edge separation | at least 1 ns, SS and FF | see runs | |
| Static IR drop | 2.4% per rail at the workload | see runs | |

## Using the repository

You need the tools listed in `tools/README.rst` (synthesis, place and route, simulation and equivalence checking), OpenROAD-flow-scripts with its ASAP7 platform, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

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

See `signoff/pending`.
