Second sign-off run and the routed ECO
======================================

The second sign-off run (4 cores, on the layout after the renamed scan nets, the whole-step stitch margin and the open hclk test mux) passed lock, size, placement, design, grid, bench, coverage, power, rtl, equiv, parasitics, corners, macros, routing, gatesim, drc and mutants. Its timing audits (clocks, sdc, constrained, exceptions) had not ended after 70 minutes, when this record was written.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1810 s
           fail drop/VDD: 4.9043 % (at most 2.4), 34.3 mV at u_write_buffer.bank1_slice_5.ram (179.408, 23.328)
           fail drop/VSS: 3.2549 % (at most 2.4), 22.8 mV at u_write_buffer.bank0_slice_4.ram (138.128, 22.944)
   FAIL  electrical   18 of 19 items passed, 2162 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        59 of 63 items passed, 2166 s
           fail hold/shift/SS: -0.020046 ns, u_completion.cpl_free_valid$_DFF_P_/QN to u_csr.g_limit[20].limit[7]$_DFF_P_/SI
           fail hold/shift/FF: -0.018351 ns, u_csr.transfer_mine$_DFFE_PP_/QN to u_ingress.header_head[88]$_DFF_P_/SI; 15 of 29245 endpoints miss
           fail hold/capture/FF: -0.000471 ns, ahb_haddr[0] to u_csr.address_q[0]$_DFF_P_/D
   PASS  power        5 of 5 items passed
           pass total: 97.44 mW on the run test=workload, mode func, corner TT

Setup passed in every mode and corner (func at SS by +2.5 ps in the first run). The remaining hold misses are in the test modes, which the flow does not time.

Changes after it
----------------

- The scan stitch puts a BUFx4 (kept from repair) between each tail flop and its ``scan_out`` port.
- The hold margin is 15 ps after the tree, where the HB delay cells serve, and 5 ps at global routing, where buffers serve.
- ``flow/eco.tcl`` repairs the routed database on extracted wires, once with the shift constraints, once with the capture constraints (5 ps of hold margin each) and last with the flow's (5 ps of setup margin, hold only where it misses), then routes the changes and fills again.

The layout was built with these changes as the flow variant ``v4`` (placement to ECO in about 6 minutes):

=============================== =========== =========== ===========
Figure                          Finish      ECO, shift  ECO, final
=============================== =========== =========== ===========
Setup, func, SS (flow)          +30.2 ps                +6.7 ps
Hold, func (flow)               +5.2 ps                 +13.3 ps
Hold, shift (flow)                          -12.1 ps    +13.3 ps
Hold, capture (flow)                        -9.2 ps     +15.1 ps
Hold cells, share of cell area                          6.23%
=============================== =========== =========== ===========

The shift and capture passes added 2,438 and 652 hold cells, and took func setup to -52 ps on the way, which the last pass brought back to +6.7 ps. The final pass does not time shift and capture again, so their hold after it rests on the flow's estimate that the setup fixes left those paths alone.

Other figures of ``v4``: 130,063 cells in the final DEF, SLVT 9.7%, 68% utilization, global routing with 83 gcell edges over the adjusted capacity (all with free tracks), no router violation, stagger separation 1014.4 ps at FF between groups 0 and 1 (983.4 ps before).

Not run on ``v4``: a sign-off run. The IR drop at the write buffer row is unchanged, since the grid was not touched.

Partial sign-off of v4
----------------------

The ``v4`` layout was copied to ``base`` and checked with ``--only crossings,structure,electrical,slack`` at 8 cores (22 minutes). Every item of the four checks passed; the only failures were pending rows under which nothing failed any more, which were then removed. Slack from that run:

============ ========== ==========
Mode, corner Setup (ps) Hold (ps)
============ ========== ==========
func, SS     +18.8      +34.8
func, TT     +145.5     +28.2
func, FF     +210.6     +15.0
shift, SS    +599.6     +29.6
shift, TT    +658.2     +21.2
shift, FF    +690.3     +12.5
============ ========== ==========

The crossing entries for ``hresetn`` to ``ahb_hreadyout`` and for the TESTCFG registers matched no crossing that the search reports (a port-to-port gate, and registers held by case analysis), so they were taken out. Not run on ``v4``: every other check, including ir, clocks, sdc, constrained, exceptions, drc and lvs.
