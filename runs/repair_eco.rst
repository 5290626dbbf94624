Completion queue and configuration transfer ECO of release 1.4
===============================================================

Release 1.4 is release 1.3's routed layout after a second functional ECO, which repairs two faults of every earlier release (design review, rows Q1 and Q2). A ready completion could wait behind queue slots of streams with nothing to complete, because every applied ack queued its stream. And ``hresetn`` changed the configuration transfer's held registers and request at its first edge, while the ``clk`` side could still be loading them. The RTL repair is ``eco/repair.patch``, applied after ``eco/limit.patch`` and the test patch ``eco/repair_tests.patch`` to copies under ``build/repair/source`` (``make repair-source``), so that ``rtl/``, ``tb/`` and ``model/`` keep release 1.2's files. Both patches also apply to release 2.0's files, which release 2.0 does not take.

Release 1.4 was first built at commit d9f4cd2 with a queue flag that missed one case (section Empty turns after pops), and from commit 1b23a4d with an exact flag, whose cone commit 5d5820a changed after a first clean run. The figures here come from the ECO at commit 5d5820a (log ``8_limit_eco.log`` of the variant ``repair``) in the clean clone of the run record `Release 1.4 with the exact queue flag: clean sign-off run`_, which wrote the same final DEF (md5 a3a8da7d) as a trial build of that commit in a copy of the project's build. The figures of the first form stand in the run record `Release 1.4: clean sign-off run`_.

This ECO adds its ten registers as plain flops. From commit 51a2f67 it writes the variant ``repair_functional``, and a scan ECO on that database chains the ten and makes release 1.4's layout (run record `Release 1.4 with full scan: scan ECO and sign-off run`_).

.. _`Release 1.4 with the exact queue flag: clean sign-off run`: release_1_4_flag.rst
.. _`Release 1.4: clean sign-off run`: release_1_4.rst
.. _`Release 1.4 with full scan: scan ECO and sign-off run`: release_1_4_scan.rst

The RTL repair
--------------

In ``ha_completion`` two registers take, at the ack stage, whether the acked entry has no older uncommitted write (``commit_first``, its ``older`` count is 0) and whether it has at most one (``commit_second``). At the commit stage the write readies a run when ``commit_first`` holds, or when ``commit_second`` holds and the commit of the cycle before was of the same stream and readied a run itself; two registers hold that commit's readiness and stream (``last_ready``, ``last_stream``). A write that readies a run has no older uncommitted write, so that commit's write is then the one older uncommitted write of this one, and the flag is exact. The queue push is the old push gated by it, also in the cycle in which the stream is popped. In ``ha_csr``, ``hresetn`` leaves the request alone while the ``clk`` domain runs and clears the held registers only when the acknowledge is back, and the request is cleared only while both domains are in reset, after which the held registers wait two more ``hclk`` cycles (two registers, ``drain_wait``). A simulation-only check fails a run whose held data change while the ``clk`` side owes a load.

Two other forms were tried in simulation and left: a flag taken at the commit stage from the entries' counts, which puts a reduction over 200 entries in front of the push, and, for the transfer, a blanking time of 12 ``clk`` cycles after ``rst_n``, which answered reads right after ``rst_n`` with ERROR and failed ``+test=reset_cross`` (the interface specification asks for a normal response there).

Cones
-----

``scripts/eco_cones.py`` runs in a second mode for this ECO: it compares release 1.3's routed netlist itself with the patched synthesis, reads SRAM buses bit by bit, names registers without the cell type that synthesis appends, and builds each new cone down to nets of the layout with the same function on the 5,120 random vectors, or to the inputs of registers that did not change. It found 41 changed endpoints, all in ``ha_csr`` (the 32 limit clock gates, ``ingress_en_q``, ``issue_en_q``, ``inject_pending``, ``clear_pending``, ``transfer_req``), and two new registers, and built 67 cells for the CSR side.

A synthesized cone for the queue flag failed the slice's timing in the first form's trials, because it read nets of the completion block that sit on its 11 to 30 ps paths, with long wires:

========================================================== ========================== ===============
Queue part of the ECO, first form (project build)          Router's worst setup, func Violating ends
========================================================== ========================== ===============
Flag reduced at the commit stage, synthesized cone         -901 ps                    677
Flag at the ack stage with the same-cycle decrement        -563 ps                    1,209
Flag at the ack stage from the counts alone, synthesized   -108 ps                    1,059
Same, with the push's terms kept as nets and buffered      -521 to -541 ps            1,938 to 1,968
Hand-built cone, cells at their medians                    -370 ps                    585
Hand-built, cells anchored beside the registers            -447 ps                    240
Same, repaired on placed wires first                       -117 ps                    204
Same, the flag gating one input of the old push's gate     +4.9 ps                    0
========================================================== ========================== ===============

``eco/repair_queue.py`` therefore builds the queue's cone by hand: a decoder of the acked entry from the ack registers, with one inverter on each register output and the decoded lines at the median of their loads; for each entry, beside its registers, one AND2 of its two decoded lines, an AND4 and an AND3 of the ``older`` register outputs, and the two terms (an AND4 with bit 0 for a count of 0, an AND3 for a count of at most 1); two OR trees grouped by place; the two flag registers on ``commit_valid``'s clock behind a chain of six buffers; the registers ``last_ready`` and ``last_stream``, with one inverter on each ``commit_stream`` register output feeding both ``last_stream`` and the stream compare, and the ready term beside ``commit_valid``; and one AND2 that gates the old push's first gate at its two pins of ``commit_valid``, found by simulating that gate. ``last_ready`` takes the slice's reset from the layout's reset net nearest to it. The cone search checks its cone and the found ones together against the patched synthesis on every endpoint (1,233 cells merged), and fails when one moved load is left out (``make repair-cones-bad-input``).

The clock chain delays the two flags' clock by 185 ps at SS (arrival 1,225 ps against ``commit_valid``'s 1,040 ps, router's timing on the final database), so that their reductions, which run from the ack registers at the east edge to entries across the tracker and back, get part of the commit stage's slack. Without the chain the flags' paths through the push gate had 287 ps in hand (second trial below); with it they keep 135 ps, on ``slot[0].stream[1]``. The short paths from the ``older`` registers into the reductions then need hold buffers.

The layout script
-----------------

``eco/limit_eco.tcl`` runs with ``eco/repair.mk``: the cones in (1,300 cells, 43 pins moved), 74 cells that then drove nothing removed, each new cell placed at its anchor or at the median of its neighbours with fill and decap taken out in windows of 4 by 1.2 um and every other cell locked, a repair on placed wires of the new cells only without SLVT cells (1,411 cells after it), incremental global and detailed routing of 3,104 nets, the repair on extracted wires with a hold margin of 40 ps in func and release 1.3's cells locked in place, fill again. The repair on placed wires, the anchors, the bar on SLVT cells in that repair and the locked cells in the routed repair are settings of the script that leave release 1.3's ECO as it was.

========================== ==============================================================================
Change against release 1.3 Cells
========================== ==============================================================================
Added                      2,240: 1,228 of the queue's cone (8 registers and 6 clock buffers among them),
                           67 of the CSR's (2 registers), 848 hold buffers and 97 buffers of the repairs
Removed                    74, which drove nothing once their loads had moved (the frozen check excepts them)
Moved or resized           None of release 1.3's cells
New registers              ``u_completion.commit_first``, ``commit_second``, ``last_ready``,
                           ``last_stream[0]`` to ``[4]``, ``u_csr.drain_wait[0]`` and ``[1]``, without scan
Thresholds of added cells  2,049 RVT, 175 LVT, 16 SLVT
========================== ==============================================================================

Detailed routing ended with 0 violations, and the DRC check of the final wiring found 0. In the router's extraction the worst func setup at SS is +4.1 ps and hold at FF +8.2 ps. Standard-cell leakage at TT is 0.63% above release 1.2's (``make repair-leakage``), against a bound of 1%.

Empty turns after pops: test and ECO trials
-------------------------------------------

In the first form (commit d9f4cd2) ``commit_first`` alone gated the push, and a stream popped in the cycle of a commit was queued again whatever that commit readied. After that form's clean run, a review of the queue's same-cycle cases built the test ``cpl_turns`` (in ``eco/repair_tests.patch``, run alone, and since commit 727ce0a also in the run ``backpressure``): streams 1 to 31 each hold a ready completion P, an unacked write Q and a write R, the channel is released at a planned cycle, R of stream s is acked s cycles later less an offset of 0 to 6, and X of stream 0, with no predecessor, is acked right after the last R. At offset 3 each R is applied in the cycle in which its stream is popped, so the push in the pop cycle queues 31 streams with nothing ready, and X completes in cycle 1481 after its ack in cycle 1447, 24 cycles after its bound with the channel idle. Release 1.3's RTL misses by 23 to 24 cycles at offsets 0 to 3. Both tracker sizes give the same.

A first exact flag removed the push in the pop cycle: at the ack stage it also counted the commit of that cycle, when that commit was of the same stream and its own flag was set, through each entry's compare of its stream with the committing one. In the project's simulator, with the patches applied to copies, the 12 runs, the four new tests and 48 more runs with other seeds passed with it, ``cpl_turns`` among them with 4 cycles to spare, at 200 and 224 entries. As an ECO on release 1.3's database it did not close in seven trials (project build, ``eco/repair_queue.py`` adapted for each trial, the ECO as above, router timing at SS):

=============================================================== ============ ======================== ============
Form of the flag in the layout                                  Worst setup  Where                    Leakage, TT
=============================================================== ============ ======================== ============
Push in the pop cycle gated by the pick's last ordinal          -360.6 ps    the push gate            not measured
Flag with the layout's per-entry younger term                   -167.6 ps    flag register            not measured
Flag with the layout's same-stream nets, OR tree                -81.2 ps     flag register            +2.02%
Stream of the acked entry selected by the ack decode            -411.2 ps    pick path, DRC 2,328     +3.88%
Same, first gates beside the entries' registers                 -195.7 ps    pick path (loaded stream +3.80%
                                                                             registers)
Same-stream nets in AND-OR gates of three entries               -50.5 ps     next_committed (loaded   +1.91%
                                                                             same-stream nets)
Same, gates beside the same-stream drivers                      -29.2 ps     an entry's older count   +2.04%
Same, with a buffer beside each same-stream driver              -44.7 ps     flag register            +2.24%
=============================================================== ============ ======================== ============

Every form matched the patched synthesis on every endpoint in the cone search. The layout's same-stream and younger terms arrive late, behind the buffer tree of ``commit_stream`` to 200 entries, and new loads on them or on the entries' stream registers slow the pick, which had 10 to 20 ps to spare. The repair then reaches for SLVT cells, 117 to 189 of them, which takes leakage past the bound.

Exact flag with the stream compare at the commit stage
------------------------------------------------------

The form of commit 1b23a4d (section The RTL repair) reads no net of the entries beyond their ``older`` registers: the ack stage builds a second reduction, of a count of at most 1, beside the first, and the stream compare moves to two registers of the commit stage. With it the 12 runs and the three tests of the patch passed in the project's simulator on the patched copy, and 24 more runs (``backpressure``, ``acks``, ``ordering`` and ``workload`` at seeds 2 to 7), ``cpl_turns`` and ``cpl_stall`` also at 224 entries; ``cpl_turns`` ends 4 cycles inside its bound at every offset. Five trials of the ECO on release 1.3's database, in a copy of the project's build (router timing at SS after the repair on extracted wires, leakage by ``make repair-leakage``):

=================================================================== ============ =========== ====== ========= =====
Form of the cone and the ECO                                        Before the   Worst setup SLVT   Leakage,  Cells
                                                                    routed       after       cells  TT        of 1.3
                                                                    repair                   added            moved
=================================================================== ============ =========== ====== ========= =====
Two reductions, decoded lines beside the ack registers              -96.3 ps     +3.4 ps     94     +1.49%    7
One ack decode per entry, decoded lines at their loads' median      -72.6 ps     +3.6 ps     102    +1.64%    1
Flags clocked through four buffers, 1.3's cells locked in repair    -137.8 ps    +3.8 ps     62     +1.30%    0
Six buffers                                                         -129.0 ps    +3.4 ps     76     +1.32%    0
Six buffers, no SLVT cells in the repair on placed wires (1b23a4d)  -117.9 ps    +3.6 ps     30     +0.74%    0
Same, one inverter on each ``commit_stream`` output (5d5820a)       -96.8 ps     +4.1 ps     17     +0.63%    0
=================================================================== ============ =========== ====== ========= =====

Each trial matched the patched synthesis on every endpoint in the cone search. In the first two, the repair on placed wires spent most of the SLVT cells on the decoded lines and the two reductions, whose paths run from the ack registers at the east edge to entries across the tracker and back to the flags; the router's repair moved cells of release 1.3 by a site as it legalized its buffers. Four buffers gave the reductions 127 ps (flag clock arrival 1,167 ps against ``commit_valid``'s 1,040 ps at SS), with 170 ps left on the flags' paths to the queue, and six gave 185 ps; 254 to 737 hold buffers then pad the short paths from the ``older`` registers. Barring SLVT cells from the repair on placed wires took leakage under its bound, and the repair on extracted wires closed setup with 29 SLVT cells of its own; with the clock buffers given names of their own that form gave the same figures. Its clean run (run record of release 1.4 with the exact queue flag) then read func setup at SS +8.8 ps against the goal of 10 ps, on ``commit_stream[4]`` to entry 192's ``older[3]``, the entries' same-stream compare: the cone loaded each ``commit_stream`` register output with an inverter and a compare gate, which the repair had sized up to XNOR2x2. With one inverter feeding both, the last form, sign-off's slack check read +12.4 ps over all scenes on the trial build.

Not checked or open
-------------------

- The ten new registers are not on a scan chain, so their stuck-at faults are not tested in scan, and the shift simulation does not reach them. The chains, groups and stagger map are release 1.3's.
- The flags' clock chain is not balanced against the tree: its delay is what the router's timing and sign-off's read at each corner, and the flags' paths in and out of it are timed with it, but no check bounds the chain itself.
- The random vectors cannot tell a rare function from 0, such as an entry's ack check, so the cones do not reuse such nets. The proof of the layout against the patched RTL is what holds the result equal.
- The trials in the tables ran on earlier forms of the RTL patch and of the script; only the last form is committed, and the first form at commit d9f4cd2.
