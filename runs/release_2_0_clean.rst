Release 2.0: uninterrupted clean build and sign-off
===================================================

Release 2.0 was built and signed off again after its threshold swap got the derivative's own settings (`eco/compact.mk`, record `leakage_2_0`). A fresh clone of the repository at commit 9644d1c, with `build/` linked to an empty folder, ran `make signoff-compact SIGNOFF_COMPACT_ARGS=--record` in one go from 06:33:16 to 09:26:50 UTC on 25 December (2 hours 53 minutes 34 seconds). Nothing was changed or restarted during the run.

Layout stages
-------------

=============================== ============================================================================
Stage                           Result
=============================== ============================================================================
Release 1.0                     synthesis to the routed ECO, final DEF at 06:43 UTC, md5 988f824b, byte for
                                byte the project's
Releases 1.1 and 1.2            both ECOs beside the derivative with the slice's ECO settings, final DEFs
                                at 07:13 and 07:22 UTC, md5 eff21f3c and 5344515d, byte for byte the
                                project's, so the swap's guard code leaves release 1.1 as it was
Netlist                         release 1.0's routed netlist without taps, fill, clock tree and buffers,
                                md5 fabee5d9 as before
Flow to the routed ECO          final DEF at 06:57 UTC; router DRC 0, 40 gcell edges over capacity, func
                                setup +12.3 ps and hold +5.8 ps in the router's extraction, as in the first
                                build
Leakage swap                    10 ps margin, 17 ps in the fan-in of 1,925 skid and 384 output beat
                                registers (8,382 cells); 11,624 SLVT to LVT and 12,625 LVT to RVT, 6 taken
                                back for slew: 24,241 swaps; func setup at SS from +12.1 to +9.2 ps in the
                                router's extraction
Clock repair                    11 clock and 79 data cells to a faster threshold; latest clk port register
                                at SS in func from +53.5 to +41.5 ps of the mean, window 47.6 ps; final DEF
                                at 07:46 UTC, md5 7333107e
=============================== ============================================================================

Sign-off
--------

The whole `signoff run signoff/kaersutite_ha_compact.toml -j 8 --record` ran from 07:46 UTC beside the own checks. The four timing audits started at 08:25 UTC and each had its full hour.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  structure    7 of 7 items passed, 168 s
   PASS  frozen       3 of 3 items passed, 680 s
   PASS  coverage     3 of 3 items passed, 1062 s
   PASS  equiv        6 of 6 items passed, 1066 s
   PASS  lvs          7 of 7 items passed, 1145 s
   PASS  crossings    10 of 10 items passed, 1395 s
   PASS  bench        17 of 17 items passed, 1564 s
   PASS  macros       11 of 11 items passed, 1718 s
   PASS  rtl          7 of 7 items passed, 1788 s
   PASS  routing      5 of 5 items passed, 1897 s
   PASS  gatesim      24 of 24 items passed, 2052 s
   PASS  power        5 of 5 items passed, 2226 s
   PASS  parasitics   3 of 3 items passed, 2298 s
   PASS  electrical   19 of 19 items passed, 2298 s
   PASS  slack        63 of 63 items passed, 2309 s
   PASS  corners      14 of 14 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 2445 s
   PASS  ir           2 of 2 items passed, 2516 s
   PASS  mutants      3 of 3 items passed, 2637 s
   OPEN  sdc          0 of 1 items passed, 5922 s
   OPEN  exceptions   0 of 1 items passed, 5922 s
   OPEN  constrained  0 of 1 items passed, 5922 s
   OPEN  clocks       0 of 1 items passed, 5922 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kaersutite_ha_compact (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Every check but the four timing audits passed, and the verdict is `SIGNOFF OPEN`: all that failed stands on the pending list under its 'tool:' row. The frozen check held ports, pin order and logic to release 1.2's final DEF with 0 changes (18,292 cells added, 20,476 removed, 22,573 resized, all buffers, sizes and thresholds). Every goal passed: die area 38,818 um2 (at most 39,116), func setup at SS +12.4 ps (at least +10), standard-cell leakage 0.10308 mW in sign-off's power run (at most 0.10812), the bench's 2.0 cycles a line, 9 and 4 cycles of latency, and the SRAM area. With `--record` the run wrote its 17 main figures to `runs/signoff.csv` as the configuration's first row set, so its own record check had nothing to compare (N/A); the next run compares against them.

A second run in the same clone after it, `signoff run signoff/kaersutite_ha_compact.toml --only bench,size,placement,routing,power,parasitics,corners,slack,goals,record -j 8` with its own `--out` (09:30 to 10:05 UTC), gave the checks that produce the main figures again and compared them with the committed rows:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PARTIAL kaersutite_ha_compact (not signed off): 10 passed; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults

Own checks
----------

`make compact-own` (07:47 to 08:11 UTC) passed every check:

=========================== ======================================================================
Check                       Result
=========================== ======================================================================
Floorplan                   core 272.160 x 136.080 um, 2:1, SRAMs, halos, channels and 1,001 pins on
                            their sides, scan (28,218 scan flops)
SLVT                        3,432 of 129,757 cells, 2.6% (limit 35%)
Stagger groups              25.8, 24.6, 24.6, 24.9% (22 to 28%)
Hold cells                  5.67% of cell area (under 7%)
Router result               0 violations, func setup +12.3 ps and hold +5.8 ps after the ECO
Constraints                 clean in 3 modes at SS, FF and TT
Clock                       every port register within its window, nothing accepted; latest clk
                            register +41.5 ps of 47.6 ps at SS in func; clock pin slew 58.9 ps at TT
                            (limit 60 ps), 67.7 ps at SS (not judged), both at
                            `u_payload.payload_ram_2.ram/clk`
Exceptions                  23 of 23 match paths
Scan shift simulation       SHIFT PASS, 16 chains
Four-state check            XCHECK PASS, 400 clk cycles after reset
Stagger separation          2,294.3, 2,351.5 and 2,270.6 ps at SS; 1,125.6, 1,153.2 and 1,114.1 ps
                            at FF (at least 1 ns)
IR, functional, budget      1.42% VDD, 1.98% VSS (75.94 mW)
IR, shift, budget           0.22% VDD, 0.23% VSS
Equivalence                 layout against the synthesized netlist, proved
Random-start resets         17 of 17
Leakage                     standard cells 109.15 uW at TT against release 1.2's 107.76 uW, +1.29%
                            (bound +5%); 852.8 uW at SS (-0.04%)
=========================== ======================================================================

Of the 3,432 SLVT cells, 445 are registers and clock cells that the swap keeps; against the first build the swap took 1,807 more SLVT cells to LVT and the standard cells leak 28.82 uW less at TT. The worst func setup endpoint at SS in sign-off is `u_tracker.entry[94].waiting` at +12.4 ps, and the worst guarded one `u_scheduler.out_beat[346]` at +13.1 ps (+24.1 ps in the first build).

`make handoff HANDOFF_RELEASE=2.0` in the same clone after the run (09:27 UTC, 1 min 49 s) wrote the views of release 2.0; its timing models differ from flat timing by at most 0.95 ps at SS and 0.60 ps at FF with the cell derates (MODEL COMPARE PASS, limit 5 ps).

Release 2.0 against release 1.2
-------------------------------

=================================== ======================== ========================
Figure                              Release 1.2              Release 2.0
=================================== ======================== ========================
Die area                            43,463 um2               38,818 um2
Standard cell area (sign-off)       20,299 um2               20,046 um2
Utilization (sign-off)              68.5%                    76.2%
Global route overflow               18 edges                 40 edges
Router DRC                          0                        0
Setup, func, SS                     +15.3 ps                 +12.4 ps
Hold, func, FF                      +18.2 ps                 +12.2 ps
Setup, shift, SS                    +579.3 ps                +595.7 ps
Hold, shift, FF                     +9.4 ps                  +6.5 ps
Setup, capture, SS                  +579.3 ps                +595.7 ps
Hold, capture, FF                   +18.2 ps                 +12.2 ps
Latest clk port register, func SS   +37.9 of 47.6 ps         +41.5 of 47.6 ps
Clock pin slew, TT and SS           57.2 and 64.1 ps         58.9 and 67.7 ps
IR drop, sign-off, VDD and VSS      1.81%, 1.92%             1.85%, 1.92%
IR drop, budget, VDD and VSS        1.40%, 1.82%             1.42%, 1.98%
IR drop, shift, VDD and VSS         0.20%, 0.22%             0.22%, 0.23%
Standard-cell leakage, TT (Liberty) 107.8 uW                 109.2 uW (+1.29%)
Standard-cell leakage, SS (Liberty) 853.1 uW                 852.8 uW (-0.04%)
Standard-cell leakage, sign-off     0.10297 mW               0.10308 mW
Power, functional workload, TT      96.98 mW                 96.20 mW
SLVT share                          2.5%                     2.6%
Hold cell share                     6.06%                    5.67%
Stagger separation, SS              2,264 / 2,319 / 2,293 ps 2,294 / 2,352 / 2,271 ps
Stagger separation, FF              1,110 / 1,139 / 1,119 ps 1,126 / 1,153 / 1,114 ps
Mutants caught, all and control     96.7% and 100%           96.7% and 100%
=================================== ======================== ========================

Release 1.2's figures are from its clean run (record `release_1_2`), its mutants with the stagger extra bench (record `bench_stagger`). Every IR figure rests on typical-only SRAM models and is an estimate.
