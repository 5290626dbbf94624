Release 1.4: clean sign-off run
===============================

Release 1.4 is release 1.3's routed layout after the completion queue and configuration transfer ECO (run record `Completion queue and configuration transfer ECO of release 1.4`_). A fresh clone of the repository, with ``build/`` linked to an empty folder, built releases 1.0 to 1.3 at commit efe06fb (``make release-1.0-layout``, ``release-1.2-layout``, ``release-1.3-layout``, 02:58 to 03:30 UTC), then took each later commit by ``git pull`` and built release 1.4's layout again (``make release-1.4-layout``), and ran ``make -k -j 2 signoff-repair-command repair-own SIGNOFF_REPAIR_ARGS=--record`` with 8 threads. Commits after efe06fb changed the ECO scripts that release 1.3 shares, so the clone kept releases 1.0 to 1.3 as built at efe06fb; release 1.3's ECO rebuilt in the project's build at commit d9f4cd2 gave the same final DEF (2e05b2d6). The first sign-off run found three faults of the ECO, which commit d9f4cd2 mends; the second run, on the layout of d9f4cd2, is the release's.

.. _`Completion queue and configuration transfer ECO of release 1.4`: repair_eco.rst

Layout stages
-------------

=============================== ============================================================================
Stage                           Result
=============================== ============================================================================
Release 1.0                     synthesis to the routed ECO and GDS, final DEF md5 988f824b, byte for byte
                                the project's
Releases 1.1 to 1.3             leakage ECO, clock ECO and stream limit ECO, final DEFs md5 eff21f3c,
                                5344515d and 2e05b2d6, byte for byte the project's
Patches and synthesis           ``eco/limit.patch``, ``eco/repair_tests.patch`` and ``eco/repair.patch``
                                applied to copies of the RTL, model and bench; the patched RTL synthesized
                                with the slice's script
Cones                           725 hand-built cells for the queue, 41 changed CSR endpoints with 65 cells,
                                three new registers; checked against the patched synthesis on every endpoint
Release 1.4 ECO, d9f4cd2        923 cells added, 74 removed, none moved, 2,587 nets routed again, router DRC 0;
                                final DEF md5 6c277e30, the same as in the project's build
=============================== ============================================================================

First run, layout at commit d52e5ce
-----------------------------------

The first whole run (03:36 UTC, stopped at 04:12 during the audits) failed three checks, each with a cause in the ECO:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 1668 s
           fail SS: 5 of 134225 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_2__029063_, repair_eco_n42, repair_eco_n43, repair_eco_n45, repair_eco_n48
   FAIL  slack        60 of 63 items passed, 1678 s
           fail hold/capture/SS: -0.007626 ns (at least 0), ahb_hwdata[1] to u_csr.issue_en_q$_DFFE_PP_/D; 4 of 29479 endpoints miss, by 0.01649 ns in all
   FAIL  limit-equivalence-old, ... the proof named none of the changed endpoints (exit 2, undecided)

- The five nets are those of the two ``drain_wait`` registers and their clock net. The ECO had created the registers under their netlist names with bare brackets, which the DEF wrote unescaped, while the database's own registers carry escaped brackets, so the extraction and the netlist named them apart. The ECO script now escapes brackets in the names of new cells.
- Capture mode clocks the hclk registers from ``clk`` through the test mux. The new cones from ``ahb_hwdata`` to ``issue_en_q``, ``inject_pending[1:0]`` and ``ingress_en_q`` are short, and their hold there read 21 to 35 ps below func at FF, while the ECO's repair sees func alone. The repair now keeps 40 ps of hold on the new cells in func (``eco/repair.mk``).
- The proof against release 1.3's synthesis named ``transfer_req``, a changed endpoint, but the cone report named the changed endpoints without their cell type, so the own check matched none. The report now gives the layout's names.

The first run's other checks passed, among them the frozen layout, slack in every other scene (func setup at SS +13.9 ps), the bench, equivalence, LVS, gate-level simulation and every own check but the proof above.

Second run, layout at commit d9f4cd2
------------------------------------

The whole ``signoff run signoff/kaersutite_ha_repair.toml -j 8 --record`` ran from 04:25 to about 06:00 UTC beside ``make repair-own``. Its verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  frozen       12 of 12 items passed, 464 s
   PASS  coverage     3 of 3 items passed, 714 s
   PASS  bench        17 of 17 items passed, 808 s
   PASS  equiv        6 of 6 items passed, 809 s
   PASS  lvs          7 of 7 items passed, 1094 s
   PASS  crossings    10 of 10 items passed, 1240 s
   PASS  rtl          7 of 7 items passed, 1434 s
   PASS  parasitics   3 of 3 items passed, 1542 s
   PASS  electrical   19 of 19 items passed, 1543 s
   PASS  slack        63 of 63 items passed, 1551 s
   PASS  corners      14 of 14 items passed, 1554 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  power        5 of 5 items passed, 2013 s
   PASS  macros       11 of 11 items passed, 2048 s
   PASS  ir           2 of 2 items passed, 2308 s
   PASS  routing      5 of 5 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 2401 s
   PASS  mutants      3 of 3 items passed, 2647 s
   OPEN  sdc          0 of 1 items passed, 5299 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   OPEN  exceptions   0 of 1 items passed, 5299 s
   OPEN  clocks       0 of 1 items passed, 5299 s
   OPEN  constrained  0 of 1 items passed, 5299 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kaersutite_ha_repair (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Every check but the four timing audits passed, and the verdict is ``SIGNOFF OPEN``: all that failed stands on the pending list under its 'tool:' row, as in every release. The audits were tried again with their full hour each and did not finish. The frozen check held ports, pins, pin order, outline, placement, clock tree and the layers V7, M8, V8, M9 and V9 to release 1.3's final DEF with 0 changes beyond its ``except`` list, and counted 923 cells added, 74 removed, 0 resized, 0 moved and 2,861 nets rerouted. The bench passed its 12 runs on the patched copy with ``cpl_stall`` folded into ``backpressure`` and ``reset_hold`` into ``reset_mid``. Mutants caught 29 of 30 (96.7%, 93.3% by the slice's own bench alone) and 19 of 20 control mutants (95%); the survivors are survivor 17 of the earlier releases and control mutant 105, ``held_reset`` without its drain cycles, which the test ``reset_cut``, added at commit 9158a8b, catches only through the RTL's simulation-only check (section Mutant check with reset_cut). Coverage reached 99.2% of lines and 96.5% of branches. All eight goals passed: func setup at SS +13.9 ps against 10 ps, on ``w_cpl_ready`` to ``u_completion.w_cpl_valid`` as in release 1.3, and standard-cell leakage 0.10397 mW against 0.10400 mW. With ``--record`` the command wrote the 17 main figures of ``kaersutite_ha_repair`` to ``runs/signoff.csv`` and compared none; no run has compared them yet.

After the run, ``make handoff HANDOFF_RELEASE=1.3``, ``make handoff`` (release 1.4) and ``make views-compare`` ran in the project's build, whose final DEF is the run's: release 1.4's timing models differ from flat timing by at most 0.72 ps at SS and 1.85 ps at FF with the cell derates (MODEL COMPARE PASS, limit 5 ps), and its LEF pins (1,003) and the pin directions and arcs of both models (1,423 arcs each) equal release 1.3's. ``make views-compare-bad-input`` passed.

Mutant check with reset_cut
---------------------------

After commit 9158a8b added ``reset_cut`` to the run ``reset_cross``, ``signoff run signoff/kaersutite_ha_repair.toml --only mutants -j 8`` ran on release 1.4's patched copy in the project's build, with its own output folder (06:02 UTC, 442 s, same draw):

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 442 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 105 (control): .../rtl/ha_csr.v:187: 'drain_wait == 2'b00' stuck at 1 in
                 '!hrst_n && channel_match && (drain_wait == 2'b00)', in the logic of u_csr.held_reset

Mutant 105 still survives. The command builds its mutants from the RTL as synthesis reads it, so the simulation-only check on the held data in ``ha_csr.v``, which fails ``reset_cut`` on this mutant in the project's simulator, is not in them. At the ports the mutant differs, by a reading of the RTL, only in that a load of a cut transfer after ``rst_n`` rises takes the reset values and no pending request instead of the old ones, which the interface specification, section Resets, leaves open when both resets meet a transfer.

``make repair-netlist-bench`` then ran the 12 runs and the two new tests on release 1.4's final netlist again, in the project's build with the bench of commit 9158a8b, ``reset_cut`` within ``reset_cross``: 14 of 14 passed (06:45 UTC). The simulation-only check on the held data is not in the netlist, so there ``reset_cut`` judges only the ports.

Test cpl_turns after the run
----------------------------

A later review of the queue's same-cycle cases added the test ``cpl_turns`` to ``eco/repair_tests.patch`` (run record `Completion queue and configuration transfer ECO of release 1.4`_, section Empty turns after pops), with the RTL, synthesis and layout of d9f4cd2 unchanged: the project's build rebuilt the final DEF with the same md5, 6c277e30. In the project's build:

.. code-block:: text

   limit-bench: +test=cpl_turns FAILED, see .../build/repair/bench/cpl_turns.log
     offset 3: X acked in cycle 1447, presented in cycle 1481, 24 cycles from its bound
     completion bound: worst excess 24 cycles over 665 writes, 1 late
   repair-bench-old: +test=cpl_turns  failed as expected: ... completed 31 cycles after its run was
     ready, bound 8 with 0 cycles of other completions
   limit-netlist-bench: +test=cpl_turns FAILED (final netlist, 24 cycles after its bound)

The other 14 runs and tests of ``make repair-bench`` and of ``make repair-netlist-bench`` passed, as did ``make repair-bench-224``, and ``make repair-bench-old`` found all five expected failures on release 1.3's RTL. Release 1.4 therefore misses the requirement's 8 cycles from ack to completion in this pattern, and ``make repair-own`` now fails on ``limit-bench`` and ``limit-netlist-bench``. ``cpl_turns`` is not in the sign-off bench's 12 runs, which sign-off's lock, design and bench checks then passed on the patched copy with the new test file (``--only lock,design,bench``).

Own checks
----------

``make repair-own`` (04:25 to 05:01 UTC) passed every check:

=========================== ======================================================================
Check                       Result
=========================== ======================================================================
SLVT                        3,353 of 132,801 cells, 2.5% (limit 35%)
Stagger groups              25.8, 24.6, 24.6, 24.9% (22 to 28%), as release 1.3
Hold cells                  6.03% of cell area (under 7%)
Router result               0 violations in the DRC check of the final wiring; func setup +4.9 ps
                            and hold +8.5 ps in the ECO's own timing (the flow's constraints)
Constraints                 clean in 3 modes at SS, FF and TT
Clock                       every port register within its window, nothing accepted; latest clk
                            register +37.9 ps of 47.6 ps at SS in func; clock pin slew 57.6 ps at TT
                            (limit 60 ps), 64.6 ps at SS (not judged)
Exceptions                  23 of 23 match paths
Scan shift simulation       SHIFT PASS, 16 chains, on the ECO netlist
Four-state check            XCHECK PASS, 400 clk cycles after both resets at their minimum length
Stagger separation          2,264.0, 2,318.9 and 2,290.5 ps at SS; 1,109.3, 1,138.8 and 1,119.2 ps
                            at FF (at least 1 ns)
Group map                   28,218 scan flops, map id bbb413530156a36b, as release 1.3
IR, functional, budget      1.40% VDD, 1.82% VSS
IR, shift, budget           0.20% VDD, 0.22% VSS
Patched bench               the 12 runs and the 2 new tests pass on the patched RTL
Tests on release 1.3's RTL  ``cpl_stall`` fails at 200 and 224 entries, a completion 41 cycles after its
                            run was ready against a bound of 8 plus 10; ``reset_hold`` fails on the
                            held-data check
At 224 entries              ``cpl_stall`` and ``backpressure`` pass on the patched RTL
Final netlist               the 12 runs and the 2 new tests pass on the ECO's final netlist without
                            delays
Equivalence                 patched synthesis = patched RTL, layout = patched synthesis (28 s)
Against release 1.3         the proof fails (exit 2) and names ``transfer_req``, one of the 41 changed
                            endpoints, and no other point; the other 40 left undecided
Random-start resets         17 of 17, on the patched RTL and bench
Leakage                     standard cells 108.67 uW at TT against release 1.2's 107.76 uW, +0.85%
                            (bound +1%); 859.70 uW at SS
=========================== ======================================================================

Release 1.4 against release 1.3
-------------------------------

=================================== ======================== ========================
Figure                              Release 1.3              Release 1.4
=================================== ======================== ========================
Cells added, removed, moved         15, 4, 0 (frozen check)  923, 74, 0 (frozen check)
Nets rerouted (frozen check)        45                       2,861
Func setup at SS, worst             +14.7 ps                 +13.9 ps, the same path
Func hold at FF, worst              +18.2 ps                 +18.5 ps
Shift hold at FF, worst             +9.4 ps                  +8.2 ps
Capture hold at FF, worst           +18.2 ps                 +17.9 ps
Standard-cell leakage at TT         107.77 uW (+0.01%)       108.67 uW (+0.85%)
Power, functional workload at TT    97.0 mW                  97.1 mW
Static IR, func, VDD and VSS        1.81%, 1.92%             1.81%, 1.92%
Mutants, all and control            96.7%, 100%              96.7%, 95%
Bench runs                          12 (3 tests folded in)   12 (5 tests folded in)
=================================== ======================== ========================

The worst func setup path at SS is ``w_cpl_ready`` to ``u_completion.w_cpl_valid`` in both releases; release 1.4 reads 0.8 ps less on it, and the ECO changes no cell of that path. In the ECO's own timing the worst path was the tracker's search path, 3.4 ps below release 1.3 there, which no new cell touches either.

Not checked or open
-------------------

- The four timing audits, as in every release.
- ``cpl_turns`` fails: behind 31 streams queued again in their pop cycle, a completion comes 24 cycles after its bound.
- The three new registers are not on a scan chain, and the shift simulation does not reach them.
- The proof against release 1.3 names one changed endpoint; the cone search and the bench show the others.
- The frozen check compares only the supply layers M8, M9 and the vias on either side of M8, and the ECO took out and refilled the fill and decap cells in the windows of its new cells.
- The picture in the README was drawn from the project's build, whose final DEF is the run's.
