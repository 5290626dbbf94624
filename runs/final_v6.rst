Final layout and whole sign-off run
===================================

This layout was built from commit e2d21e1 (synthesis to the routed ECO in 7 minutes at 8 threads), and the whole sign-off run was made on it at commit 460adb2, with 8 cores. It follows four findings on the layout of ``eco_v4``.

Causes and fixes
----------------

The functional IR drop was 4.90% of VDD at the write buffer row, against 2.4%. The M8 and M9 straps stood at 10 um per net. They now stand at 5.4 um per net, 1.6 um wide. A first try at 5 um left 0.9 um between the straps, and the router ended with 172 metal spacing violations between VDD and VSS straps, 57 on M8 and 115 on M9, because wide metal needs 1.0 um there.

The stagger separation between groups 0 and 1 at FF was met by 9 ps (983 ps, a miss, on an earlier layout), because the group trees spread by up to 280 ps. The stagger step went from 30 to 33 delay cells, which is an RTL change after freeze with the stagger report as its reason.

The four-state check found ``e_req_last`` unknown after reset. A bench check of the interface rule, written for it, also found it high for part of a cycle while ``rst_n`` was low. The flag is now a register of its own with a reset, masked at the port with the synchronized reset like the other handshakes. This is the second RTL change after freeze, with the failing check as its reason.

The new netlist took 16,433 hold cells after the tree with 15 ps of margin, and the hold cell share came to 7.19%. With 10 ps it took 11,798, and the share is 5.86%.

Figures before and after
------------------------

==================================== ================ ================
Figure                               ``eco_v4``       This layout
==================================== ================ ================
Setup, func, SS (sign-off)           +18.8 ps         +17.1 ps
Hold, func, FF (sign-off)            +15.0 ps         +18.2 ps
Hold, shift, FF (sign-off)           +12.5 ps         +9.5 ps
IR drop, functional (sign-off)       4.90% VDD        1.81% VDD, 1.90% VSS
IR drop, functional (own, budget)    not run          1.40% VDD, 1.81% VSS
IR drop, shift (own)                 0.39% VSS        0.22% VSS, 0.20% VDD
Stagger separation, FF, groups 0-1   1014.4 ps        1105.6 ps
Stagger separation, SS, lowest       2042 ps          2251.2 ps
Hold cell share                      6.23%            5.86%
SLVT share (final DEF)               9.7%             12.3%
Cells in the final DEF               130,063          130,101
Global route overflow                83 edges         197 edges
Router DRC violations                0                0
==================================== ================ ================

The sign-off IR figures come from the whole run below. A run with ``--only power,ir`` on the first layout with the new grid read 1.83% and 1.86%. The own figures come from ``make shift-ir`` and ``make functional-ir``, with the SRAMs at their budget figures. Overflow is counted on edges that still had free tracks, and detailed routing ended without a violation.

On the final netlist the scan shift simulation (``make shift-sim``) passes, the four-state check (``make xcheck``) passes, and the equivalence checks prove the synthesized netlist and the routed netlist equal to the RTL (``make equivalence-synth equivalence``). The must-fail variants fail as they should: the shift simulation with ``clk`` running across the changes of ``scan_en`` (``make shift-sim-running``) and with the second stagger step stuck at 1 (``make shift-sim-stuck-step``), the four-state check with ``rst_n`` withheld (``make xcheck-withheld``), and the stagger report with group 2 forced onto ``clk`` (``make stagger-report-forced``).

Whole sign-off run
------------------

The whole run (``signoff run signoff/kaersutite_ha.toml --record -j 8``, 86 minutes) passed 24 checks and wrote ``runs/signoff.csv``. Its verdict is FAIL, because four timing audits gave no verdict:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1478 s
           pass setup/func/SS: 0.0171 ns (at least 0), w_cpl_ready to u_completion.entry_release[73]$_DFF_P_/D
           pass hold/func/FF: 0.018161 ns (at least 0), tap_tms to u_tap.state[1]$_DFF_PN1_/D
           pass setup/shift/SS: 0.98727 ns (at least 0), u_conflict_table.entry[177].addr[28]$_DFF_P_/QN to scan_tail_13/D
           pass hold/shift/FF: 0.009464 ns (at least 0), u_write_buffer.read_word[261]$_DFF_P_/QN to u_write_buffer.read_word[238]$_DFF_P_/SI
           pass hold/capture/FF: 0.018161 ns (at least 0), tap_tms to u_tap.state[1]$_DFF_PN1_/D
   PASS  ir           2 of 2 items passed, 1623 s
           pass drop/VDD: 1.81 % (at most 2.4), 12.7 mV at u_write_buffer.bank1_slice_4.ram (154.588, 23.328)
           pass drop/VSS: 1.9041 % (at most 2.4), 13.3 mV at rebuffer13666 (28.701, 21.06)
   PASS  power        5 of 5 items passed, 1383 s
           pass total: 97.49 mW on the run test=workload, mode func, corner TT
   PASS  electrical   19 of 19 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  lvs          7 of 7 items passed, 736 s
   PASS  equiv        6 of 6 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 1361 s
   PASS  mutants      3 of 3 items passed, 1831 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   SIGNOFF FAIL kaersutite_ha (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks were lock, size, placement, design, structure, grid, bench, crossings, coverage, rtl, macros, parasitics, corners, routing and goals.

Clocks, sdc, constrained and exceptions share one audit session for each mode at SS. Each session traces the paths between every pair of clocks and from every one of the 1,000 ports, once before and once after the constraints' exceptions. When the hour ran out, the func session had traced 841 ports of the first pass and the capture session 547, and the shift session was still tracing between its six clocks. At the rates seen, func and capture need about 2.5 to 3 hours and shift 4 to 5. The configuration now sets ``patience = 6``, and the four checks stand in ``signoff/pending``. The early run on the placed layout passed sdc, constrained and exceptions in under 4 minutes each.

Two mutants survived, as the bars allow. The payload SRAM clocked on its falling edge cannot be seen at zero delay. The second stagger step's input stuck at 1 cannot be seen by a bench that never shifts. A bench run that counted group clock edges caught it on the RTL, but it named the group clock net, which the flattened netlists of gatesim and the mutant runs do not have, so it was not kept. ``make shift-sim-stuck-step`` shows that the scan shift simulation catches the same fault in the final netlist.

A second run of the four checks alone (``--only clocks,sdc,constrained,exceptions`` at ``patience = 3``) was stopped after 1 hour 40 minutes, before any verdict. By then func had traced 888 ports of its first pass, capture 585, and shift was still tracing between its clocks. The only ports that the traces marked so far are the resets and ``scan_out``, which the constraints bound by ``set_max_delay``, and ``hclk`` in shift and capture, where it clocks nothing. The early run accepts all of them.

Not run on this layout: the timing audits to a verdict, and the release run (``--release``).
