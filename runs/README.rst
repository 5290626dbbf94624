Runs
====

Each deciding run of the layout flow has a record of its own in this folder. The table gives the stage that each reached and its main figures. Slacks are for function mode at the slow corner (setup) and the fast corner (hold), on estimated wires up to global routing and on extracted wires after that. Overflow is the count of gcell edges over their adjusted capacity at the end of global routing, DRC the router's violations, and area the standard cell area.

================= ============= =========== ======== =========== ========= === ============
Record            Stage reached WNS (ps)    TNS (ps) Hold (ps)   Overflow  DRC Area (um2)
================= ============= =========== ======== =========== ========= === ============
place_200         placement     -25.1       -230                               17,570 [1]_
cts_200           clock tree    -55.1       -12,350  +10.0
route_200         sign-off      +2.5 [2]_   0        +14.6 [2]_  151 edges 0   20,310
eco_v4            routed ECO    +6.7 [3]_   0        +13.3 [3]_  83 edges  0   20,065
final_v6          sign-off      +17.1 [4]_  0        +18.2 [4]_  147 edges 0   20,188
route_congestion  global route                                   18 edges  0
final_v7          sign-off      +15.1 [5]_  0        +18.2 [5]_  18 edges  0   20,299
leakage_eco       leakage ECO   +4.0 [6]_   0        +14.3 [6]_  18 edges  0   20,299
release_1_1       sign-off      +15.2 [7]_  0        +18.2 [7]_  18 edges  0   20,299
clock_skew_cause  clock trace
clock_eco         clock ECO     +4.8 [8]_   0        +14.3 [8]_  18 edges  0   20,299
release_1_2       sign-off      +15.3 [9]_  0        +18.2 [9]_  18 edges  0   20,299
compact_floorplan global route  +26.7 [10]_ 0        +5.3 [10]_  23 edges      19,839
compact_route     routed ECO    +12.3 [11]_ 0        +5.8 [11]_  40 edges  0   19,798 [12]_
release_2_0       sign-off      +20.6 [13]_ 0        +12.2 [13]_ 40 edges  0   20,046
leakage_2_0       leakage swap  +9.2 [14]_  0        +13.1 [14]_ 40 edges  0   20,046
release_2_0_clean sign-off      +12.4 [15]_ 0        +12.2 [15]_ 40 edges  0   20,046
limit_eco         functional    +8.3 [16]_  0        +9.5 [16]_  15 edges  0   20,300
release_1_3       sign-off      +14.7 [17]_ 0        +18.2 [17]_ 15 edges  0   20,300
repair_eco        functional    +4.9 [18]_  0        +8.5 [18]_  5 edges   0   20,384
release_1_4       sign-off      +13.9 [19]_ 0        +18.5 [19]_ 5 edges   0   20,384
repair_eco        flag trial    -29.2 [20]_ -46.7    +8.6 [20]_              0
repair_eco        exact flag    +4.1 [21]_  0        +8.2 [21]_  6 edges   0   20,494
release_1_4_flag  sign-off      +12.4 [22]_ 0        +5.4 [22]_  6 edges   0   20,494
release_1_4_scan  scan ECO      +4.1 [23]_  0        +8.1 [23]_  0 edges   0   20,496
release_1_4_scan  sign-off      +13.7 [24]_ 0        +11.4 [24]_ 6 edges   0   20,496
================= ============= =========== ======== =========== ========= === ============

.. [1] Synthesized standard cells with scan flops, before placement repair.
.. [2] From the first sign-off run's timing reports. Shift-mode hold missed by 16.5 ps at SS.
.. [3] The flow's extraction after the ECO, not yet seen by a sign-off run.
.. [4] From the whole sign-off run at commit 460adb2 on the layout of commit e2d21e1 (area from that run). Shift hold was +9.5 ps at FF.
.. [5] From the clean `make signoff` run at commit fce221f (`final_v7`). Shift hold was +9.5 ps at FF.
.. [6] The router's timing in the ECO's own session, func at SS and FF, on release 1.0's extracted wires, which the ECO keeps. Shift hold was +9.5 ps at FF.
.. [7] From the clean `make signoff-eco` run at commit d3c4499 (`release_1_1`). Shift hold was +9.4 ps at FF.
.. [8] The router's timing in the clock ECO's own session, func at SS and FF, on release 1.1's extracted wires. Shift hold was +9.5 ps at FF.
.. [9] From the clean `make signoff-clock` run at commit 3091aff (`release_1_2`), which equalled the earlier run in the project's build. Shift hold was +9.4 ps at FF.
.. [10] The compact derivative laid out from the synthesized netlist with the corrected pin rule, estimated at the end of global route's repair. Three of the layouts of this record were dropped at global route, and the routed one failed the frozen logic check (`compact_route`).
.. [11] The compact derivative from release 1.0's routed netlist, in the router's extraction after the func round of the routed ECO, setup at SS and hold at FF. Shift hold was +5.3 ps and capture hold +13.2 ps.
.. [12] At the end of global route; the routed ECO adds hold buffers.
.. [13] From release 2.0's first sign-off run after its leakage swap and clock repair (`release_2_0`), SIGNOFF FAIL on the leakage goal and the record check. Shift hold was +6.5 ps at FF.
.. [14] The router's timing in the swap's own session, func at SS and FF, after the derivative's guarded swap at 10 ps on the first build's routed database; the record also gives the swap at 30, 20, 15 and 12 ps and a flow from release 1.2's netlist, none kept. Shift hold was +5.8 ps at FF.
.. [15] From the uninterrupted clean `make signoff-compact` run at commit 9644d1c (`release_2_0_clean`), SIGNOFF OPEN with only the four audits open. Shift hold was +6.5 ps at FF.
.. [16] The router's timing in the stream limit ECO's own session, func at SS and FF with the flow's constraints, after the repair of the new cells in the clean run at commit 2ecef46; release 1.2's database read the same there. Overflow is that of the ECO's incremental global route, which keeps release 1.0's wires but for 41 nets.
.. [17] From the clean `make signoff-limit` run at commit 2ecef46 (`release_1_3`), SIGNOFF OPEN with only the four audits open. Shift hold was +9.4 ps at FF.
.. [18] The router's timing in the completion queue and configuration transfer ECO's own session, func at SS and FF with the flow's constraints, after the repairs of the new cells, in the project's build and the clean clone alike (final DEF 6c277e30); the worst setup path is the tracker's search path, which read +8.3 ps on release 1.3. Overflow is that of the ECO's incremental global route, 5 edges one track over their adjusted capacity, all with free tracks.
.. [19] From the clean build and sign-off run of release 1.4, layout at commit d9f4cd2 (`release_1_4`), SIGNOFF OPEN with only the four audits open. Shift hold was +8.2 ps at FF.
.. [20] The best of seven ECO trials of an exact completion flag, in the ECO's own session as for [18]_, gates beside the same-stream drivers; the worst endpoint is an entry's older count. Its standard-cell leakage at TT was 2.04% over release 1.2 (bound 1%), and release 1.4 does not take it. Overflow and area were not recorded.
.. [21] The router's timing in the ECO's own session as for [18]_, after the repairs of the new cells, for the exact completion flag of commit 5d5820a, in the clean clone of `release_1_4_flag` and a trial build alike (final DEF a3a8da7d). Overflow is that of the ECO's incremental global route, 6 edges one track over their adjusted capacity, all with free tracks. The record `repair_eco` gives the six trials of this form.
.. [22] From the sign-off checks of `release_1_4_flag` on the layout of commit 5d5820a: the second whole run, stopped by the machine's memory after 20 checks, and a run of the remaining checks, whose slack check gave these figures; the area from sign-off's placement check on the trial build of the same DEF. Shift hold was +8.0 ps at FF. Its first run, on the layout of commit 1b23a4d, missed the goal of +10 ps on func setup at SS by 1.2 ps.
.. [23] The router's timing in the last session of release 1.4's scan ECO on the functional ECO's database of [21]_, func at SS and FF with the flow's constraints, in the project's build and the clean clone alike (final DEF md5 1eb9714b). Overflow is that of the stitch's incremental global route, which stored no congestion marker. Area from the placement check of the sign-off run [24]_ on the same DEF.
.. [24] From the whole sign-off run of release 1.4 on the layout of commit 51a2f67 (`release_1_4_scan`), area from its placement check. Overflow as for [21]_. Shift hold was +7.8 ps at FF.

The record `route_congestion` is the global route of the layout of commit 61fdb2d with the new derates, judged by its overflow and the router's DRC after detailed routing; its slack was not recorded. The records `route_congestion` and `timing_audits` give the global route overflow and the cost of the timing audits, with the probe runs behind them. The record `stand_in_checks` gives the clock and exception checks on release 1.0, `leakage_eco` the leakage analysis and the threshold swap of release 1.1, whose wires, overflow and area are release 1.0's, `clock_skew_cause` the trace of the late port registers, and `clock_eco` the clock ECO of release 1.2, whose wires are release 1.0's too. The record `bench_stagger` gives the test that catches the stuck stagger step, first in the locked bench and withdrawn, then as an extra bench. The records `compact_floorplan` and `compact_route` give the compact derivative's global routes, the changes judged at them, the layout from the synthesized netlist that failed the frozen logic check and missed shift setup, and the layout from release 1.0's routed netlist that release 2.0 is built by. The record `release_2_0` gives release 2.0's first build, its sign-off run and own checks, which missed the leakage goal, `leakage_2_0` the leakage analysis, the swap margins tried and the correlation of the router's extraction with sign-off's that the derivative's swap settings rest on, and `release_2_0_clean` the uninterrupted clean build and sign-off run of release 2.0 with a table against release 1.2. The record `limit_eco` gives release 1.3's patch, the cone search, the functional ECO on release 1.2's database with its cells, nets and slack before and after, and its proofs, and `release_1_3` its clean build and sign-off run with a table against release 1.2. The record `repair_eco` gives release 1.4's repair, the cone search on the layout's own nets, the forms of the queue's cone that were tried and their timing, and the ECO on release 1.3's database, `release_1_4` the clean build and sign-off run of release 1.4's first layout, with the first run's three findings and their fixes, and a table against release 1.3, `release_1_4_flag` the clean build and sign-off runs of the layout with the exact completion flag that replaces it, with a table against the first layout, and `release_1_4_scan` the full-scan check, the scan ECO that chains the ten registers of that layout's ECO, its clean rebuild and the whole sign-off run of the result, with a table against the layout without scan.
