Leakage swap of release 2.0
===========================

Release 2.0's first build (record `release_2_0`) missed its leakage bound: its standard cells leaked 137.97 uW at TT in the Liberty sums, 28.0% over release 1.2's 107.76 uW against a bound of 5%, and 0.13142 mW in sign-off's power run against the goal of 0.10812 mW. This record gives where the leakage sits, the runs that judged two ways out, and the settings that release 2.0 is now built with.

Where the leakage sits
----------------------

The Liberty sums of `scripts/leakage_report.py` per instance, on the final DEFs of release 1.2 and of release 2.0's first build, split into the swap's candidates (the cells of the swap's candidate list) and the cells that the swap keeps (registers, clock network, taps and ties):

============ ================= ============================ ============================
Threshold    Group             Release 1.2: cells, TT uW    Release 2.0, first: cells, TT uW
============ ================= ============================ ============================
SLVT         candidates        2,919, 48.89                 4,748, 80.73
SLVT         kept              382, 23.85                   445, 25.07
LVT          candidates        10,279, 14.96                10,102, 13.55
LVT          kept              849, 2.49                    542, 1.79
RVT          all               117,512, 17.57               113,920, 16.83
============ ================= ============================ ============================

So 1,829 more SLVT candidates, leaking 31.8 uW, make the whole difference. Each SLVT cell leaks about 17 nW at TT and an LVT one about 1.3 nW. Before the swap the derivative's routed layout had 14,556 SLVT candidates; the swap with the slice's 30 ps margin refused 4,739 of them. 1,764 of those had less than 30 ps of slack before any swap, the others lost it to earlier swaps on their paths.

A flow from release 1.2's netlist
---------------------------------

Release 1.2's netlist has 2,956 SLVT cells once taps, fill, the clock tree and buffers are taken out, against 9,018 in release 1.0's, which the derivative starts from. The derivative's flow was run once from release 1.2's stripped netlist (`flow/compact_netlist.tcl` on release 1.2's final database, otherwise the derivative's settings, in a scratch build). Placement repair took the SLVT cells back up to 9,542 (9,235 from release 1.0's netlist), and the routed ECO ended with 14,007 SLVT cells and 252.05 uW at TT before any swap, against 15,001 and 279.34 uW, but with func setup at SS of +7.5 ps in the router's extraction against +12.3 ps. The flow's setup repair, not the starting netlist, sets the SLVT count; the run was not kept.

Swap margin
-----------

The swap stage alone was run again on the first build's routed database with smaller margins, each in a scratch variant. Leakage is the Liberty sum at TT after the swap and before the clock repair; setup is func at SS in the router's extraction after the swap.

========== ================ ================ ============ ============== ==============
Margin     SLVT to LVT      LVT to RVT       SLVT left    TT leakage     Setup, func SS
========== ================ ================ ============ ============== ==============
30 ps      9,817            11,170           5,188        137.82 uW      +12.3 ps
20 ps      10,773           11,959           4,232        122.00 uW      +12.5 ps
15 ps      11,241           12,281           3,782        114.66 uW      +12.7 ps
12 ps      11,479           12,480           3,547        110.76 uW      +11.3 ps
10 ps      11,629           12,644           3,377        108.17 uW      +9.2 ps
========== ================ ================ ============ ============== ==============

The clock repair on the 15 ps result swapped 11 clock buffers and 58 data cells to a faster threshold, which added 0.74 uW (115.40 uW). Only 10 ps or 12 ps leaves room under the bound of 113.15 uW once the clock repair has run.

What the margin must cover
--------------------------

The slice's 30 ps rests on release 1.0, where the router's extraction read the output `e_req_data[3]` 19.8 ps above sign-off. On the derivative the two were compared endpoint by endpoint: every endpoint under 200 ps of func setup slack at SS in the router's extraction of the first build's final database (10,707 endpoints, read in a session with the SS libraries, the final parasitics and the func constraints), against sign-off's slack of the same endpoint in the same run's timing table.

========================================== ========== ==================================
Endpoints                                  Count      Router's slack minus sign-off's
========================================== ========== ==================================
Output ports                               90         -78.9 ps on average, -58.0 at most
Registers, router's slack under 40 ps      2,693      at most -4.1 ps
Registers, 40 to 80 ps                     2,896      at most -0.1 ps
Registers, 80 to 200 ps                    3,623      at most -0.2 ps
Scheduler skid and output beat registers   1,495      up to +6.9 ps (26 endpoints above 0)
========================================== ========== ==================================

Only 26 endpoints read better in the router's extraction than in sign-off's, all of them bits of `u_scheduler.skid[*].beat_held` and `u_scheduler.out_beat`. The derivative's swap therefore keeps 10 ps through each cell, and 17 ps (10 ps and the 6.9 ps) through each cell in the fan-in of those two register groups, listed in `eco/compact_guard.tsv`, and it takes back swaps behind a guarded endpoint that falls under its 17 ps as it does behind the other tight endpoints. The settings are in `eco/compact.mk`, which only the derivative's ECOs read. Without a guard file the swap runs as before, so release 1.1's ECO is unchanged.

The guard covered 1,925 skid and 384 output beat registers and 8,382 cells in their fan-in. On the first build's routed database the guarded swap took 11,624 SLVT cells to LVT, five fewer than the unguarded 10 ps run.

Result
------

In the uninterrupted clean run of release 2.0 at commit 9644d1c (record `release_2_0_clean`) the guarded swap gave the same 11,624 SLVT to LVT and 12,625 LVT to RVT swaps, six of them taken back for slew, and func setup at SS of +9.2 ps in the router's extraction. The clock repair then took 11 clock buffers and 79 data cells to a faster threshold. Release 2.0 ends with 3,432 SLVT cells, 2,987 of them swap candidates leaking 50.69 uW (release 1.2: 2,919 and 48.89 uW), and its standard cells leak 109.15 uW at TT, 1.29% over release 1.2. Sign-off read func setup at SS at +12.4 ps (`u_tracker.entry[94].waiting`), 3.2 ps over the router's figure, and the worst guarded endpoint, `u_scheduler.out_beat[346]`, at +13.1 ps; it read +24.1 ps there in the first build, so the swaps in its fan-in spent 11 ps of it. Without the guard the swap would have let it fall to 10 ps in the router's extraction, which by the 6.9 ps seen there is about 3 ps in sign-off; no run without the guard went to sign-off.

Not tried: swapping in another order than largest cell first, and a per-path margin from sign-off's own extraction inside the swap.
