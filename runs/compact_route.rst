Compact derivative: routed layouts
==================================

Two routed layouts of the compact derivative decided how it is built. Both ran `make place cts route finish eco` with `FLOW_CONFIG=flow/compact.mk`, 8 threads, on the outline, pins, grid and channels of the record `compact_floorplan`.

From the synthesized netlist
----------------------------

The first routed layout started from the synthesized netlist, like release 1.0, and its own scan stitch and timing repair. It routed with no violation, 23 gcell edges over capacity at the end of global routing, and +11.6 ps of func setup at SS and +1.2 ps of hold in the flow's final report. Three faults stopped it.

The frozen check against release 1.2's final DEF (`signoff run` with the derivative's `[frozen]` table, `--only frozen`) failed logic:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 378 s
         fail logic: 27444 changes: scan_tail_0 (its cell or an input differs), scan_tail_1 (its cell
         or an input differs), ... and 27439 more

The scan stitch orders each chain by the placement, so nearly every scan input has another driver than in release 1.2, and release 1.0's timing repair had rebuilt about 1,300 logic cones (the router's RSZ-9903 messages), which a new repair rebuilds differently. Ports and pin order passed.

The routed ECO's shift round found setup at -2,744 ps at SS. The scan stitch adds the data delay lines after global placement, and legalization had piled all 1,188 delay cells into the south-west corner, with up to 918 um of wire along one line of 132 cells (241 um in release 1.0). Each cell then took about 140 ps at SS against 72 ps in the clock delay lines, and group 3's lines arrived after group 3's next edge:

.. code-block:: text

   Startpoint: scan_head_14 (rising edge-triggered flip-flop clocked by clk_sg0)
   Endpoint: u_completion.entry[197].older[5]$_DFFE_PP_
   ...
        1    3.8   83.8  143.9  686.4 v scan_delay_14_0/Y (HB4xp67_ASAP7_75t_R)
        1    5.5  109.7  179.4  865.9 v scan_delay_14_1/Y (HB4xp67_ASAP7_75t_R)
   ...
                             17529.4   data required time
                             -20155.0   data arrival time
                             -2625.6   slack (VIOLATED)

The hold buffers of the shift and capture rounds (2,954 and 1,084) then left func setup at -167.6 ps at SS, on the search bus from `u_ingress.header_head[35]` through two hold buffers of 124 and 119 ps, and the func round made no repair, since the repair judged the miss too far for new wires to pay.

From release 1.0's routed netlist
---------------------------------

The derivative now starts from release 1.0's routed netlist (`make compact-netlist`, `flow/compact_netlist.tcl`), which has release 1.2's logic and scan chains. The script takes out 268,363 tap and fill cells, 3,375 clock tree buffers and 25,826 other buffers, keeps the 1,303 stagger and scan delay cells and scan port buffers as they are, and writes 102,761 instances. The flow keeps the chains (`SCAN_FROM_NETLIST`), repairs by sizes and buffers only (`REPAIR_KEEP_LOGIC`, and `SKIP_PIN_SWAP` for the stock repair of global routing), and lets the func round of the routed ECO route for any gain (`ECO_FLOW_REPAIR_ARGS`). The delay lines now come with the netlist, so global placement places them with every other cell.

Its global route and detailed route:

====================================== =================== ===================
Figure                                 Synthesized netlist Release 1.0's netlist
====================================== =================== ===================
Standard cells after placement (um2)   18,110              18,224
Setup, func, SS, placed (ps)           (not read)          +21.3
Hold buffers after the tree            (not read)          12,240
Hold buffers at global route           2,593               1,327
First routes, tracks over              15,613              20,566
Edges over at the end                  23                  40
Router DRC after detailed route        0                   0
Setup, func, SS, before the ECO (ps)   +11.6               +27.6
Hold, func, before the ECO (ps)        +1.2                +1.0
Scan delay line, most wire (um)        918                 (placed with the rest)
====================================== =================== ===================

The 40 edges over their adjusted capacity are each one track over and each has free tracks. All are horizontal and lie in the centre band, between the write buffer row and the payload and west of it, where the search array sits. Each line gives the layer, the gcell's lower left corner in um, its capacity and its use in tracks:

.. code-block:: text

   Layer    x (um)   y (um)  Capacity  Use
   M2        115.7     85.5     15     16
   M2        131.7     80.9     15     16
   M2        136.8     76.4     14     15
   M2        136.8     78.1     15     16
   M2        142.5     82.1     15     16
   M2        174.4     73.0     15     16
   M2        174.4     75.8     15     16
   M2        180.1     79.2     14     15
   M2        180.1     85.5     15     16
   M4         99.2     82.1     12     13
   M4        126.0     84.4     12     13
   M4        131.7     74.7     12     13
   M4        131.7     75.2     12     13
   M4        131.7     77.5     12     13
   M4        131.7     78.7     12     13
   M4        131.7     79.2     12     13
   M4        131.7     80.4     11     12
   M4        131.7     80.9     12     13
   M4        131.7     82.6     12     13
   M4        136.8     78.1     12     13
   M4        142.5     76.4     12     13
   M4        142.5     78.1     12     13
   M4        152.8     71.8     12     13
   M4        153.3     71.8     12     13
   M4        174.4     79.8     12     13
   M4        174.4     82.1     12     13
   M4        175.0     79.8     12     13
   M4        180.1     77.5     12     13
   M4        180.1     79.2     12     13
   M4        180.1     79.8     12     13
   M4        180.1     80.4     11     12
   M4        180.1     82.1     12     13
   M6        131.7     73.5      9     10
   M6        131.7     76.9      8      9
   M6        136.8     74.7      9     10
   M6        136.8     76.9      8      9
   M6        173.3    130.5      9     10
   M6        173.8     73.5      9     10
   M6        173.8    130.5      9     10
   M6        174.4     73.5      9     10

The routed ECO then ran its three rounds (`make eco`):

=========== ================================= ============ =================================
Round       Before                            Hold buffers After
=========== ================================= ============ =================================
shift       setup +592.8 ps, hold -146.0 ps   2,990        setup +592.8 ps, hold +5.3 ps
capture     setup +592.8 ps, hold -14.8 ps    703          setup +592.7 ps, hold +13.2 ps
func        setup -148.0 ps, hold -3.7 ps     573          setup +12.3 ps, hold +5.8 ps
=========== ================================= ============ =================================

The func round needed two rounds of routing (-0.5 ps after the first). Setup and hold here are the router's extraction at SS and FF, not sign-off's.
