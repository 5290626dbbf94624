Clean sign-off run of release 1.1
=================================

`make signoff-eco SIGNOFF_ECO_ARGS=--record` ran in a fresh clone of commit d3c4499 with an empty build folder. It rebuilt release 1.0 from synthesis to the routed ECO and the GDS (about 16 minutes; the final DEF is byte for byte the one of the clean `make signoff` at fce221f), applied the leakage ECO and wrote its GDS (33 minutes), and then ran `signoff run signoff/kaersutite_ha_eco.toml -j 8 --record` beside `make eco-own`. The whole target took 2 hours 36 minutes and passed. `--record` wrote the 17 main figures of `kaersutite_ha_eco` to `runs/signoff.csv`, which is committed; the `record` check of this run therefore compared nothing.

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 971 s
   PASS  equiv        6 of 6 items passed, 1180 s
   PASS  lvs          7 of 7 items passed, 1452 s
   PASS  power        5 of 5 items passed, 2494 s
   PASS  electrical   19 of 19 items passed, 2519 s
   PASS  slack        63 of 63 items passed, 2534 s
   PASS  gatesim      24 of 24 items passed, 2724 s
   PASS  routing      5 of 5 items passed, 3246 s
   PASS  drc          3 of 3 items passed, 3407 s
   PASS  ir           2 of 2 items passed, 3464 s
   PASS  mutants      3 of 3 items passed, 3472 s
   OPEN  clocks       0 of 1 items passed, 6412 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kaersutite_ha_eco (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

The lines of lock, size, placement, design, structure, grid, bench, coverage, crossings, rtl, macros, parasitics and corners (all PASS) are left out above, and `sdc`, `constrained` and `exceptions` read as `clocks`. The four audits each reported that OpenROAD had not finished after 60 minutes, as on release 1.0, so trying the 'tool:' rows again did not change them.

Frozen and goals
----------------

`frozen` compared the ECO's final DEF with release 1.0's: ports, pins, pin order, outline, placement and clock tree have 0 changes, the logic differs only in sizes, and every layer from V0 to V9 is unchanged. Its figures are 0 cells added, 0 removed, 0 moved, 17,014 resized and 0 nets rerouted. The goals passed: standard-cell leakage at TT 0.10285 mW (at most 0.1466), func setup at SS +15.2 ps (at least +10), die area 43,463 um2 and the bench figures.

Own checks
----------

Every target of `make eco-own` passed on the ECO layout:

======================== ===================================================================================
Check                    Result
======================== ===================================================================================
eco-check-slvt           7.5% of the synthesized cells, 2.5% of the final (limit 35%)
eco-check-groups         25.8, 24.6, 24.6 and 24.9% of 28,218 scan flops (22 to 28%)
eco-check-hold           6.06% of the cell area (under 7%)
eco-constraint-check     clean in func, shift and capture at SS, FF and TT
eco-clock-check          slew 57.20 ps at TT; the 42 `entry_release` registers 47.6 to 52.7 ps late at SS in
                         func, accepted in `flow/clock_check_allow.tsv`; every other window met
eco-exception-check      23 of 23 exceptions match paths
eco-shift-sim            SHIFT PASS through 16 chains
eco-xcheck               XCHECK PASS
eco-stagger-report       2,247.4, 2,318.8 and 2,292.6 ps at SS, 1,103.7, 1,138.8 and 1,119.2 ps at FF
eco-stagger-map          same map id as release 1.0 (bbb413530156a36b), written to `handoff/eco/`
eco-signoff-ir           functional 1.40% VDD and 1.82% VSS at 76.8 mW (SRAM budget), shift 0.20% and 0.22%
equivalence-eco [1]_     ECO netlist = flow input netlist (25 s), flow input netlist = RTL: PASS
reset-random             17 of 17 starts pass
eco-leakage              51.8% less at TT and 45.5% less at SS (goal 35%)
======================== ===================================================================================

.. [1] This run used the target's earlier name, which named the equivalence tool. The target became `equivalence-eco` afterwards, with the same commands (`tools/README.rst`).

Not run: the release run (`--release`) of release 1.1, which would fail on the four open audit rows as release 1.0's did, and `make handoff` inside the clean clone (it was run in the project build on the same ECO database, with the model within 0.71 ps of flat timing at SS and 1.85 ps at FF).
