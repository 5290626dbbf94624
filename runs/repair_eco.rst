Completion queue and configuration transfer ECO of release 1.4
===============================================================

Release 1.4 is release 1.3's routed layout after a second functional ECO, which repairs two faults of every earlier release (design review, rows Q1 and Q2). A ready completion could wait behind queue slots of streams with nothing to complete, because every applied ack queued its stream. And ``hresetn`` changed the configuration transfer's held registers and request at its first edge, while the ``clk`` side could still be loading them. The RTL repair is ``eco/repair.patch``, applied after ``eco/limit.patch`` and the test patch ``eco/repair_tests.patch`` to copies under ``build/repair/source`` (``make repair-source``), so that ``rtl/``, ``tb/`` and ``model/`` keep release 1.2's files. Both patches also apply to release 2.0's files, which release 2.0 does not take.

The figures here come from the ECO at commit d9f4cd2 (log ``8_limit_eco.log`` of the variant ``repair``), in the project's build and in the clean clone of the run record `Release 1.4: clean sign-off run`_, which wrote the same final DEF (md5 6c277e30). That commit mends three faults that the first sign-off run found in the ECO: new registers named with bare brackets, hold in capture on the new CSR cones, and the names of the cone report (see the run record).

.. _`Release 1.4: clean sign-off run`: release_1_4.rst

The RTL repair
--------------

In ``ha_completion`` a register ``commit_first`` takes, at the ack stage, whether the acked entry has no older uncommitted write (its ``older`` count is 0). The queue push is the old push gated by ``commit_first`` or by a pop of the committing stream in the same cycle. A write whose only older uncommitted write commits one cycle before it is not flagged, but its stream is then queued already. In ``ha_csr``, ``hresetn`` leaves the request alone while the ``clk`` domain runs and clears the held registers only when the acknowledge is back, and the request is cleared only while both domains are in reset, after which the held registers wait two more ``hclk`` cycles (two registers, ``drain_wait``). A simulation-only check fails a run whose held data change while the ``clk`` side owes a load.

Two other forms were tried in simulation and left: a flag taken at the commit stage from the entries' counts, which puts a reduction over 200 entries in front of the push, and, for the transfer, a blanking time of 12 ``clk`` cycles after ``rst_n``, which answered reads right after ``rst_n`` with ERROR and failed ``+test=reset_cross`` (the interface specification asks for a normal response there).

Cones
-----

``scripts/eco_cones.py`` runs in a second mode for this ECO: it compares release 1.3's routed netlist itself with the patched synthesis, reads SRAM buses bit by bit, names registers without the cell type that synthesis appends, and builds each new cone down to nets of the layout with the same function on the 5,120 random vectors, or to the inputs of registers that did not change. It found 41 changed endpoints, all in ``ha_csr`` (the 32 limit clock gates, ``ingress_en_q``, ``issue_en_q``, ``inject_pending``, ``clear_pending``, ``transfer_req``), and three new registers, and built 65 cells for the CSR side.

A synthesized cone for the queue flag failed the slice's timing, because it read nets of the completion block that sit on its 11 to 30 ps paths, with long wires:

========================================================== ========================== ===============
Queue part of the ECO (project build)                      Router's worst setup, func Violating ends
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

``eco/repair_queue.py`` therefore builds the queue's cone by hand: a decoder of the acked entry from the ack registers, with one inverter on each register output, two AND4 of the ``older`` register outputs and one AND4 for each entry beside that entry's registers, an OR tree grouped by place, the flag register on ``commit_valid``'s clock, and one AND2 that gates the input of the old push's first gate that carries the queued term, found by simulating that gate. The cone search checks its cone and the found ones together against the patched synthesis on every endpoint (725 cells merged), and fails when one moved load is left out (``make repair-cones-bad-input``: 222 endpoints differ).

The layout script
-----------------

``eco/limit_eco.tcl`` runs with ``eco/repair.mk``: the cones in (790 cells, 42 pins moved), 74 cells that then drove nothing removed, each new cell placed at its anchor or at the median of its neighbours with fill and decap taken out in windows of 4 by 1.2 um and every other cell locked, a repair on placed wires of the new cells only (904 cells after it), incremental global and detailed routing of 2,587 nets, the repair on extracted wires with a hold margin of 40 ps in func, fill again. The repair on placed wires and the anchors are new settings of the script, which leave release 1.3's ECO as it was.

========================== ==============================================================================
Change against release 1.3 Cells
========================== ==============================================================================
Added                      923: 725 of the queue's cone, 65 of the CSR's, 133 buffers of the repairs
Removed                    74, which drove nothing once their loads had moved (the frozen check excepts them)
Moved or resized           None of release 1.3's cells
New registers              ``u_completion.commit_first``, ``u_csr.drain_wait[0]`` and ``[1]``, without scan
Thresholds of added cells  762 RVT, 110 LVT, 51 SLVT
========================== ==============================================================================

Detailed routing ended with 0 violations, and the DRC check of the final wiring found 0. In the router's extraction the worst func setup at SS is +4.9 ps on the tracker's search path ``header_head[33]`` to ``entry[80].pred[5]``, which the ECO does not touch and which read +8.3 ps in release 1.3, and hold at FF is +8.5 ps. Standard-cell leakage at TT is 0.85% above release 1.2's (``make repair-leakage``), against a bound of 1%.

Empty turns after pops: test and ECO trials
-------------------------------------------

After the clean run, a review of the queue's same-cycle cases built the test ``cpl_turns`` (in ``eco/repair_tests.patch``, run alone): streams 1 to 31 each hold a ready completion P, an unacked write Q and a write R, the channel is released at a planned cycle, R of stream s is acked s cycles later less an offset of 0 to 6, and X of stream 0, with no predecessor, is acked right after the last R. At offset 3 each R is applied in the cycle in which its stream is popped, so the push in the pop cycle queues 31 streams with nothing ready, and X completes in cycle 1481 after its ack in cycle 1447, 24 cycles after its bound with the channel idle. Release 1.3's RTL misses by 23 to 24 cycles at offsets 0 to 3. Both tracker sizes give the same.

An exact flag removes the push in the pop cycle: at the ack stage it also counts the commit of that cycle, when that commit is of the same stream and its own flag is set. In the project's simulator, with the patches applied to copies, the 12 runs, the four new tests and 48 more runs with other seeds pass with it, ``cpl_turns`` among them with 4 cycles to spare, at 200 and 224 entries. As an ECO on release 1.3's database it did not close in seven trials (project build, ``eco/repair_queue.py`` adapted for each trial, the ECO as above, router timing at SS):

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

Every form matched the patched synthesis on every endpoint in the cone search. The layout's same-stream and younger terms arrive late, behind the buffer tree of ``commit_stream`` to 200 entries, and new loads on them or on the entries' stream registers slow the pick, which had 10 to 20 ps to spare. The repair then reaches for SLVT cells, 117 to 189 of them, which takes leakage past the bound. Release 1.4 keeps the form of commit d9f4cd2, whose final DEF the project rebuilt afterwards (md5 6c277e30), and the miss stands as an open item.

Not checked or open
-------------------

- ``cpl_turns`` fails on release 1.4: a completion behind streams queued again in their pop cycle comes 24 cycles after its bound, which misses the requirement's 8 cycles.
- The three new registers are not on a scan chain, so their stuck-at faults are not tested in scan, and the shift simulation does not reach them. The chains, groups and stagger map are release 1.3's.
- The random vectors cannot tell a rare function from 0, such as an entry's ack check, so the cones do not reuse such nets. The proof of the layout against the patched RTL is what holds the result equal.
- The trials in the table ran on earlier forms of the RTL patch and of the script; only the last form is committed.
