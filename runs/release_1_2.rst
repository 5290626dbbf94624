Release 1.2: sign-off run and own checks
========================================

Release 1.2 is release 1.1's routed layout after the clock skew repair (`runs/clock_eco.rst`). This record holds its sign-off run and its own checks. Both were made in the project's build, on release 1.1 as rebuilt there (its final DEF has the same md5, eff21f3c..., as that of the clean release 1.1 run) and the clock ECO of commit c3fa972, with the design files of commit b4bc60e. The clean run from a fresh clone with an empty build folder (`make signoff-clock`) was made afterwards at commit 3091aff and is given first.

Clean run
---------

`make signoff-clock SIGNOFF_CLOCK_ARGS=--record` ran in a fresh clone of commit 3091aff, with `build/` a link to an empty folder, from 17:17 to 20:15 UTC with 8 threads. It rebuilt release 1.0 (synthesis to GDS in 14 minutes), applied the leakage ECO (29 minutes) and the clock ECO (11 minutes, the GDS included), and then ran the sign-off command and `make clock-own` side by side. Each final DEF has the same md5 as the project's build: 988f824b... for release 1.0, eff21f3c... for release 1.1 and 5344515d... for release 1.2, so the ECO made the same 7 clock and 22 data swaps. The make ended with exit 0. The verdict lines of the sign-off run:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 130 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  placement    4 of 4 items passed, 182 s
    PASS  structure    7 of 7 items passed, 243 s
    PASS  grid         7 of 7 items passed, 367 s
    PASS  bench        17 of 17 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 730 s
    PASS  crossings    10 of 10 items passed, 854 s
    PASS  frozen       27 of 27 items passed, 1332 s
    PASS  lvs          7 of 7 items passed, 1676 s
    PASS  equiv        6 of 6 items passed, 1898 s
    PASS  macros       11 of 11 items passed, 2142 s
    PASS  power        5 of 5 items passed, 2612 s
    PASS  rtl          7 of 7 items passed, 2716 s
    PASS  ir           2 of 2 items passed, 3169 s
    PASS  parasitics   3 of 3 items passed, 3322 s
    PASS  electrical   19 of 19 items passed, 3322 s
    PASS  slack        63 of 63 items passed, 3343 s
    PASS  corners      14 of 14 items passed, 3352 s
    PASS  gatesim      24 of 24 items passed, 3378 s
    PASS  routing      5 of 5 items passed, 3962 s
    PASS  drc          3 of 3 items passed, 4244 s
    PASS  mutants      3 of 3 items passed, 4402 s
    OPEN  sdc          0 of 1 items passed, 7069 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); ...
    OPEN  exceptions   0 of 1 items passed, 7069 s
    OPEN  constrained  0 of 1 items passed, 7069 s
    OPEN  clocks       0 of 1 items passed, 7069 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kaersutite_ha_clock (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals that of the run in the project's build below: func setup at SS +15.3 ps, func hold at FF +18.2 ps, shift hold at FF +9.4 ps, standard-cell leakage 0.10297 mW, power 96.98 mW, IR drop 1.92%, 29 cells resized and none added, removed or moved, no net rerouted, mutants 93.3% and 100%. The figures written to `runs/signoff.csv` left the file unchanged. This time the four audit sessions ran their full hour (19:07 to 20:10 UTC) and ran out of it, so they stand open under their 'tool:' rows as in releases 1.0 and 1.1.

Every own check of `make clock-own` passed (18:12 to 18:57 UTC), with the figures of the table under "Own checks": SLVT 2.5%, hold cells 6.06%, groups 25.8/24.6/24.6/24.9%, constraints clean in 9 scenes, every port register within its window with nothing accepted (latest of clk +37.9 ps at SS in func, window 47.6 ps), clock pin slew 57.2 ps at TT and 64.1 ps at SS, 23 of 23 exceptions, SHIFT PASS, XCHECK PASS, stagger 2,264.4/2,318.8/2,292.6 ps at SS and 1,109.6/1,138.8/1,119.2 ps at FF, IR 1.40%/1.82% functional and 0.20%/0.22% shift, equivalence PASS (43 s), 17 of 17 random starts, leakage +0.21% at TT. The files it rewrote under `handoff/clock/` differ from the committed ones only in the paths, date and commit in their headers.

Sign-off run in the project's build
-----------------------------------

`signoff run signoff/kaersutite_ha_clock.toml -j 8 --record`, started at 15:07 UTC, took 72 minutes until it was stopped. Its verdict lines:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 112 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  structure    7 of 7 items passed, 214 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  bench        17 of 17 items passed, 514 s
    PASS  coverage     3 of 3 items passed, 738 s
    PASS  equiv        6 of 6 items passed, 1065 s
    PASS  frozen       27 of 27 items passed, 1128 s
    PASS  lvs          7 of 7 items passed, 1929 s
    PASS  crossings    10 of 10 items passed, 1976 s
    PASS  macros       11 of 11 items passed, 2122 s
    PASS  gatesim      24 of 24 items passed, 2646 s
    PASS  power        5 of 5 items passed, 2758 s
    PASS  rtl          7 of 7 items passed, 2768 s
    PASS  parasitics   3 of 3 items passed, 2787 s
    PASS  electrical   19 of 19 items passed, 2787 s
    PASS  slack        63 of 63 items passed, 2804 s
    PASS  corners      14 of 14 items passed, 2813 s
    PASS  ir           2 of 2 items passed, 3257 s
    PASS  routing      5 of 5 items passed, 3895 s
    PASS  drc          3 of 3 items passed, 4100 s
    PASS  mutants      3 of 3 items passed, 4141 s
    OPEN  sdc          0 of 1 items passed, 4326 s
    OPEN  exceptions   0 of 1 items passed, 4326 s
    OPEN  constrained  0 of 1 items passed, 4326 s
    OPEN  clocks       0 of 1 items passed, 4326 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kaersutite_ha_clock (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

The run gave SIGNOFF OPEN with 25 checks passed, among them slack in every mode and corner, the frozen layout against release 1.1 (27 of 27 items, 29 cells resized, the seven clock buffers by the `except` list, no cell added, removed or moved, no net rerouted), IR drop, DRC, LVS, routing, equivalence, gate-level simulation, mutants and all eight goals (func setup at SS +15.3 ps against 10 ps, standard-cell leakage 0.10297 mW against 0.10387 mW). The four timing audits did not end. Their sessions started at about 15:54 UTC, and they were stopped at 16:19 UTC, after 25 minutes, so that the run could end within this session; each ran out of its hour in the runs of releases 1.0 and 1.1. The command then listed them as open under their 'tool:' rows. The worst func setup path at SS is now `w_cpl_ready` to `u_completion.w_cpl_valid` (+15.3 ps), and the earlier worst, into `entry_release[73]`, is no longer among the five worst.

============================== ============ ============ ============
Figure                         Release 1.0  Release 1.1  Release 1.2
============================== ============ ============ ============
Setup, func, SS                +15.1 ps     +15.2 ps     +15.3 ps
Hold, func, FF                 +18.2 ps     +18.2 ps     +18.2 ps
Hold, shift, FF                +9.5 ps      +9.4 ps      +9.4 ps
Setup, shift and capture, SS   +0.58 ns     +0.58 ns     +0.58 ns
Leakage of the workload, TT    2.916 mW     2.810 mW     2.810 mW
Power, functional, TT          97.4 mW      97.0 mW      97.0 mW
IR drop, functional            1.81 / 1.92% 1.81 / 1.92% 1.81 / 1.92%
============================== ============ ============ ============

Own checks
----------

Every target of `make clock-own` passed on the 1.2 layout (15:03 to 15:40 UTC, beside the sign-off run):

======================== ===================================================================================
Check                    Result
======================== ===================================================================================
clock-check-slvt         2.5% of the final cells (3,301 SLVT of 131,941; limit 35%)
clock-check-groups       25.8, 24.6, 24.6 and 24.9% of 28,218 scan flops (22 to 28%)
clock-check-hold         6.06% of the cell area (under 7%)
clock-constraint-check   clean in func, shift and capture at SS, FF and TT
clock-clock-check        every port register of every clock within its window in every mode at SS, FF and TT,
                         with nothing accepted; latest of clk +37.9 ps at SS in func (window 47.6 ps); clock
                         pin slew 57.2 ps at TT (64.1 ps at SS)
clock-exception-check    23 of 23 exceptions match paths
clock-shift-sim          SHIFT PASS through 16 chains
clock-xcheck             XCHECK PASS
clock-stagger-report     2,264.4, 2,318.8 and 2,292.6 ps at SS, 1,109.6, 1,138.8 and 1,119.2 ps at FF
clock-stagger-map        same map id as releases 1.0 and 1.1 (bbb413530156a36b), written to `handoff/clock/`
clock-signoff-ir         functional 1.40% VDD and 1.82% VSS (SRAM budget), shift 0.20% and 0.22%
clock-equivalence        ECO netlist = flow input netlist (43 s), flow input netlist = RTL: PASS
reset-random             17 of 17 starts pass
clock-leakage            +0.21% at TT and +0.18% at SS against release 1.1 (bound +1% at TT)
======================== ===================================================================================

The stagger separation of group 1 rose from 2,247.4 to 2,264.4 ps at SS and from 1,103.7 to 1,109.6 ps at FF, because group 0's latest register arrives earlier. `make handoff` built release 1.2's views (`build/handoff/1.2/`), and its timing model differs from flat timing by at most 0.71 ps at SS and 1.85 ps at FF with the cell derates, as release 1.1's did.

On releases 1.0 and 1.1, `make clock-check` now fails, since the allowance file is empty: 40 registers on release 1.0 (seen in this session) and 42 on release 1.1, as listed in `signoff/pending` (row `clock-check-1.0-1.1`). The CI step that checks the clock tree of release 1.0 was run against the 40 findings of release 1.0 and passed, and against release 1.1's clean output, which has none, and failed, as it must.

Not run
-------

- The release run (`--release`) of release 1.2, which would fail on the four open audit rows as release 1.0's did.
