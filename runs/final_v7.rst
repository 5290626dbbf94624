Clean make signoff at commit fce221f
====================================

`make signoff` ran in a fresh clone of commit fce221f with an empty build folder. It rebuilt the layout from synthesis to the routed ECO and the GDS in 14 minutes, then ran the whole sign-off run (`signoff run signoff/kaersutite_ha.toml -j 8`) beside the project's own checks. The run took 108 minutes. Its verdict is SIGNOFF OPEN, with only the four rows of `signoff/pending` whose reasons start with 'tool:'.

Timeline (UTC): flow from 22:19 to 22:34, own checks from 22:34 to 23:16, sign-off run from 22:34 to 00:22.

Layout
------

The layout differs from the one of commit e2d21e1 by the global routing derates of M4 to M7 (`runs/route_congestion.rst`), the frozen outline in the flow settings (the same die), and the shift and capture constraints, which the ECO reads for test-mode hold (`runs/timing_audits.rst`).

==================================== ============================== ==============================
Figure                               Layout of e2d21e1 (final_v6)   This run
==================================== ============================== ==============================
Placed cells                         130,101                        131,941
Global route overflow, end of stage  147 edges                      18 edges
Router DRC                           0                              0
ECO slack, setup and hold (flow)     +8.9 ps, +9.5 ps               +7.7 ps, +9.5 ps
Hold cell share of cell area         5.86%                          6.06%
SLVT share of cells, final DEF       not recorded                   8.0%
==================================== ============================== ==============================

Sign-off run
------------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2611 s
   PASS  ir           2 of 2 items passed, 2533 s
   PASS  power        5 of 5 items passed, 1786 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  lvs          7 of 7 items passed, 1348 s
   PASS  mutants      3 of 3 items passed, 3834 s
           note: survivor 12 (all): rtl/ha_clock_ctrl.v:37: u_clock_ctrl.u_group_mux_1.clk1 stuck at 1 at pin in of u_clock_ctrl.u_step_2
           note: survivor 17 (all): rtl/ha_sram_256x64.v:12: u_scheduler.skid[0].gate.clk inverted at pin clk of u_payload.payload_ram_1.ram
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log [open: tool: ...]
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kaersutite_ha (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

The other passing checks were lock, size, design, placement, structure, grid, bench, coverage, crossings, equiv, rtl, macros, electrical, parasitics, corners, gatesim and routing. The `record` check found every main figure within 2% of `runs/signoff.csv`, so that file was not written again.

================================== ============ ================================================================
Item                               Figure       Path or place
================================== ============ ================================================================
Setup, func, SS                    +15.1 ps     `w_cpl_ready` to `u_completion.entry_release[73]`
Hold, func, FF                     +18.2 ps     `tap_tms` to `u_tap.state[1]`
Setup, shift, SS                   +0.99 ns     `u_conflict_table.entry[179].addr[27]` to `scan_tail_14`
Hold, shift, FF                    +9.5 ps      `u_write_buffer.read_word[261]` to `read_word[238]/SI`
Hold, capture, FF                  +18.2 ps     `tap_tms` to `u_tap.state[1]`
IR drop, VDD                       1.81%        12.7 mV at `u_write_buffer.bank1_slice_4.ram`
IR drop, VSS                       1.92%        13.4 mV at `rebuffer13666`
Power, workload at TT              97.4 mW      SRAMs 62.6 mW from their typical-only Liberty (estimate)
Mutants, all and control           93.3%, 100%  28 of 30 and 20 of 20 caught
Die area                           43,463 um2   goal 43,460 to 43,466
================================== ============ ================================================================

Own checks
----------

Every own check of `make signoff` passed on this layout.

======================== ===================================================================================
Check                    Result
======================== ===================================================================================
check-floorplan          pass
check-slvt               7.5% of the synthesized cells, 7.8% of the placed (limit 35%)
check-groups             25.8, 24.6, 24.6 and 24.9% of 28,218 scan flops (22 to 28%)
check-hold               6.06% of the cell area (under 7%)
check-route              0 router violations, ECO slack +7.7 ps setup and +9.5 ps hold
constraint-check         clean in func, shift and capture at SS, FF and TT, 51 accepted items with reasons
shift-sim                16 chains of 1,734 to 1,760 flops, SHIFT PASS
xcheck                   XCHECK PASS
stagger-report           separation 2,247.4, 2,318.8 and 2,292.6 ps at SS, 1,103.7, 1,138.8 and 1,119.2 ps at FF
stagger-map              same map id as before (bbb413530156a36b), written to `handoff/`
functional IR (budget)   1.40% VDD, 1.83% VSS, 77.2 mW
shift IR                 0.20% VDD, 0.22% VSS
======================== ===================================================================================

Timing audits
-------------

Each audit session had its hour. Within it, the func session traced its clock pairs and about 1,000 result rows of the first pass over the ports, the capture session reached 1,007 rows of its first pass, and the shift session was still tracing between its clocks. The first pass of func and capture therefore takes about an hour, and the second pass, with the path exceptions, was not reached. The four checks stand in `signoff/pending` as 'tool:' rows, and `make constraint-check` stands in for them and passed.

Not run: the release run, which has a record of its own.
