Release 2.0: clean build and sign-off
=====================================

This is the first build of release 2.0, with the slice's swap settings. It missed the leakage goal, and release 2.0 was built again with the derivative's own swap settings (record `leakage_2_0`); that build's uninterrupted clean run (record `release_2_0_clean`) is release 2.0's run of record. The correlation of the router's extraction with sign-off's that the new settings rest on was read from this run's database and timing tables.

The compact derivative was built and signed off in a clone of the repository with `build/` linked to an empty folder. `make signoff-compact` started at commit 1130278 at 00:58 UTC on 25 December: release 1.0 rebuilt from synthesis (its final DEF again byte for byte the project's, md5 988f824b), then release 1.2's two ECOs (final DEF md5 5344515d, as in the project) beside the derivative's netlist, flow and leakage swap. The leakage swap stopped:

.. code-block:: text

   after    slew, capacitance and fanout violations: 1, 0, 0
   Error: leakage_swap.tcl, 335 Threshold swap: slew violations rose from 0 to 1

The swap now takes back the swaps on every net that a swapped cell sits on and that has a pin over the lower of its own slew limit and 250 ps. A first version looked only at drivers and found nothing (commit a79f03f, seen failing in the project's build). The clone was brought to commit f674ebf, which changes only `eco/leakage_swap.tcl` after 1130278 (and the README, the tool notes and CI), and the run went on in the same build folder from the leakage swap: `make leakage-eco clock-eco` with the derivative's variants, then `make -k -j 2 signoff-compact-command compact-own`, as `make signoff-compact` runs them. So the layout was built from an empty folder in one clone, but not in one uninterrupted run from one commit.

Layout stages
-------------

=============================== ============================================================================
Stage                           Result
=============================== ============================================================================
Netlist                         102,761 instances from release 1.0's 400,325 (268,363 taps and fill, 3,375
                                clock tree buffers and 25,826 other buffers taken out; md5 fabee5d9, as in
                                the project's build)
Flow to the routed ECO          40 gcell edges over capacity, router DRC 0, func setup +12.3 ps and hold
                                +5.8 ps in the router's extraction (as in record `compact_route`)
Leakage swap                    9,817 SLVT to LVT and 11,170 LVT to RVT, 5 taken back for slew: 20,980
                                cells; func setup at SS 12.1 to 12.3 ps, no new violation
Clock repair                    11 clock and 7 data cells swapped; latest clk port register at SS in func
                                from +53.5 to +41.5 ps of the mean, window 47.6 ps
=============================== ============================================================================

Sign-off
--------

The whole `signoff run signoff/kaersutite_ha_compact.toml -j 8` ran from 03:22 UTC beside the own checks. The four timing audits started at 04:09 UTC and were stopped at 04:33 UTC, after 24 minutes, so that the run could end within this session; in the runs of releases 1.0 to 1.2 each ran out of its hour. They stand open under their 'tool:' rows.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 137 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  structure    7 of 7 items passed, 175 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  crossings    10 of 10 items passed, 680 s
   PASS  frozen       3 of 3 items passed, 1074 s
   PASS  equiv        6 of 6 items passed, 1277 s
   PASS  lvs          7 of 7 items passed, 1433 s
   PASS  coverage     3 of 3 items passed, 1545 s
   PASS  bench        17 of 17 items passed, 1558 s
   PASS  macros       11 of 11 items passed, 1964 s
   PASS  rtl          7 of 7 items passed, 2207 s
   PASS  power        5 of 5 items passed, 2499 s
   PASS  parasitics   3 of 3 items passed, 2777 s
   PASS  electrical   19 of 19 items passed, 2779 s
   PASS  slack        63 of 63 items passed, 2801 s
   PASS  corners      14 of 14 items passed, 2810 s
   PASS  ir           2 of 2 items passed, 3010 s
   PASS  routing      5 of 5 items passed, 3528 s
   PASS  gatesim      24 of 24 items passed, 3692 s
   PASS  drc          3 of 3 items passed, 3868 s
   PASS  mutants      3 of 3 items passed, 4049 s
   OPEN  sdc          0 of 1 items passed, 4219 s
   OPEN  exceptions   0 of 1 items passed, 4219 s
   OPEN  clocks       0 of 1 items passed, 4219 s
   OPEN  constrained  0 of 1 items passed, 4219 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail standard_cell_leakage_mw: 0.13142 (at most 0.10812)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kaersutite_ha_compact: run once with --record, and commit it
   SIGNOFF FAIL kaersutite_ha_compact (not signed off): 24 passed; failed: goals, record; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults

The frozen check held ports, pin order and logic to release 1.2's final DEF (18,292 cells added, 20,476 removed, 22,941 resized, all buffers, sizes and thresholds). The goals passed but one: die area 38,818 um2 (at most 39,116), func setup at SS +20.6 ps (at least +10), the bench's 2.0 cycles a line, 9 and 4 cycles of latency and the SRAM area; standard-cell leakage at TT, 0.13142 mW in sign-off's power run, missed its 0.10812 mW. The record check fails because `runs/signoff.csv` has no row for this configuration; a run with `--record` was not made.

Own checks
----------

`make compact-own` (03:22 to 03:57 UTC) passed every check but the leakage bound:

=========================== ======================================================================
Check                       Result
=========================== ======================================================================
Floorplan                   core 272.160 x 136.080 um, 2:1, utilization 71.0% placed, SRAMs, halos,
                            channels and 1,001 pins on their sides, scan (28,218 scan flops)
SLVT                        5,193 of 129,757 cells, 4.0% (limit 35%)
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
IR, functional, budget      1.42% VDD, 1.98% VSS (76.04 mW)
IR, shift, budget           0.22% VDD, 0.23% VSS
Equivalence                 layout against the synthesized netlist, proved
Random-start resets         17 of 17
Leakage                     FAIL: standard cells 137.97 uW at TT against release 1.2's 107.76 uW,
                            +28.0% (bound +5%); 1,022.5 uW at SS (+19.8%)
=========================== ======================================================================

The leakage miss comes from the SLVT cells. The denser layout needed more of them in its flow, and the swap, which keeps 30 ps of setup slack on every path through a swapped cell, refused 4,739 of 14,556 SLVT cells: release 2.0 ends with 5,193 SLVT cells leaking 105.8 uW at TT, against release 1.2's 3,301 leaking 72.7 uW. The RVT and LVT cells leak less than in release 1.2. A smaller swap margin or a flow that spends less SLVT on the derivative was not tried.

`make handoff HANDOFF_RELEASE=2.0` (04:05 UTC, 4 min 26 s) wrote the views of release 2.0, and its timing models differ from flat timing by at most 0.95 ps at SS and 1.13 ps at FF with the cell derates (MODEL COMPARE PASS, limit 5 ps).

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
Setup, func, SS                     +15.3 ps                 +20.6 ps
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
Standard-cell leakage, TT (Liberty) 107.8 uW                 138.0 uW (+28.0%)
Standard-cell leakage, sign-off     0.10297 mW               0.13142 mW
Power, functional workload, TT      96.98 mW                 96.29 mW
SLVT share                          2.5%                     4.0%
Hold cell share                     6.06%                    5.67%
Stagger separation, SS              2,264 / 2,319 / 2,293 ps 2,294 / 2,352 / 2,271 ps
Stagger separation, FF              1,110 / 1,139 / 1,119 ps 1,126 / 1,153 / 1,114 ps
Mutants caught, all and control     96.7% and 100%           96.7% and 100%
=================================== ======================== ========================

Release 1.2's figures are from its clean run (record `release_1_2`), its mutants with the stagger extra bench (record `bench_stagger`). Every IR figure rests on typical-only SRAM models and is an estimate.
