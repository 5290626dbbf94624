Release 1.4 with the exact queue flag: clean sign-off run
=========================================================

Release 1.4 is release 1.3's routed layout after the completion queue and configuration transfer ECO, in the form of commit 5d5820a, whose queue flag is exact (run record `Completion queue and configuration transfer ECO of release 1.4`_). It replaces the layout of commit d9f4cd2 (run record `Release 1.4: clean sign-off run`_), which missed the completion bound in the test ``cpl_turns``. A fresh clone of the repository at commit 1b23a4d, with ``build/`` linked to an empty folder outside it, ran ``make signoff-repair SIGNOFF_REPAIR_ARGS=--record`` from 11:06 UTC with 8 threads. Commit 727ce0a, which only runs ``cpl_turns`` within the bench run ``backpressure``, was pulled into the clone during release 1.0's placement, before the patches were applied; no layout reads the test patch. That first run failed one goal, and commit 5d5820a changed the queue's cone; the clone then took it by ``git pull`` and ran ``make release-1.4-layout`` and ``make -k -j 2 signoff-repair-command repair-own SIGNOFF_REPAIR_ARGS=--record`` from 13:51 UTC (sign-off from 13:55 UTC), on releases 1.0 to 1.3 as built in the first run. The second run was the release's until a scan ECO chained the ten registers that this layout leaves outside the chains (run record `Release 1.4 with full scan: scan ECO and sign-off run`_).

.. _`Completion queue and configuration transfer ECO of release 1.4`: repair_eco.rst
.. _`Release 1.4: clean sign-off run`: release_1_4.rst
.. _`Release 1.4 with full scan: scan ECO and sign-off run`: release_1_4_scan.rst

Layout stages
-------------

=============================== ============================================================================
Stage                           Result
=============================== ============================================================================
Release 1.0                     synthesis to the routed ECO and GDS, 11:06 to 11:13 UTC, final DEF md5
                                988f824b, byte for byte the project's
Releases 1.1 to 1.3             leakage ECO, clock ECO and stream limit ECO, to 11:41 UTC, final DEFs md5
                                eff21f3c, 5344515d and 2e05b2d6, byte for byte the project's
Patches and synthesis           ``eco/limit.patch``, ``eco/repair_tests.patch`` and ``eco/repair.patch``
                                on copies; 95,459 cells in the patched synthesis
Cones                           1,233 hand-built cells for the queue, 41 changed CSR endpoints with 67
                                cells; every endpoint matches the patched synthesis on 5,120 vectors
Release 1.4 ECO, 1b23a4d        2,130 cells added, 74 removed, none of release 1.3's moved, 3,115 nets
                                routed again, router DRC 0; func setup +3.6 ps and hold +8.2 ps in the
                                router's extraction; final DEF md5 715f9b8e at 11:45 UTC, the same as a
                                trial build of the same commit in a copy of the project's build
Release 1.4 ECO, 5d5820a        2,240 cells added, 74 removed, none of release 1.3's moved, 3,104 nets
                                routed again, router DRC 0; func setup +4.1 ps and hold +8.2 ps in the
                                router's extraction; final DEF md5 a3a8da7d at 13:55 UTC, the same as a
                                trial build of the same commit
=============================== ============================================================================

First run, layout at commit 1b23a4d
-----------------------------------

The whole run (11:45 to 13:28 UTC) passed every check but the four audits and one goal:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail setup_slack_func_SS_ns: 0.008775 (at least 0.01)
   SIGNOFF FAIL kaersutite_ha_repair (not signed off): 23 passed; failed: goals; open: clocks, sdc,
   constrained, exceptions; not applicable: lock, antenna, rebuilt, levels, faults, record

The worst func path at SS ran from ``commit_stream[4]`` through the entries' same-stream compare to ``entry[192].older[3]``, +8.8 ps, all on cells of release 1.3; the queue's cone had put an inverter and a compare gate, which the repair sized up to XNOR2x2, on the output of each ``commit_stream`` register. Commit 5d5820a feeds both from one inverter. The run's mutant check drew mutant 29 (section Mutant 29 and the test cpl_held_run), and ``make repair-own`` failed on the proof against release 1.3 (section The proof against release 1.3); every other own check passed, with the figures of the first layout. Its slack check passed 63 of 63 items, and the leakage goal read 0.10385 mW; sign-off's frozen check on the same DEF in the trial build counted 2,130 cells added, 74 removed and 0 moved.

Second run, layout at commit 5d5820a
------------------------------------

The whole ``signoff run signoff/kaersutite_ha_repair.toml -j 8 --record`` started at 13:55 UTC beside ``make repair-own``. At 14:33 UTC, with the timing audits started and a CI run of commit 5d5820a going on beside it, the machine ran out of memory and stopped the command's own process (``Out of memory: Killed process ... (python3)``, 12 GB resident); its three audit sessions ran on without it until they were ended at 15:31 UTC. So the run gave no verdict and wrote no report or record. The checks it had ended by then, as it printed them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  frozen       12 of 12 items passed, 483 s
   PASS  bench        17 of 17 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 820 s
   PASS  crossings    10 of 10 items passed, 1066 s
   PASS  equiv        6 of 6 items passed, 1173 s
   PASS  coverage     3 of 3 items passed, 1258 s
   PASS  rtl          7 of 7 items passed, 1340 s
   PASS  macros       11 of 11 items passed, 1668 s
   PASS  gatesim      24 of 24 items passed, 1819 s
   PASS  power        5 of 5 items passed, 1845 s
   PASS  electrical   19 of 19 items passed, 2097 s
   PASS  parasitics   3 of 3 items passed, 2100 s
   PASS  slack        63 of 63 items passed, 2110 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  corners      14 of 14 items passed, 2119 s

The checks that had not ended, ``drc``, ``routing``, ``mutants``, the four audits, ``goals`` and ``record``, have no result from this run. Sign-off's static IR drop there read 1.81% on VDD and 1.92% on VSS. Then ``signoff run signoff/kaersutite_ha_repair.toml --only drc,routing,mutants,power,slack,goals -j 8 --record``, with an output folder of its own, ran in the clone on the same layout and patched copy (15:31 to 15:57 UTC, nothing else running):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 913 s
   PASS  power        5 of 5 items passed, 1199 s
   PASS  routing      5 of 5 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1366 s
   PASS  mutants      3 of 3 items passed, 1531 s
   ERROR goals        2 of 7 items passed, 0 s
           error macro_area_um2: this run measured no figure macro_area_um2; ...
   N/A   record       6 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kaersutite_ha_repair (not signed off): 5 passed; failed: goals; ...

The two goals whose figures this run measured passed: func setup at SS +12.4 ps against 10 ps, on ``w_cpl_ready`` to ``u_completion.w_cpl_valid``, and standard-cell leakage 0.10373 mW against 0.10400 mW. The other five goals (bench cycles per line, header to data, ack to completion, die and macro area) read figures of the bench, size and placement checks, which passed in the whole run but were not in this one, so they stand unjudged here; the whole run of release 1.4's first layout met them with the same RTL, bench and outline. Hold at FF is +5.4 ps in func and capture and +8.0 ps in shift, and the workload's power 97.2 mW at TT with 2.811 mW of leakage. The four audits were not run again: in the first run they ran out of their hour, as in every release. With ``--record`` the run wrote 6 figures to ``runs/signoff.csv`` (setup and hold slack, power, standard-cell leakage, wire length, period); the other rows of ``kaersutite_ha_repair`` there are still those of the first layout's run. So no single run of release 1.4's present layout gave a verdict, and its ``goals`` check is judged only in part.


Mutant 29 and the test cpl_held_run
-----------------------------------

The run drew mutant 29 in the completion block, which release 1.4's first layout did not draw, because the RTL changed: bit 0 of entry 129's ordinal stuck at 1 in its distance to the committing write. A commit of the entry's successor then lowers the entry's count of older uncommitted writes, and a committed, ready entry takes the count 255 and is left out of its run's release, so the entry never leaves the tracker; the completion still counts the write. Commit d4d214f adds the test ``cpl_held_run`` to the test patch, also in the run ``acks``: with the channel stalled behind one completion, a run of one stream fills every other entry and is acked in order, in two rounds whose ordinals differ by an odd number, and then the same lines are written into every entry with the acks held. On the mutant, made by hand in a copy, the last write of the refill did not go east within 800 cycles, alone and within ``acks``; on the patched RTL the test passes at 200 and 224 entries.

The second run's remaining checks (above) ran sign-off's mutant check on the same draw with ``cpl_held_run`` in the bench: mutant 29 was caught, 29 of 30 in all (96.7%, 93.3% by the slice's own bench alone) and 19 of 20 control mutants (95%); the survivors are survivor 17 of the earlier releases and control mutant 105 (run record of release 1.4's first layout, section Mutant check with reset_cut).

Own checks
----------

``make repair-own`` of the second run (13:55 to 14:17 UTC) passed every check:

=========================== ======================================================================
Check                       Result
=========================== ======================================================================
SLVT                        3,318 of 134,118 cells, 2.5% (limit 35%)
Stagger groups              25.8, 24.6, 24.6, 24.9% (22 to 28%), as release 1.3
Hold cells                  6.33% of cell area (under 7%)
Router result               0 violations in the DRC check of the final wiring; func setup +4.1 ps
                            and hold +8.2 ps in the ECO's own timing (the flow's constraints)
Constraints                 clean in 3 modes at SS, FF and TT
Clock                       every port register within its window, nothing accepted; latest clk
                            register +39.2 ps of 47.6 ps at SS in func; clock pin slew 57.4 ps at TT
                            (limit 60 ps), 64.3 ps at SS (not judged)
Exceptions                  23 of 23 match paths
Scan shift simulation       SHIFT PASS, 16 chains, on the ECO netlist
Four-state check            XCHECK PASS, after both resets at their minimum length
Stagger separation          2,101.4, 2,317.2 and 2,291.0 ps at SS; 1,031.9, 1,138.9 and 1,119.6 ps
                            at FF (at least 1 ns); the latest group 0 clock pin is the queue flag's,
                            behind its clock chain
Group map                   28,218 scan flops, map id bbb413530156a36b, as release 1.3
IR, functional, budget      1.40% VDD, 1.82% VSS
IR, shift, budget           0.20% VDD, 0.22% VSS
Patched bench               the 12 runs and the 4 new tests pass on the patched RTL; in each of the
                            16, the worst completion is 4 cycles inside its bound and none is late
Tests on release 1.3's RTL  ``cpl_stall`` and ``cpl_turns`` fail at 200 and 224 entries, a completion
                            41 and 31 cycles after its run was ready against a bound of 8 plus 10 and
                            plus 0; ``reset_hold`` fails on the held-data check
At 224 entries              ``cpl_stall`` and ``backpressure`` (with ``cpl_turns``) pass on the
                            patched RTL
Final netlist               the 12 runs and the 4 new tests pass on the ECO's final netlist without
                            delays
Equivalence                 patched synthesis = patched RTL (22 s), layout = patched synthesis (28 s)
Against release 1.3         the proof fails (exit 1), registers paired by behaviour, and names 38 of
                            the 41 changed endpoints and 185 queue registers; ``ingress_en_q``,
                            ``issue_en_q`` and ``transfer_req`` left undecided
Random-start resets         17 of 17, on the patched RTL and bench
Leakage                     standard cells 108.43 uW at TT against release 1.2's 107.76 uW, +0.63%
                            (bound +1%); 860.20 uW at SS
=========================== ======================================================================

The proof against release 1.3
-----------------------------

The own check proves the layout against release 1.3's synthesis, expects the proof to fail, and passes when the checker names at least one of the endpoints that the cone search found changed. In the first run, with registers paired by name as for release 1.3, the checker gave no answer after 859 s: the eight new queue registers have no partner (``INCONCLUSIVE (exit 2): unmatched-registers``), and it named none of the 41 changed endpoints. Run by hand on the same layout with registers paired by behaviour (checker mode ``settled``), the proof failed in 40 s and named 38 of the 41 changed endpoints and 185 points outside them, the queue's slot and ``queued`` registers, whose push the hand-built cone changes and which the cone search leaves to it. Commit 2db5af9 gives ``tools/eqcheck/prove.py`` that mode (``--settled``) and selects it for release 1.4 alone; ``make repair-equivalence-old`` at that commit in the clone then passed on the first layout (38 of 41, exit 1, 15 s). With the layout proved against itself as the old design, the check failed as it should (``FAIL, the proof against the old design ended with exit 0``). The second run's own check, with registers paired by behaviour, passed on the layout of 5d5820a in the same way (38 of 41, exit 1, 21 s).

Views and picture
-----------------

During the second run's sign-off, ``make handoff HANDOFF_RELEASE=1.3``, ``make handoff`` (release 1.4), ``make views-compare`` and ``make views-compare-bad-input`` ran in the clone on the final database: release 1.4's timing models differ from flat timing by at most 0.72 ps at SS and 1.86 ps at FF with the cell derates (limit 5 ps), its LEF pins (1,003) and the pin directions and arcs of both models (1,423 arcs each) equal release 1.3's, and the comparison found the pin and arc changed in the bad input. ``make final-pictures FLOW_VARIANT=repair LAYOUT_PICTURE=runs/layout_1_4.png`` drew the README's picture there.

Release 1.4 against its first layout
------------------------------------

=================================== ======================== ========================
Figure                              First layout (d9f4cd2)   Release 1.4 (5d5820a)
=================================== ======================== ========================
Cells added, removed, moved         923, 74, 0               2,240, 74, 0
Nets rerouted (frozen check)        2,861                    4,300 (trial build)
Func setup at SS, worst             +13.9 ps                 +12.4 ps, the same path
Func hold at FF, worst              +18.5 ps                 +5.4 ps, into the flags
Shift hold at FF, worst             +8.2 ps                  +8.0 ps
Capture hold at FF, worst           +17.9 ps                 +5.4 ps, into the flags
Standard-cell leakage at TT         108.67 uW (+0.85%)       108.43 uW (+0.63%)
Power, functional workload at TT    97.1 mW                  97.2 mW
Static IR, func, VDD and VSS        1.81%, 1.92%             1.81%, 1.92%
Mutants, all and control            96.7%, 95%               96.7%, 95%
Bench runs                          12 (5 tests folded in)   12 (8 tests folded in)
``cpl_turns``                       24 cycles late           4 cycles inside the bound
=================================== ======================== ========================

The worst func setup path at SS is ``w_cpl_ready`` to ``u_completion.w_cpl_valid`` in both layouts. Hold at FF fell from +18.5 ps to +5.4 ps on the paths from the entries' ``older`` registers into the two queue flags, whose clock comes later through its chain (185 ps at SS).

Not checked or open
-------------------

- The four timing audits, as in every release.
- The ten new registers are not on a scan chain, and the shift simulation does not reach them.
- The flags' clock chain takes 77 ps of the group 0 to group 1 separation at FF, which now has 32 ps over its 1 ns.
- The frozen check compares only the supply layers M8, M9 and the vias on either side of M8, and the ECO took out and refilled the fill and decap cells in the windows of its new cells.
- The clone lies outside the project's folder, so sign-off's lock check had no lock to compare there (N/A); ``signoff run signoff/kaersutite_ha_repair.toml --only lock`` in the project's checkout at the same files passed (2 of 2).
