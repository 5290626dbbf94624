Kaersutite-HA integration guide
===============================

Kaersutite-HA is one slice of the inbound write path of the I/O die, built flat as `kaersutite_ha` on ASAP7. The chip takes it twelve times, once for each DDR5 channel. Each copy has the I/O agent's mesh stop on its west edge and the memory controller of its channel on its east edge, and it takes its clocks, resets, AHB-Lite registers, TAP and scan ports on its north edge. Supply comes from the bumps above it. The fields of the ports and registers are given in the interface specification (Kaersutite-HA interface) and are not repeated here.

The slice is not signed off. Six releases exist. Releases 1.0 to 1.3 share one routed layout of cells and wires. Release 1.1 differs from release 1.0 only in the threshold of some standard cells, which a leakage ECO swapped to a slower one of the same footprint and pins. Release 1.2 differs from release 1.1 in the threshold of seven clock tree buffers and 22 data cells, which a clock ECO swapped to a faster one of the same footprint and pins, so that every port register of the clk tree arrives within 47.6 ps of the mean (+37.9 ps at the latest, at SS). Release 1.3 differs from release 1.2 by a functional ECO, which added 15 cells and removed 4 in the register block near the AHB pins and rerouted 45 nets, and which changes what a write of 0 to a stream limit does (section Stream limit fix). Release 1.4 differs from release 1.3 by a functional ECO of the completion queue and the configuration transfer, which added 2,240 cells and removed 74, and by a scan ECO, which took the ten registers that it added into the chains (section Test). Every pin and placement figure of this guide holds for releases 1.0 to 1.3, and every wire figure for releases 1.0 to 1.2. Release 2.0, the compact derivative, is laid out anew (section Release 2.0). On release 1.0, rebuilt from a clean checkout of commit fce221f, the whole sign-off run passed 25 checks, among them slack in every mode and corner, IR drop, DRC, LVS and equivalence, and gave SIGNOFF OPEN. Release 1.1's clean sign-off run, on release 1.0 rebuilt from commit d3c4499 and the ECO, passed the same 25 checks, the frozen layout against release 1.0 among them, and also gave SIGNOFF OPEN. Release 1.2's clean sign-off run, which rebuilt release 1.0 from commit 3091aff and applied both ECOs, gave SIGNOFF OPEN with 25 checks passed, the same checks as release 1.1 with the frozen layout against release 1.1. The timing audits `clocks`, `sdc`, `constrained` and `exceptions` cannot end within the time that a run allows on the routed layout, and checks of the constraints, of the clock tree at the port registers and of the exceptions stand in for them, as the run records Timing audits on the routed layout and Clock and exception checks on release 1.0 explain. In releases 1.0 and 1.1 the clock check finds 40 and 42 port registers (`entry_release` of the completion block, from `w_cpl_ready`) up to 52.7 ps after the mean clock arrival at SS in func, against a window of 47.6 ps, which release 1.2 mends (run records Late port registers of the clk tree: cause, and Clock skew repair of release 1.2).

Releases
--------

Take release 1.3 unless your chip needs an earlier release's timing exactly, or release 2.0 for the smaller slots, which keeps the earlier rule for a limit of 0. The leakage is the Liberty leakage of the slice's standard cells, the mean over each cell's states, and the SRAMs add 2.707 mW at TT to each release (estimate, typical view only).

=========== ========== ========================== ============================ ================================
Release     Commit     Standard cells at TT       Standard cells at SS         Worst setup, func, SS (sign-off)
                       (25 C, 0.70 V)             (100 C, 0.63 V)
=========== ========== ========================== ============================ ================================
1.0         c60e47b    223.1 uW                   1,561.8 uW                   +15.1 ps
1.1         d3c4499    107.5 uW                   851.6 uW                     +15.2 ps
1.2         b4bc60e    107.8 uW                   853.1 uW                     +15.3 ps
1.3         2ecef46    107.8 uW                   853.2 uW                     +14.7 ps
2.0         9644d1c    109.2 uW                   852.8 uW                     +12.4 ps
=========== ========== ========================== ============================ ================================

At twelve slices a chip saves 1.39 mW at TT and 8.5 mW at SS with release 1.1, and release 1.2 leaks 0.21% more than release 1.1 at TT. In sign-off's power run the workload's leakage is 2.916 mW for release 1.0 and 2.810 mW for releases 1.1 and 1.2, and its total power 97.4, 97.0 and 97.0 mW. Setup and hold, IR drop, the stagger separations and the timing models differ by less than 1 ps or 0.1 points between releases 1.0 and 1.1, so the figures below are release 1.0's unless a release is named. Release 1.2 clocks the late completion registers up to 14.8 ps earlier at SS, which raises the stagger separation after group 0 to 2,264 ps at SS and 1,110 ps at FF. The models of releases 1.1 and 1.2 each differ from flat timing by at most 0.71 ps at SS and 1.85 ps at FF with the cell derates (`make handoff`, commits fbbfce9 and b4bc60e).

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is the same slice laid out again for slots 10% smaller. It has release 1.2's ports on the same edges in the same order, the same logic and scan chains, clocks, modes, resets, budgets, test protocol, stagger groups and group map format, so everything in this guide holds for it except the outline, the pin positions, the bumps and the figures of its own layout below. Its logic differs from release 1.2's only in cell sizes, thresholds and buffers, which its sign-off run checks against release 1.2's final layout. `make handoff HANDOFF_RELEASE=2.0` writes its views.

The die is 276.480 x 140.400 um (38,817.8 um2, 10.7% under the slice) with a core of 272.160 x 136.080 um. Pins keep their layers and shapes, and each pin's position is its release 1.2 position scaled to the shorter edge and put on a track at least 0.096 um from its neighbours, so the pins of a port lie in the same order and at about 0.945 of their slice positions.

====== ====== ======================================================== ===== ===================
Edge   Layer  Ports                                                    Pins  Position (um)
====== ====== ======================================================== ===== ===================
West   M4     `w_beat`, `w_beat_valid`, `w_beat_ready`                 258   17.820 to 57.228
West   M4     `w_cpl`, `w_cpl_valid`, `w_cpl_ready`                    34    70.284 to 138.060
West   M4     `w_credit`                                               8     84.348 to 86.028
West   M4     `w_hdr`, `w_hdr_valid`, `w_hdr_ready`                    162   90.780 to 139.884
East   M4     `e_req_data`                                             256   0.732 to 51.036
East   M4     `e_req_be`                                               32    45.468 to 70.188
East   M4     `e_req_valid`, `e_req_ready`, `e_req_last`               3     70.764 to 70.956
East   M4     `e_req_hdr`                                              96    70.284 to 138.540
East   M4     `e_ack`, `e_ack_valid`                                   17    89.676 to 138.252
North  M5     `ahb_*` used by the slave                                61    0.732 to 7.260
North  M5     `tap_tms`, `tap_tdi`, `tap_tdo`                          3     2.940 to 6.876
North  M5     `hresetn`, `hclk`, `tck`, `trst_n`, `rst_n`              5     5.244 to 6.780
North  M5     `clk`                                                    1     29.196
North  M5     `scan_out`                                               16    29.580 to 31.836
North  M5     `scan_en`                                                1     140.124
North  M5     `scan_in`                                                16    271.260 to 272.700
North  M5     `ahb_hburst`, `ahb_hprot`, `ahb_htrans[0]`,              32    272.796 to 275.772
              `ahb_hwdata[31:8]`, which the slave does not read
====== ====== ======================================================== ===== ===================

The bumps keep the 50 um pitch and 16 um pads, six by three, but sit at (13.24 + 50i, 20.2 + 50j) um from the slice origin, centred on the smaller die, VDD where i + j is even and VSS where it is odd. The M9 and M8 straps keep their positions relative to the origin (VSS centred at 2.5 + 5.4k um, VDD at 5.2 + 5.4k um). The table gives each bump's net and its feed points, 31 for VDD and 28 for VSS.

========== ========== ========== ========== ========== ========== ==========
y (um)     x = 13.24  x = 63.24  x = 113.24 x = 163.24 x = 213.24 x = 263.24
========== ========== ========== ========== ========== ========== ==========
120.2      VDD, 4     VSS, 3     VDD, 3     VSS, 3     VDD, 4     VSS, 3
70.2       VSS, 3     VDD, 3     VSS, 4     VDD, 3     VSS, 3     VDD, 3
20.2       VDD, 4     VSS, 3     VDD, 3     VSS, 3     VDD, 4     VSS, 3
========== ========== ========== ========== ========== ========== ==========

The chip's bump pattern over a release 2.0 copy must follow this table, and a chip cannot mix the two outlines' patterns in one slot.

Release 2.0's own figures, from its uninterrupted clean build and sign-off run at commit 9644d1c (run record Release 2.0: uninterrupted clean build and sign-off), are these. Its own analysis puts the functional drop at 1.42% on VDD and 1.98% on VSS with the SRAM budget figures (75.94 mW), and the shift drop at 0.22% and 0.23%, all estimates for the same reason as the slice's. Sign-off reads func setup at SS at +12.4 ps and hold at FF at +12.2 ps, and shift hold at FF at +6.5 ps. Every port register lies within its window (the latest clk register +41.5 ps of 47.6 ps at SS in func), and the worst clock pin slew is 58.9 ps at TT. Its standard cells leak 109.15 uW at TT, 1.29% more than release 1.2's, within the derivative's bound of 5%, and the workload's leakage is 2.810 mW and its total power 96.2 mW in sign-off's power run. Its timing models differ from flat timing by at most 0.95 ps at SS and 0.60 ps at FF with the cell derates (``make handoff HANDOFF_RELEASE=2.0`` after that run).


Stream limit fix (release 1.3)
------------------------------

Release 1.3 is a functional ECO of release 1.2's routed layout. It changes what a write of 0 to `STREAM_LIMIT[n]` does and the version in `ID[15:8]`, and nothing else.

In the earlier releases a limit of 0 is stored. The next header of stream n then waits in the input stage until software raises the limit, and because it holds back every header behind it, the slice takes no more writes of any stream. A driver that writes 0 to quiesce a stream and then waits for that stream to drain waits for ever. From release 1.3 a write of 0 stores 1 and reads back 1. Bits 31:8 of the write are ignored in every release, so 0x100 also stores 1. Every other value of bits 7:0 is stored and read as written, and the reset value stays 0xFF. Release 2.0 keeps the earlier behaviour.

================== =========== ===================================================================
Releases           `ID[15:8]`  Write of 0 to `STREAM_LIMIT[n]`
================== =========== ===================================================================
1.0 to 1.2, 2.0    1           Stores 0. The slice takes no more writes once a header of stream n waits
1.3                2           Stores 1 and reads back 1
================== =========== ===================================================================

Your driver should read `ID[15:8]` before it writes a limit of 0. On version 1 it must not write 0 while the I/O agent can still send a header of that stream. On version 2 a write of 0 is safe but does not stop the stream, because from release 1.3 on no limit value does, and a limit of 1 only lets the stream run one write at a time. A driver that reads a limit back until it equals the value written must compare against 1 after a write of 0 on version 2, or it loops for ever. Write 0xFF, not 0x100, for no limit. To drain a stream on any release, stop sending its writes to the I/O agent and wait for the completion that covers the last one. `CTRL.INGRESS_EN` = 0 stops the writes of every stream. The interface specification, sections West header and AHB-Lite registers, gives the exact behaviour.

For integration nothing else changes. Release 1.3 has release 1.2's ports, pins and pin order, outline, clocks, modes, resets, port budgets, scan chains and stagger group map, and its timing models have the same arcs, so the rest of this guide holds for it as for release 1.2. The TAP's IDCODE stays 0x14B41001, because release 1.3 changes nothing else, the TAP included, and software tells release 1.3 from the earlier releases by `ID[15:8]`. A tester that reads only IDCODE cannot tell release 1.3 from release 1.2. Release 1.3's clean sign-off run at commit 2ecef46 gave ``SIGNOFF OPEN`` with the same 25 checks passed as release 1.2, the frozen layout against release 1.2 among them (run record Release 1.3: clean sign-off run). Its figures equal release 1.2's within 0.6 ps and 0.01 points: func setup at SS +14.7 ps, hold at FF +18.2 ps, shift hold at FF +9.4 ps, IR drop 1.81% on VDD and 1.92% on VSS, total power 97.0 mW, and standard cells leaking 107.8 uW at TT (+0.01%). The limit registers' new paths from ``ahb_hwdata`` keep at least 241 ps of setup and 59 ps of hold in the router's extraction. ``make handoff`` writes release 1.3's views, and ``make views-compare`` finds their LEF pins and the pin directions and arcs of both timing models equal to release 1.2's.


Outline and pins
----------------

The die is 292.680 x 148.500 um (43,463 um2) with a core of 288.360 x 144.180 um, and the outline is fixed. The slice has 1,001 signal pins and the two supply nets. Signal pins lie on the west, east and north edges, and the south edge, along which the write buffer SRAMs are placed, has none. West and east pins are on M4 (0.084 x 0.024 um), north pins on M5 (0.024 x 0.084 um), and the smallest pitch on every edge is 0.096 um. Inside the slice signals are routed on M2 to M7, and M8 and M9 carry the slice's power straps only.

The pins in the table were counted from the final routed DEF of the layout built from commit 61fdb2d. A position is the pin centre along its edge, measured from the south end of the west and east edges and from the west end of the north edge.

====== ====== ======================================================== ===== ===================
Edge   Layer  Ports                                                    Pins  Position (um)
====== ====== ======================================================== ===== ===================
West   M4     `w_beat`, `w_beat_valid`, `w_beat_ready`                 258   18.828 to 59.436
West   M4     `w_cpl`, `w_cpl_valid`, `w_cpl_ready`                    34    74.316 to 145.836
West   M4     `w_credit`                                               8     89.196 to 90.924
West   M4     `w_hdr`, `w_hdr_valid`, `w_hdr_ready`                    162   96.012 to 147.660
East   M4     `e_req_data`                                             256   0.780 to 53.964
East   M4     `e_req_be`                                               32    47.916 to 74.220
East   M4     `e_req_valid`, `e_req_ready`, `e_req_last`               3     74.796 to 74.988
East   M4     `e_req_hdr`                                              96    74.316 to 146.508
East   M4     `e_ack`, `e_ack_valid`                                   17    94.860 to 146.220
North  M5     `ahb_*` used by the slave                                61    0.780 to 7.692
North  M5     `tap_tms`, `tap_tdi`, `tap_tdo`                          3     2.988 to 6.924
North  M5     `hresetn`, `hclk`, `tck`, `trst_n`, `rst_n`              5     5.292 to 6.828
North  M5     `clk`                                                    1     30.924
North  M5     `scan_out`                                               16    31.308 to 33.708
North  M5     `scan_en`                                                1     148.332
North  M5     `scan_in`                                                16    287.148 to 288.588
North  M5     `ahb_hburst`, `ahb_hprot`, `ahb_htrans[0]`,              32    288.684 to 291.852
              `ahb_hwdata[31:8]`, which the slave does not read
====== ====== ======================================================== ===== ===================

================ ======= ======= =======
Edge             M4      M5      Total
================ ======= ======= =======
West             462             462
East             404             404
North                    135     135
South                            0
All              866     135     1,001
================ ======= ======= =======

Within the upper half of each side edge the pins of different ports are interleaved, so `w_cpl` and `w_credit` pins lie among the `w_hdr` pins and `e_ack` pins among the `e_req_hdr` pins. The densest stretch is the lower east half, with the 288 pins of `e_req_data` and `e_req_be` between 0.780 and 74.220 um.

VDD and VSS are pins on M9 and M8. On M9 they are the vertical straps over the whole die height, 1.6 um wide at 5.4 um for each net, with 53 VDD straps centred at 5.2 + 5.4k um and 54 VSS straps centred at 2.5 + 5.4k um from the west edge. On M8 the horizontal straps at the same pitch end at the west and east edges, where each net has 27 pins on each edge.

Clocks
------

============== ======== ======================== ========================================== ==========================================
Clock          Port     Period                   Source                                     What it clocks
============== ======== ======================== ========================================== ==========================================
`clk`          `clk`    0.952 ns (1.05 GHz) in   The chip's functional clock, which the     The datapath and ordering flops, through
                        `func`, 10 ns in shift   west and east neighbours must also use.    the four group clock muxes
                        and capture              The tester drives it in test modes
`hclk`         `hclk`   1.666 ns (600 MHz)       The chip's AHB clock, asynchronous to      The AHB side of the register block in
                                                 `clk`                                      `func`
`tck`          `tck`    20 ns (50 MHz)           The chip's TAP                             The TAP controller and `TESTCFG`, which
                                                                                            are not scanned
Group clocks   none     as `clk`                 The group clock muxes inside the slice,    Stagger groups 0 to 3 in shift and capture
                                                 group 0's is `clk_sg0` in the shift
                                                 constraints
============== ======== ======================== ========================================== ==========================================

Every port except `hclk`, `tck` and their interfaces is synchronous to the rising edge of `clk`. The three port clocks are asynchronous to each other, and every crossing inside the slice goes through a synchronizer or a held-data handshake, so you need no phase relation between them.

In `func` and capture every group clock mux passes `clk`. In shift the mux of group g selects a delay line of g steps, each of 33 HB4 delay cells, and the select of group 0's mux is tied low, so group 0 and the port registers always take `clk` directly. In test mode the `hclk` domain is clocked from group 0 through the `hclk` test mux, and the `hclk` port then clocks nothing. Each mux is an AND-OR cell, which is not glitch free, so its select must change only while both of its clock inputs are low. For the group muxes this is the clock stop of the test protocol. For the `hclk` test mux you must also hold `hclk` low while `TESTCFG` changes.

Resets
------

Each reset is asserted asynchronously. On `rst_n` and `hresetn` the ready, valid, last and credit outputs of the domain go to their reset values at once, and the domain's flops clear at its next clock edge. The release of `rst_n` and `hresetn` goes through a two-stage synchronizer, and the domain leaves reset on the second edge of its clock after the port rises. `trst_n` has no synchronizer and clears the TAP flops directly, so you must release it while `tck` is stopped.

=========== ======== ================ ================================================================================
Reset       Domain   Minimum length   What it does
=========== ======== ================ ================================================================================
`rst_n`     `clk`    8 `clk` cycles   Clears the tracker, write buffer state, scheduler, completions, credits and
                                      counters, and discards every tracked write
`hresetn`   `hclk`   8 `hclk` cycles  Returns every AHB register to its reset value
`trst_n`    `tck`    2 `tck` cycles   Puts the TAP in Test-Logic-Reset, selects IDCODE and clears `TESTCFG`
=========== ======== ================ ================================================================================

A reset of one domain alone leaves the other domains running. After `rst_n` alone the `clk` domain takes headers with the reset configuration (both enables set, every stream limit 255) and loads `CTRL` and `STREAM_LIMIT` again from the AHB registers within 32 `clk` cycles after it leaves reset. A `CTRL.INGRESS_EN` of 0 therefore does not hold headers back in that window, and the I/O agent must hold them itself if ingress is to stay stopped across `rst_n`. While the `clk` domain is in reset, `w_hdr_ready`, `w_beat_ready`, `w_cpl_valid`, `e_req_valid`, `e_req_last` and `w_credit` are low and acks are ignored. After `hresetn` alone the AHB registers hold their reset values, and the `clk` domain takes them within 32 `clk` cycles after the `hclk` domain leaves reset. From release 1.4 the `clk` domain runs with the configuration that it last loaded until then, including a write whose transfer started before `hresetn`. In earlier releases it can take the reset values while `hresetn` is still low, and for up to two `clk` cycles a mix of old and reset values. Traffic continues across an `hresetn`, and the counters keep their values. At power-up you must hold `rst_n` and `hresetn` low together for at least 8 `hclk` cycles, because release 1.4's configuration transfer leaves its unknown power-up state only while both domains are in reset. While `hresetn` is low `ahb_hreadyout` is high and no transfer is taken. After `hresetn` rises `ahb_hreadyout` is low until the `hclk` domain leaves reset, two `hclk` edges later. The slave ignores a transfer whose address phase the bus takes at either of those edges, so if your interconnect drives `ahb_hready` from another slave then, the first transfer to the slave must be taken at the third edge or later. After `trst_n` alone nothing else changes in functional operation.

The I/O agent's credit count and the memory controller's write path must be reset with `rst_n` of the same copy, so that no credit is lost and no ack is owed across a reset. In test mode `trst_n` switches the group clock muxes, because it clears `TESTCFG`, so you must assert it there only while `clk` is stopped. The tester holds `rst_n` and `hresetn` high through shift and capture. The interface specification, section Resets, gives the whole behaviour, and the design plan (Kaersutite-HA design plan), section Resets, derives the minimum lengths.

Port budgets
------------

Each budget is the external delay of a port, the part of the cycle that belongs to the neighbour and the wires between. The setup uncertainty of 30 ps is taken inside the slice.

================================ ================ ============= ======= =======================================
Ports                            Clock            External      Minimum Left inside the slice
================================ ================ ============= ======= =======================================
West (`w_*`)                     `clk`            430 ps        0       492 ps
East (`e_*`)                     `clk`            380 ps        0       542 ps
AHB (`ahb_*`)                    `hclk`           900 ps        0       736 ps
`tap_tms`, `tap_tdi`             `tck`, rising    10 ns         0       10 ns
`tap_tdo`                        `tck`, falling   10 ns         0       10 ns
`scan_in`, `scan_out`, shift     `clk_sg0`        4 ns          0       about 6 ns
================================ ================ ============= ======= =======================================

A budget counts from the clock arrival inside the slice, not from the clock port. The constraints measure the mean arrival of the active edge over the registers of the port's clock at every corner, and time each port against the register whose arrival lies nearest that mean. The port registers are all in group 0, and the plan holds them within 5% of the period of the mean (48 ps in `func`). That spread is checked by the `clocks` audit of sign-off, which had no verdict on the final layout. At chip level the budget therefore counts from the arrival at the slice's port registers, which lies one insertion delay of the slice's clock tree after the edge at `clk`. A neighbour's register must be clocked by the same chip clock and balanced against that arrival.

The minimum external delay is 0 on all budgeted ports. An input must therefore not change before the clock edge at the slice's port registers, and the slice promises no hold time at an output beyond that edge, so a neighbour register that captures a slice output must meet hold through its wiring. `tap_tdo` is launched on the falling edge of `tck`, as IEEE Std 1149.1 asks, and its budget counts from that edge.

In shift and capture the functional ports keep their budgets of 430, 380 and 900 ps at the 10 ns test period, against group 0's clock `clk_sg0` in shift and against `clk` in capture, where every group clock mux passes `clk`. Outside shift the tester holds `scan_in` low, and `scan_out` carries only the chain tails, which are bounded to one `clk` period. The resets have no budget. Each must reach the clear pins of its synchronizer within one period of its own domain (952 ps, 1,666 ps and 20 ns from the port), and none has a removal check.

The constraints drive each input with `BUFx4_ASAP7_75t_R` and load each output with 4 fF. A weaker driver or a heavier load at chip level moves the boundary paths, and you must time them again with your own values.

What the slice expects from its neighbours
------------------------------------------

Both neighbours use valid/ready channels on `clk`. A transfer happens in a cycle in which valid and ready are both high, and the sender holds its valid and payload stable until then. The slice does the same on its own outputs.

I/O agent
~~~~~~~~~

Every write is one header on `w_hdr` followed by exactly two beats on `w_beat`. The beats of a write transfer in order, in the cycle of their header or later and never earlier, and beats of successive writes follow the order of their headers. The agent may send the next header before the beats of the previous one.

The agent starts with `TRACKER_ENTRIES` credits (200 in this layout, also reported in bits 7 to 0 of the `ID` register), spends one for each header and adds `w_credit` back in every cycle. A header sent without a credit is a protocol error, and the slice holds it until an entry is free. Credits return in the first cycle of the completion that covers their writes, and `w_credit` is zero in every other cycle.

Completions on `w_cpl` are cumulative for each stream. One completion may cover any run of committed writes at the head of a stream, so the agent must not expect a particular grouping. Completions of one stream come in arrival order, and the order between streams is free. `w_cpl` stays stable while `w_cpl_valid` is high and `w_cpl_ready` low.

The agent sets bit 159 of the header (`poison`) when the data of a write is already known to be bad.

Memory controller
~~~~~~~~~~~~~~~~~

Each write goes east as two beats on consecutive transfers, beat 0 with `e_req_last` low and beat 1 with it high, and the beats of different writes never interleave. `e_req_be` carries the byte enables of each beat. Writes to one line leave in the order of their headers, and writes to different lines may leave in any order.

The controller returns exactly one ack for each write, with `e_ack` equal to the 16-bit tag `e_req_hdr[61:46]` (the check byte, `seq[7:0]`, in the high byte and the tracker entry in the low byte). Acks may come in any order, and `e_ack_valid` is always accepted, so the slice gives no back-pressure on acks. An ack is applied only when its entry is below `TRACKER_ENTRIES`, is live, has been sent east and not yet acked, and its check byte matches. Every other ack is dropped and counted in `ACK_DROPPED`, and acks that arrive while the `clk` domain is in reset are ignored and not counted.

Bit 90 of `e_req_hdr` is the poison bit of a beat. It is set when the header carried `poison`, or when the write buffer copy of that beat had an error that the SEC-DED code could not correct. The controller must store such a beat as poisoned and still ack the write. Only the poison bit may differ between the headers of the two beats of one write.

The slice sustains one 64-byte line every two cycles (33.6 GB/s) as long as the commit round trip, from the transfer of beat 0 to the cycle in which its ack is presented, stays at or below 383 cycles, and no stream waits at its limit. A header that waits at its stream's limit holds back every header behind it. At a limit of 1 each header of the stream waits for the completion of the write before it, a whole commit round trip, so a stream at limit 1 with frequent headers slows every stream behind it.

Test
----

The slice has full muxed-D scan in 16 chains, four in each of four stagger groups. The TAP and `TESTCFG`, which set up the test, and the reset synchronizers are not scanned. Release 1.4 has ten more scan flops than the earlier releases, eight in chain 2 and two in chain 0, so that its chains 0 and 2 hold 1,825 and 1,831 flops and its group 0 holds 7,300 (25.9%).

============ ======== ============== ========== ==============================================
Mode         `clk`    `TESTCFG`      `scan_en`  Group clocks
============ ======== ============== ========== ==============================================
`func`       0.952 ns 0b00           0          `clk` directly
shift        10 ns    0b11           1          Group g behind a delay line of g steps
capture      10 ns    0b11           0          `clk` directly
============ ======== ============== ========== ==============================================

Bit 0 of `TESTCFG` is test mode and bit 1 is stagger on. With test mode set the `hclk` domain runs on group 0's clock. In shift all clock gates are open, because their test enables are tied to `scan_en`. In capture the gates follow their enables, so a flop behind a closed gate keeps its value. In functional operation `TESTCFG` must be 0, which `trst_n` sets, and you must tie `scan_en` and `scan_in` low.

Protocol
~~~~~~~~

1. Stop `clk` low and hold `hclk` low. Keep `rst_n` and `hresetn` high for the whole test.
2. Load `TESTCFG` through the TAP. Shift the instruction 1000 into the 4-bit instruction register, then shift 0b11 into the 2-bit data register, least significant bit first. The outputs change in Update-DR. The IR captures 0b0001, and `TESTCFG` captures its current value in Capture-DR, so a second scan reads it back.
3. With `clk` held low for at least 20 ns (one skipped pulse) before and after the change, set `scan_en` high.
4. Shift at 100 MHz. A chain of n flops takes n + 2 cycles, for its head and tail registers, so a full load of the longest chain (1,823 flops, 1,831 in release 1.4) takes 1,825 cycles (1,833 in release 1.4).
5. Stop `clk` for 20 ns, set `scan_en` low, wait 20 ns and give the capture pulses at 10 ns, with `scan_in` low.
6. Stop `clk` for 20 ns, set `scan_en` high, wait 20 ns and unload while you load the next pattern.
7. To leave test mode, stop `clk`, set `scan_en` low and clear `TESTCFG` by a TAP load of 0 or by `trst_n`.

The clock stop around every change of `scan_en` is required because the group clock muxes change over when `scan_en` changes. At SS the delayed edge of group 3 comes after the 5 ns high phase of `clk`, so a change while `clk` runs gives that group an extra or a lost edge. No timing analysis can see this. The scan shift simulation of the final netlist follows this protocol and passes, and its variant with `clk` running across the changes of `scan_en` fails, as it should. The interface specification, section Scan, and the design plan, section Stagger groups and scan, give the reasons in full.

Stagger groups
~~~~~~~~~~~~~~

Every scan flop is in one of four groups. Each chain starts at a head register in group 0 behind its `scan_in` bit and ends at a tail register in group 0 in front of its `scan_out` bit, and in between stays in its own group. In groups 1 to 3 the head of a group g chain feeds its first flop through a data delay line of g + 1 steps, so the data changes after the group's delayed edge.

====== ======== ========== ======= ====================== ======================
Group  Chains   Scan flops Share   Clock delay in shift   Data delay at the head
====== ======== ========== ======= ====================== ======================
0      0 to 3   7,290      25.8%   none                   none
1      4 to 7   6,954      24.6%   1 step                 66 cells
2      8 to 11  6,936      24.6%   2 steps                99 cells
3      12 to 15 7,038      24.9%   3 steps                132 cells
====== ======== ========== ======= ====================== ======================

The earliest edge of group g must come at least 1 ns after the latest edge of group g-1 at both corners. The stagger report (`make stagger-report`) measured the final layout as follows.

====== ==================== ==================== ====================
Corner Groups 0 and 1 (ps)  Groups 1 and 2 (ps)  Groups 2 and 3 (ps)
====== ==================== ==================== ====================
SS     2247.4               2318.8               2292.6
FF     1103.7               1138.8               1119.2
====== ==================== ==================== ====================

Reading the group map
~~~~~~~~~~~~~~~~~~~~~

The group map `stagger_group_map.tsv` lists every scan flop with its chain, position, group and polarity. It is a tab-separated file. Lines that begin with `#` are comments, which give the DEF that the chains were traced from with the first 16 hex digits of its SHA-256, a map id, the flops and chains of each group, and for each chain its group, its length, the delay cells at its head and the polarity of `scan_out` against `scan_in`. The hash in the hand-off map, c22ea2f56d476a75, is that of the final DEF from which the pins above were counted, so the map belongs to this layout.

The body has a header line and the columns below. Each chain has a `head` row, rows 0 to n-1 for its scan flops, a `tail` row and an `out` row, in that order from `scan_in` to `scan_out`. The map has 28,218 scan flop rows in all, and release 1.4's map 28,228.

=========== ========================================================================================
Column      Meaning
=========== ========================================================================================
chain       Chain 0 to 15, which is also the bit of `scan_in` and `scan_out`
position    `head`, a position from 0 (the flop next to the head) to n-1, `tail`, or `out` for the pin
group       Stagger group of the stage. Heads, tails and pins are in group 0
polarity    `same` or `inverted`, what the stage holds against the bit that entered `scan_in`
instance    Instance name in the flat final netlist, or `scan_out[c]` on the `out` row
=========== ========================================================================================

To load a value into the flop at position p, you drive it on `scan_in` at the (p + 2)th shift edge counted back from the last edge of the load, inverted when its polarity is `inverted`. The last edge loads the head. To unload, `scan_out` shows the tail first, and the value that the flop at position p captured appears after n - p shift edges. It is inverted at the pin when exactly one of the flop's polarity and the `out` row's polarity is `inverted`. These are the rules that the scan shift simulation uses against the map.

IDCODE and TAP output
~~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE Std 1149.1 and reports IDCODE 0x14B41001. The manufacturer field (bits 11 to 1) is 0, and the interface specification asks for it to be set at chip integration. The value is a parameter of the TAP and not a port, so in the hardened slice every copy reports the same IDCODE, and another value needs a new layout. `tap_tdo` changes on the falling edge of `tck` and is low outside Shift-IR and Shift-DR. The slice has no output enable for it, so your TAP multiplexing must give the inactive state that the standard asks for.

Power
-----

The slice is fed from bumps at 50 um pitch on M9, with centres at (25 + 50i, 25 + 50j) um from the slice origin, VDD where i + j is even and VSS where it is odd. Each bump feeds the M9 straps of its net that lie under its 16 um pad, at the bump's centre line, and these feed points are the voltage sources of the IR analysis and of sign-off. The table gives each bump's net and the number of its feed points.

========== ========= ========= ========= ========= ========= =========
y (um)     x = 25    x = 75    x = 125   x = 175   x = 225   x = 275
========== ========= ========= ========= ========= ========= =========
125        VDD, 3    VSS, 4    VDD, 3    VSS, 3    VDD, 3    VSS, 4
75         VSS, 3    VDD, 3    VSS, 3    VDD, 4    VSS, 3    VDD, 3
25         VDD, 3    VSS, 4    VDD, 3    VSS, 3    VDD, 3    VSS, 4
========== ========= ========= ========= ========= ========= =========

That is 18 bumps with 28 VDD and 31 VSS feed points. The grid runs from the M9 and M8 straps (1.6 um wide, 5.4 um a net) through M7 (10.8 um pitch), M6 and M5 (5.4 um) and M3 (10.8 um) to the M1 and M2 rails. The SRAMs' M4 supply bars are tied to the M5 straps.

The chip's bumps must follow this pattern over each copy. A copy whose bumps do not fall at these positions from its origin, each with the net given here, does not get the feed points that were analysed, and its drop must be solved again. Note that the die width of 292.680 um is not a multiple of 50 um, so copies abutted in a row cannot all keep the pattern.

Static drop of the slice
~~~~~~~~~~~~~~~~~~~~~~~~

Two workloads were analysed at the typical corner (TT, 0.70 V, 25 C) with the parasitics extracted from the routed layout. The functional workload is back-to-back full-line writes at 1.05 GHz from the bench's sustained run on the routed netlist. The shift workload is the scan shift simulation on the routed netlist at 100 MHz, with every clock gate open. The slice's own analysis counts the SRAMs at their budget figures, and sign-off takes their Liberty power, which is higher. All figures in the table are estimates, because the SRAM models are typical-only.

========================== ================ =========== =================== ===================
Workload                   SRAM power       Power (mW)  VDD                 VSS
========================== ================ =========== =================== ===================
Functional, sign-off       Liberty          97.42       12.7 mV, 1.81%      13.4 mV, 1.92%
Functional, own analysis   Budget figures   77.22       9.83 mV, 1.40%      12.78 mV, 1.83%
Shift, own analysis        Budget figures   14.89       1.39 mV, 0.20%      1.55 mV, 0.22%
========================== ================ =========== =================== ===================

The functional workload is the heavier one. In the sign-off run the worst VDD drop lies at the write buffer SRAM `u_write_buffer.bank1_slice_4.ram` (154.588, 23.328) and the worst VSS drop at `rebuffer13666` (28.701, 21.06), both near the south edge. At 0.70 V the sign-off power is a current of about 139 mA for each copy (estimate). The power document (Power and IR drop), sections Results and Sign-off's power and IR checks, gives the breakdown.

Share left to the die-level grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop must stay within 3% of the supply on each rail at 1.25 times the power of the heavier workload. The slice's drop counts from its bump feed points, and the drop of the die-level grid, from the supply to those bumps, adds to it. The table takes the sign-off figures of the functional workload, which are the higher ones, and scales them by 1.25, since a static drop scales with the current. These shares are estimates for the same reason as the drops.

====== ================== ================ ======================= ==================================
Rail   Slice, workload    Slice, x 1.25    Left of 3%, x 1.25      Left of 2.4%, at the workload
====== ================== ================ ======================= ==================================
VDD    1.81% (12.7 mV)    2.26% (15.8 mV)  0.74% (5.2 mV)          0.59% (4.1 mV)
VSS    1.92% (13.4 mV)    2.40% (16.8 mV)  0.60% (4.2 mV)          0.48% (3.4 mV)
====== ================== ================ ======================= ==================================

The die-level grid must meet these shares at every bump of every copy with all twelve copies drawing their current at once. The drop is static, so the stagger of the shift groups and the peak current of a clock edge are not seen, only the typical corner was analysed, and current density was not checked, since ASAP7 gives no limit for it.

Hand-off views
--------------

`make handoff` writes the views of release 1.2 into `build/handoff/1.2/` from the clock ECO's database, and `make handoff HANDOFF_RELEASE=1.1` or `1.0` those of release 1.1 or 1.0 into `build/handoff/1.1/` or `build/handoff/1.0/`. The views were not built or opened for this guide. The pin counts above were taken from the final routed DEF with a script, and the other figures come from the project's documents, the run record and the hand-off files.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - View
     - How it is made
   * - `kaersutite_ha.gds`
     - Layout
     - The final GDS of the flow. Sign-off's DRC and LVS passed on the final GDS of this layout
   * - `kaersutite_ha.lef`
     - Abstract
     - OpenROAD's `write_abstract_lef` on the final routed database
   * - `kaersutite_ha_func_ss.lib`, `kaersutite_ha_func_ff.lib`
     - Timing models
     - OpenROAD's `write_timing_model` in `func` mode, each corner in an OpenROAD run of its own, from the functional
       constraints without `set_driving_cell`
   * - `kaersutite_ha.v`
     - Netlist
     - The flat netlist written from the final routed database
   * - `kaersutite_ha_ss.spef`, `kaersutite_ha_ff.spef`, `kaersutite_ha_tt.spef`
     - Parasitics
     - The parasitics of the routed layout, one file for each corner. ASAP7 has one set of extraction
       rules, so all three rest on the same rules
   * - SDC of `func`, shift and capture
     - Constraints
     - Copies of the constraints of the three modes
   * - `stagger_group_map.tsv`
     - Scan
     - Copy of the group map, traced from the final DEF
   * - `ir_functional.txt`, `ir_shift.txt`
     - IR drop
     - Copies of the slice's own IR results of the two workloads

The timing models are written without `set_driving_cell`, so their input arcs follow the transition of your own driver, not the `BUFx4_ASAP7_75t_R` of the slice's constraints. They cover `func` only. To time shift and capture at chip level you use the netlist, the parasitics and the constraints of those modes. In the constraints, each port budget counts from the reference register described in Port budgets, which the constraints find on the slice's own netlist and clock tree.

The scan shift simulation, the four-state check and equivalence checking ran on the final netlist of this layout, and equivalence checking proved it equal to the RTL.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

`make handoff` also times 62 ports of the four interface groups on the flat routed layout, with the same driver-free constraints and budgets as the models, and compares each setup and hold requirement and each clock-to-output with the model (`model_compare_ss.txt`, `model_compare_ff.txt`, 124 figures at each corner). The largest differences on the final layout (commit fce221f, rebuilt by `make signoff`) are given below, in ps.

========= ================ ========================= ================ =========================
Group     SS inputs        SS clock-to-output        FF inputs        FF clock-to-output
                           (model, derated)                           (model, derated)
========= ================ ========================= ================ =========================
`w_*`     0.011            40.9, 0.76                1.85             21.7, 0.47
`e_*`     0.012            40.7, 0.71                0.052            24.0, 0.42
`ahb_*`   0.014            23.8, 0.43                0.008            11.1, 0.18
TAP       0.006            13.0, 0.29                0.003            6.2, 0.08
========= ================ ========================= ================ =========================

The setup and hold checks of the models already contain the slice's derates. The clock-to-output arcs do not, so you must put the cell delay derates of the slice (0.95 early, 1.05 late) on each model instance and add no derate to its checks. Without them a model reads the late clock-to-output early and the early one late, by up to 41 ps at SS, which is optimistic for both setup and hold at chip level. The one FF hold figure of 1.85 ps (`w_cpl_ready`) is stricter in the model than on the flat layout.

You must time the models with propagated clocks. With ideal clocks the timer takes the model's clock tree delay out of every arc, which moved the figures by 170 to 540 ps. The models leave out the exceptions written with `-through` or `-to`, that is, the bounds between `clk` and `hclk` and on `scan_out`, and none of the compared ports depends on them. Six AHB inputs are untimed in `func`, in the model as on the flat layout, because the slave never reads them (`ahb_hburst[0]`, `ahb_hburst[2]`, `ahb_hprot[0]`, `ahb_hprot[3]`, `ahb_htrans[0]` and `ahb_hwdata[31]`).

Estimates
~~~~~~~~~

The SRAMs have a typical view only, and the figures below rest on it. Each is an estimate.

- Every path through an SRAM, in the flat sign-off timing at SS and FF and in any analysis with the netlist and parasitics, uses the typical SRAM view with twice the cell derate (10% early and late in place of 5%). The timing models are written with the same view.
- Every power figure that includes the SRAMs, with their budget figures (2 mW for each 256x32 and 3 mW for each 256x64 accessed in every cycle, 0.1 mW idle) or with their Liberty power (1.345 pJ for each edge of `clk` and 0.129 mW of leakage), the current of each copy derived from it, and the two IR results.
- The slice's static drop on both rails and the share of the 3% limit left to the die-level grid.
