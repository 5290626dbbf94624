Placement at 200 tracker entries
================================

The RTL was synthesized again at 200 tracker entries with the new group split (entries 0 to 7 in group 0, 8 to 62 in group 1 with the ingress header queue, 63 to 130 in group 2 and 131 to 199 in group 3), then floorplanned and placed with the settings of ``flow/config.mk``.

============================== ============ ============
Figure                         208 entries  200 entries
============================== ============ ============
Synthesized cells              98,252       95,069
Registers                      29,101       28,269
SLVT share, netlist            5.8%         5.5%
SLVT share, placed                          9.3%
Placed WNS, func, SS, ideal    +38 ps       -25.1 ps
Placed TNS                                  -230 ps
============================== ============ ============

The floorplan hook derives the outline from the swapped netlist:

.. code-block:: text

   standard cells, 95048 with scan flops           17569.6 um2
   SRAMs, 21                                        8075.8 um2
   core for 62% utilization                        41363.4 um2
   height, sqrt(core / 2)                          143.811 um
   height, 534 rows of 0.27 um                     144.180 um
   width, 2 x height in 5340 sites of 0.054 um     288.360 um
   utilization of the core                           61.68 %
   die with a margin of 2.16 um                 292.680 x 148.500 um

Group balance of the placed scan flops (limit 22 to 28% each):

===== ======= =======
Group Flops   Share
===== ======= =======
0     7,290   25.8%
1     6,954   24.6%
2     6,936   24.6%
3     7,038   24.9%
===== ======= =======

The placed misses are RTL paths, not placement. The worst ten run from ``u_completion.ack_tag`` (the ack lookup across every completion slot) to ``commit_ord``, ``commit_stream`` and ``ev_ack_dropped`` (-25 to -12 ps), from ``u_tracker.entry[138].line_done`` to ``u_scheduler.east_room`` (-14 ps) and from ``u_ingress.header_head`` and ``stream_ok`` to ``u_tracker.free_entry`` (-13 ps). The first one spends six buffer levels on the fan-out of ``ack_tag`` before the compare and the OR reduction begin.
