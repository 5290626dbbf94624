Release 1.3: clean sign-off run
===============================

Release 1.3 is release 1.2's routed layout after the stream limit ECO (run record `Stream limit ECO of release 1.3`_). A fresh clone of the repository at commit 2ecef46, with ``build/`` linked to an empty folder, ran ``make signoff-limit SIGNOFF_LIMIT_ARGS=--record`` from 13:52 to 16:25 UTC with 8 threads, in one go. The make ended with exit 0.

.. _`Stream limit ECO of release 1.3`: limit_eco.rst

Layout stages
-------------

=============================== ============================================================================
Stage                           Result
=============================== ============================================================================
Release 1.0                     synthesis to the routed ECO and GDS, final DEF md5 988f824b, byte for byte
                                the project's
Releases 1.1 and 1.2            leakage ECO and clock ECO, final DEFs md5 eff21f3c and 5344515d, byte for
                                byte the project's
Patch and synthesis             ``eco/limit.patch`` applied to copies of the RTL, model and bench; the
                                patched RTL synthesized with the slice's script
Cone search                     34 of 57,885 endpoints changed, 15 gates and 22 leaves in their cones
Stream limit ECO                15 cells added, 4 removed, 0 moved, 41 nets rerouted, router DRC 0; final
                                DEF at 14:40 UTC, md5 2e05b2d6, the same as in the project's build
=============================== ============================================================================

Sign-off
--------

The whole ``signoff run signoff/kaersutite_ha_limit.toml -j 8 --record`` ran from about 14:41 UTC beside ``make limit-own``. Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 131 s
   PASS  size         2 of 2 items passed, 132 s
   PASS  structure    7 of 7 items passed, 193 s
   PASS  design       14 of 14 items passed, 202 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  frozen       12 of 12 items passed, 708 s
   PASS  coverage     3 of 3 items passed, 842 s
   PASS  equiv        6 of 6 items passed, 889 s
   PASS  bench        17 of 17 items passed, 891 s
   PASS  lvs          7 of 7 items passed, 1172 s
   PASS  crossings    10 of 10 items passed, 1852 s
   PASS  macros       11 of 11 items passed, 2176 s
   PASS  rtl          7 of 7 items passed, 2318 s
   PASS  gatesim      24 of 24 items passed, 2322 s
   PASS  power        5 of 5 items passed, 2384 s
   PASS  parasitics   3 of 3 items passed, 2486 s
   PASS  electrical   19 of 19 items passed, 2486 s
   PASS  slack        63 of 63 items passed, 2497 s
   PASS  corners      14 of 14 items passed, 2503 s
   PASS  ir           2 of 2 items passed, 2806 s
   PASS  routing      5 of 5 items passed, 3163 s
   PASS  drc          3 of 3 items passed, 3236 s
   PASS  mutants      3 of 3 items passed, 3354 s
   OPEN  sdc          0 of 1 items passed, 6263 s
   OPEN  exceptions   0 of 1 items passed, 6263 s
   OPEN  constrained  0 of 1 items passed, 6263 s
   OPEN  clocks       0 of 1 items passed, 6263 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kaersutite_ha_limit (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Every check but the four timing audits passed, and the verdict is ``SIGNOFF OPEN``: all that failed stands on the pending list under its 'tool:' row, as in every release. The audits started at about 15:23 UTC and each had its full hour. The frozen check held ports, pins, pin order, outline, placement, clock tree and the layers V7, M8, V8, M9 and V9 to release 1.2's final DEF with 0 changes beyond the four removed cells of its ``except`` list, and counted 15 cells added, 4 removed, 0 resized, 0 moved and 45 nets rerouted. The bench passed its 12 runs on the patched copy with the new tests folded into ``ahb`` and ``full``. Mutants caught 29 of 30 (96.7%, 93.3% by the slice's own bench alone, which binds at a release) and 20 of 20 control mutants; the one survivor is survivor 17 of the earlier releases, the payload SRAM clocked on the falling edge. Coverage reached 99.2% of lines and 96.4% of branches. All eight goals passed: func setup at SS +14.7 ps against 10 ps, and standard-cell leakage 0.10298 mW against 0.10400 mW. The worst func setup path at SS is ``w_cpl_ready`` to ``u_completion.w_cpl_valid``, as in release 1.2, which read +15.3 ps there. The ECO changes no cell of that path, and the 0.6 ps difference was not traced. With ``--record`` the command wrote the 17 main figures of ``kaersutite_ha_limit`` to ``runs/signoff.csv`` and compared none; the partial run below compared them.

Own checks
----------

``make limit-own`` (14:41 to 15:19 UTC) passed every check:

=========================== ======================================================================
Check                       Result
=========================== ======================================================================
SLVT                        3,302 of 131,952 cells, 2.5% (limit 35%)
Stagger groups              25.8, 24.6, 24.6, 24.9% (22 to 28%)
Hold cells                  6.06% of cell area (under 7%)
Router result               0 violations in the DRC check of the final wiring; func setup +8.3 ps
                            and hold +9.5 ps in the ECO's own timing (the flow's constraints), as
                            on release 1.2
Constraints                 clean in 3 modes at SS, FF and TT
Clock                       every port register within its window, nothing accepted; latest clk
                            register +37.9 ps of 47.6 ps at SS in func; clock pin slew 57.2 ps at TT
                            (limit 60 ps), 64.1 ps at SS (not judged)
Exceptions                  23 of 23 match paths
Scan shift simulation       SHIFT PASS, 16 chains, on the ECO netlist
Four-state check            XCHECK PASS, 400 clk cycles after reset
Stagger separation          2,264.4, 2,318.8 and 2,292.6 ps at SS; 1,109.5, 1,138.8 and 1,119.2 ps
                            at FF (at least 1 ns)
Group map                   28,218 scan flops, map id bbb413530156a36b
IR, functional, budget      1.40% VDD, 1.82% VSS (76.82 mW)
IR, shift, budget           0.20% VDD, 0.22% VSS
Patched bench               the 12 runs and the 3 new tests pass on the patched RTL
Tests on release 1.2's RTL  the 3 new tests fail: time-out, readback 0, version 1
Equivalence                 patched synthesis = patched RTL (41 s), layout = patched synthesis (34 s)
Against release 1.2         the proof fails (exit 2) and names bit 0 of the 32 limit registers and
                            no other point; ``rdata_q[8]`` and ``rdata_q[9]`` left undecided
Random-start resets         17 of 17, on the patched RTL and bench
Leakage                     standard cells 107.77 uW at TT against release 1.2's 107.76 uW, +0.01%
                            (bound +1%); 853.21 uW at SS
=========================== ======================================================================

A second run in the same clone, ``signoff run signoff/kaersutite_ha_limit.toml --only bench,size,placement,routing,power,parasitics,corners,slack,goals,record -j 8`` with its own ``--out`` (16:36 to 17:06 UTC, at commit 17d4404 with the recorded ``runs/signoff.csv``), compared the recorded figures:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PARTIAL kaersutite_ha_limit (not signed off): 10 passed; not run: lock, design, coverage, mutants, ...

The stagger group map that ``make limit-stagger-map`` wrote (``handoff/limit/stagger_group_map.tsv``) has release 1.2's body, line for line; only its header, which names the run and the DEF, differs.

After the run, the same clone was brought to commit 17d4404, which adds two targets and changes nothing that the run built, and ran them on the run's build from 16:27 to 16:31 UTC:

.. code-block:: text

   limit-netlist-bench: +test=workload passed on the final netlist
   ... (the other 11 runs of the slice passed)
   limit-netlist-bench: +test=limit_read passed on the final netlist
   limit-netlist-bench: +test=limit_zero passed on the final netlist
   limit-netlist-bench: +test=id_version passed on the final netlist
   compare_views: LEF pins: 1003 and 1003, 0 differ
   compare_views: ss arcs: 1423 and 1423, 0 differ
   compare_views: ff arcs: 1423 and 1423, 0 differ
   compare_views: PASS, build/handoff/1.3 has the pins and arcs of build/handoff/1.2
   views-compare-bad-input: PASS, the comparison found the changed pin and arc

``make limit-netlist-bench`` ran the 12 runs of the slice and the 3 new tests on the ECO's final netlist without delays, and all passed. ``make handoff HANDOFF_RELEASE=1.2`` and ``make handoff``, which now writes release 1.3's views, wrote both releases' views; release 1.3's timing models differ from flat timing by at most 0.71 ps at SS and 1.85 ps at FF with the cell derates (MODEL COMPARE PASS, limit 5 ps), as release 1.2's do, and ``make views-compare`` found release 1.3's LEF pins and the pin directions and arcs of both timing models equal to release 1.2's.

Release 1.3 against release 1.2
-------------------------------

=================================== ======================== ========================
Figure                              Release 1.2              Release 1.3
=================================== ======================== ========================
Cells added, removed, moved         none (29 resized)        15, 4, 0 (frozen check)
Nets rerouted (frozen check)        0                        45
Standard cell area (sign-off)       20,299 um2               20,300 um2
Router DRC                          0                        0
Setup, func, SS                     +15.3 ps                 +14.7 ps
Hold, func, FF                      +18.2 ps                 +18.2 ps
Setup, shift, SS                    +579.3 ps                +579.4 ps
Hold, shift, FF                     +9.4 ps                  +9.4 ps
Setup, capture, SS                  +579.3 ps                +579.4 ps
Hold, capture, FF                   +18.2 ps                 +18.2 ps
Latest clk port register, func SS   +37.9 of 47.6 ps         +37.9 of 47.6 ps
Clock pin slew, TT and SS           57.2 and 64.1 ps         57.2 and 64.1 ps
IR drop, sign-off, VDD and VSS      1.81%, 1.92%             1.81%, 1.92%
IR drop, budget, VDD and VSS        1.40%, 1.82%             1.40%, 1.82%
IR drop, shift, VDD and VSS         0.20%, 0.22%             0.20%, 0.22%
Standard-cell leakage, TT (Liberty) 107.76 uW                107.77 uW (+0.01%)
Standard-cell leakage, SS (Liberty) 853.15 uW                853.21 uW (+0.01%)
Standard-cell leakage, sign-off     0.10297 mW               0.10298 mW
Power, func workload, TT            97.0 mW                  97.0 mW
Mutants, all and control            93.3%, 100%              96.7% (93.3% own bench), 100%
Bench, throughput and latencies     2.0, 9 and 4 cycles      2.0, 9 and 4 cycles
=================================== ======================== ========================

Release 1.2's figures come from its clean run at commit 3091aff (run record ``release_1_2``), its leakage from ``make limit-leakage`` in this run, which compares both final DEFs.

Not checked or open
-------------------

- The four timing audits did not end, as in every release, and stand on the pending list under their 'tool:' rows.
- ``make limit-netlist-bench`` and ``make views-compare`` are later than commit 2ecef46 and ran after the run, as given above, so ``make signoff-limit`` at commit 2ecef46 did not run them.
- The proof against release 1.2 leaves ``rdata_q[8]`` and ``rdata_q[9]`` undecided (run record `Stream limit ECO of release 1.3`_).
