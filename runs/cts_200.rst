Clock tree and hold repair
==========================

The first tree of the 208-entry run clocked every register about 510 ps after the clk port, within about 40 ps of each other, so skew was not the cause of its 19,152 hold buffers. Most of them sat on scan hops (QN to SI with no logic), which the flow times because it leaves ``scan_en`` free, and each took a BUFx2.

The tree is now built by ``flow/cts.tcl``. Three ways of building it were tried on the same placement, each judged by the clock arrival at the slow corner on estimated wires.

Trees from the group mux outputs
--------------------------------

Naming the four group mux outputs, the hclk mux output and tck as the nets to build on left every clock gate's output net unbuffered. Group 0 came out at 2.2 to 2.9 ns of latency with 5.9 ns of slew at a register, and group 1 at 0.9 to 1.4 ns with 2.8 ns of slew.

This was dropped. The tree is built from the clk, hclk and tck ports, and the tree builder balances the four groups behind their muxes as one clock, gated branches included.

SRAM clock pins
---------------

The SRAM clock pins are taken off group 0's clock before the tree is built. Hung directly on the nearest leaf net afterwards, they were clocked 57 ps late on average and 123 ps at worst, with 274 ps of slew, because the pin lies up to 60 um from the leaf buffer. Each SRAM now gets a BUFx12f of its own at the mouth of its pin channel, fed two levels above the nearest leaf.

Arrivals at the slow corner (estimated wires, mean of early and late, every fifth register sampled):

================= ========== ========== ========== ==========
Sinks             Count      Min (ps)   Mean (ps)  Max (ps)
================= ========== ========== ========== ==========
Group 0           1,005      471.4      478.0      523.2
Group 1           1,390      467.7      474.3      481.6
Group 2           1,386      469.2      474.8      480.8
Group 3           1,409      466.9      474.0      485.0
Port registers    1,979      470.3      479.2      523.0
SRAMs, on leaves  21         502.4      538.0      599.8
SRAMs, buffered   21         457.9      480.7      506.7
hclk registers    317        193.4      196.5      200.6
================= ========== ========== ========== ==========

The port registers lie within 44 ps of their mean, against 48 ps (5% of the period).

Hold cells
----------

Hold repair after the tree may use the HB1xp67 to HB4xp67 delay cells, which the platform bars with every xp cell. It added 14,740 cells (918 um2), mostly HB1xp67 on scan hops. Setup after the tree was -55 ps (TNS -12.35 ns) on estimated wires, and the repair at global routing closed it to +0.5 ps, adding 4,590 more hold buffers (BUFx2, since that stage bars the delay cells again).

Not tried: a minimum wire or a new stitch order for the scan hops. With the delay cells the hold cells came to 6.2% of the standard cell area in the final layout, under the 7% target.
