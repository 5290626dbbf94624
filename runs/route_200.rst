First routed layout and sign-off run
====================================

Global routing, detailed routing, fill and the final report ran on the tree of the clock tree run. Global routing ended with 151 gcell edges over the adjusted capacity by 152 tracks, all of them with free tracks left, and the tightest spot at 104% near the centre of the die. The repair at global routing closed setup from -92 ps to +0.5 ps and added 4,590 hold buffers. Detailed routing finished with no violation, and neither antenna check found anything, since the kit has no antenna rules.

================================ =========== ===========
Figure                           Flow        Sign-off
================================ =========== ===========
Setup, func, SS                  +2.4 ps     +2.5 ps
Hold, func, FF                   +10.8 ps    +14.6 ps
Setup, func, FF                  +211 ps     +211 ps
Hold, shift, SS                              -16.5 ps (1)
Hold, shift, FF                              -4.1 ps (5)
Hold, capture, FF                            +9.7 ps
Router violations                0           0
Hold cells, share of cell area   6.20%
SLVT share                       12.4%
Utilization                      69%
================================ =========== ===========

The sign-off run took 30 minutes at 8 cores and ended in FAIL.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 26 s
           error run: yosys exited with 1: .../layout/final.v:487421: ERROR: Cannot add cell
           `\scan_delay_10_0' because a signal with the same name was already created
   ERROR parasitics   0 of 1 items passed, 1789 s
           error run: openroad exited with -9
   PASS  drc          3 of 3 items passed, 1479 s
   PASS  lvs          7 of 7 items passed, 880 s
   PASS  routing      5 of 5 items passed, 1683 s

Two causes stopped most checks. The scan stitch gave the delay cells and the nets that they drive the same names, which the netlist reader refuses, so the logic, power and netlist simulation checks could not start. The stitch now names the nets ``scan_chain_<chain>_head`` and ``scan_chain_<chain>_delay_<cell>``. The shift-mode timing session at the typical corner was then killed by the kernel for lack of memory, while other jobs shared the machine, which failed every timing check that needs all sessions. The next run uses 4 cores.

The timing sessions that finished show two kinds of hold miss, both in shift:

- ``scan_head_12`` into the first flop of group 3 (-16.5 ps at SS). The data delay cells were about 15% faster than the cells of the clock steps, and the margin of 0.7 ns was spent. The margin is now a whole step.
- Scan hops between hclk and clk registers in group 0's chains (-4.1 ps at FF, such as ``u_csr.u_ack_sync.sync_stage2`` into ``u_csr.transfer_ack``). The flow timed those registers only on hclk, which is unrelated to clk in function mode. The flow constraints now leave the hclk test mux open, so that they are timed on clk as well.
