Compact derivative: floorplan runs
==================================

The first layouts of the compact derivative were taken to global route to measure the density and the congestion of the new outline, and to judge three changes against them. Each ran `make place cts grt` with `FLOW_CONFIG=flow/compact.mk`, 8 threads, on the synthesized netlist of release 1.2, in a variant of its own. The three changes were given on the command line, where they override the settings:

====================== ================================================== ======================================
Variant                Change                                             Command line additions
====================== ================================================== ======================================
compact                none                                               `FLOW_VARIANT=compact`
compact_ch54           pin channels of 5.4 um in place of 8.1 um          `FLOW_VARIANT=compact_ch54 WRITE_BUFFER_CHANNEL_UM=5.4`
compact_payeast        payload from 72 um east of the centre, not 20 um   `FLOW_VARIANT=compact_payeast PAYLOAD_OFFSET_UM=72`
compact_m6             M6 straps every 10.8 um in place of 5.4 um          `FLOW_VARIANT=compact_m6 PDN_M6_PITCH_UM=10.8`
compact_raise          west lower pins raised to the middle of the edge   `FLOW_VARIANT=compact_raise RAISED_PIN_EDGES=west`
====================== ================================================== ======================================

The first run of `compact` placed two east pins (`e_req_be[0]` and one more) in the upper half of the east edge, which the floorplan check failed. The pin script then scaled each half of the west and east edges on its own, and the pin table of release 1.2 and the pins of the next placement agreed edge by edge and in order (1,001 pins). `compact_ch54` was placed with the first pin rule and is set against that first run, and `compact_payeast`, `compact_m6` and `compact_raise` with the corrected rule, against `compact` as rebuilt with it (the kept layout, record `compact_route`).

Global route
------------

================================ ========== ============ ========== =============== ========== ============= ==========
Figure                           compact,   compact_ch54 compact    compact_payeast compact_m6 compact_raise Slice
                                 first rule first rule   (kept)
================================ ========== ============ ========== =============== ========== ============= ==========
Rows for standard cells (um2)    24,167     25,362       24,167     24,167          24,167     24,167        28,707
Cells at global route end (um2)  19,742     19,747       19,839                                              20,025
Density at global route end      81.7%      77.9%        82.1%                                               69.8%
First routes, tracks over        17,116     23,200       15,613     15,306          11,658     20,928        12,456
Edges over at the end            59         80           23         59              13         22            18
Hold buffers added               2,529      1,099        2,593      2,695           1,399      2,792         2,641
Setup, func, SS, estimated       +20.7 ps                +26.7 ps                   +18.2 ps   +19.7 ps
================================ ========== ============ ========== =============== ========== ============= ==========

The slice's column is release 1.0's flow in the project build. Blank cells were not read.

In `compact` the layers fill as follows (usage over capacity on average, and gcell edges over capacity at the end): M2 74% and 13, M3 64% and 5, M4 66% and 28, M5 41% and 4, M6 69% and 6, M7 48% and 3. The slice had M2 71%, M4 63% and M6 66%. The congestion map shows the horizontal layers full in the band between the SRAM rows, x = 90 to 210 um and y = 50 to 100 um, where the search array sits below and west of the payload, and the vertical layers full at the south-west corner (x < 15 um, y < 20 um), where the ingress beat registers and encoders are placed below the west beat pins. That corner holds 60 encoder cells and the beat head and skid registers of every word.

Narrower channels gave the row ends 1,195 um2 more rows, but the centre stayed as full and more of it went over. Moving the payload east left more edges over and added hold buffers, and its strip of rows to the east edge is 9.9 um outside the halo, under the 14 um that taps need. Halving the M6 straps cut the overflow to 13 edges, all but four of them away from the centre band. Raising the west lower pins cut the corner's vertical edges from 12 to 4 but left 18 horizontal ones in the centre, against 11. The two plain runs, which differ only in the place of two pins, differ by 36 edges, so a difference of a few edges between layouts says little.

IR drop of each grid
--------------------

The functional workload was simulated on each layout's netlist at global route (`make functional-activity`) and its drop computed with the SRAM budget figures (`make functional-ir`), as for the final layout. On release 1.0's global route the method gave the final layout's figures within 0.03%.

=================================== ========== ========== ===========
Layout at global route              VDD        VSS        Total power
=================================== ========== ========== ===========
Slice (release 1.0's flow)          1.40%      1.80%      76.6 mW
compact                             1.42%      2.03%      76.0 mW
compact_m6                          2.10%      2.58%      75.7 mW
=================================== ========== ========== ===========

The `compact` row is the first run, placed with the first pin rule. The M6 change breaks the 2.4% limit on both rails, so it was dropped. The derivative keeps the slice's grid, channels, payload place and pin rule, and routes in detail with the edges still over their adjusted capacity listed by place and cause (record `compact_route`).

Not run: detailed routing of the changed variants, any setting of the placement density other than 0.80, and M6 straps thinned over the centre band alone.
