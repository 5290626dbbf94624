Late port registers of the clk tree: cause
==========================================

Release 1.1's clock check finds 42 `entry_release` registers of the completion block (entries 52 to 108, reached from `w_cpl_ready`) 47.6 to 52.7 ps after the mean clock arrival of the 1,979 port registers of `clk` at SS in func, against a window of 47.6 ps. This record traces them at release 1.1's layout before any repair.

The traces were made with `make clock-trace` (`scripts/clock_trace.tcl`) on release 1.1's routed database with the clock check's extraction, in func at SS, FF and TT, and once on release 1.0's database after the clock tree (`4_cts.odb`, with `CLOCK_TRACE_SPEF` empty) with the placement estimate that the tree builder used. Release 1.1 has release 1.0's clock tree, cell for cell. Arrivals are taken midway between the early and late arrival, as the clock check takes them. Stage delays are the late ones and include the wire up to the cell's input.

Where the late registers sit
----------------------------

The 200 `entry_release` registers hang on 17 leaf nets of group 0's tree. The late ones sit on five of them, in the east half of the die, while group 0's root buffer stands at the west edge (x = 30 um):

===================== ======== ===== ============== ======================= ==============
Leaf buffer           Cell     Sinks Driver (um)    Sink box (um)           Late registers
===================== ======== ===== ============== ======================= ==============
clkbuf_leaf_99        BUFx16f  21    221.6, 76.7    199.7-230.1, 56.7-86.7  18
clkbuf_leaf_100       BUFx10   12    205.6, 56.4    191.6-218.9, 50.5-64.0  11
clkbuf_leaf_88        BUFx16f  26    159.7, 76.4    145.6-167.5, 63.5-85.9  9
clkbuf_leaf_87        BUFx12f  16    167.6, 77.5    167.8-175.4, 65.3-84.0  1 (47.60 ps)
clkbuf_leaf_98        BUFx12f  21    241.9, 83.7    229.4-250.3, 80.5-96.1  3
===================== ======== ===== ============== ======================= ==============

The leaf clusters are ordinary: 12 to 26 sinks, the farthest 16 to 29 um from their driver, and each leaf stage takes 31 to 46 ps. The clusters themselves are not the cause.

The path to the latest register
-------------------------------

Below the group mux, the latest register (`entry_release[108]`) is reached through nine buffers, the register nearest the mean (`u_ingress.header_head[44]`) through seven buffers and a clock gate. The ungated completion registers take the builder's deepest branch:

================================ ========= ====== ========== ======= ======== ============
Stage (SS, func)                 Cell      Fanout Load (fF)  Wire    Delay    Output slew
================================ ========= ====== ========== ======= ======== ============
clkbuf_0 (root)                  BUFx12    1      16.8       105 um  45.5 ps  35.6 ps
clkbuf_2_0__f                    BUFx24    2      25.7       143 um  65.4 ps  32.7 ps
clkbuf_leaf_0                    BUFx24    6      39.8       237 um  58.4 ps  45.4 ps
clkbuf_leaf_4                    BUFx16f   7      29.0       149 um  66.8 ps  40.5 ps
clkbuf_5_15_0                    BUFx5     1      1.2        1 um    50.5 ps  13.9 ps
clkbuf_6_14_0                    BUFx6f    4      19.5       70 um   40.8 ps  58.1 ps
clkbuf_7_12__f                   BUFx12f   4      23.5       89 um   49.0 ps  39.9 ps
clkbuf_8_9__f                    BUFx12f   2      6.0        9 um    39.8 ps  15.3 ps
clkbuf_leaf_88                   BUFx16f   26     23.6       65 um   36.7 ps  33.1 ps
================================ ========= ====== ========== ======= ======== ============

The branch to leaves 99, 100 and 98 is alike, through `clkbuf_leaf_7`, three single-fanout buffers and `clkbuf_7_15_0`, a BUFx3 that drives 17.1 fF over 55 um with a slew of 93.6 ps and a stage delay of 58.5 ps.

Why they are late
-----------------

The tree builder left them late. On its own placement estimate after the tree, the same registers were 57.5 ps after the mean (25 of them outside the window), and routing brought them to 52.7 ps. The builder's bound (`-max_skew 40`) is a target over all 7,018 sinks of group 0 in its own model, not a bound on the port registers round their mean. The earliest port register arrives 16.4 ps before the mean and the latest 52.7 ps after it, a spread of 69 ps, so the window is met on the early side with room and missed only by the late tail of the deep branch. The branch is deep because the completion block lies farthest from the root, and it is slow because the builder sized its middle levels small (BUFx3 to BUFx6f on 55 to 70 um of wire). The later repair stages changed no traced tree buffer: the masters at the tree stage and in release 1.1 are the same.

The other corners are within their windows: at FF the latest register is 24.1 ps after the mean and at TT 34.6 ps, against 47.6 ps. The miss is at SS only, where the slow stages weigh most.

What an earlier clock does to setup
-----------------------------------

These registers capture the worst func setup path at SS, from `w_cpl_ready` to `entry_release[73]` (+15.2 ps in sign-off on release 1.1). An earlier capture clock takes its amount from that slack one for one, while the mean, of which the input budget counts, moves by under 1 ps. To bring the latest register 5 ps inside the window, `entry_release[108]` must move by at least 10.1 ps and `entry_release[73]` by 6.6 ps, which would leave the path at about +8.6 ps, under the 10 ps goal. The path's last cells are an LVT BUFx3 (59.3 ps), an LVT AND3x1 (37.2 ps) and two RVT hold buffers (139.7 ps together) that keep the input's hold budget at FF. An earlier capture clock also gives those paths its amount of hold margin, so faster thresholds on the data path can pay back the setup. The paths that these registers launch (to `stream_state[*].last_ord`, +42.5 ps at SS) gain the same amount.

Fix
---

The cause calls for faster buffers on the late branches, not a new tree. Each ASAP7 buffer has LVT and SLVT twins of equal footprint and pins, so a threshold swap of the buffers that clock only completion registers speeds the branch without moving a cell or a wire. The data cells on the paths into the moved registers take a faster threshold where setup needs it, under the same rule. `runs/clock_eco.rst` has the repair.
