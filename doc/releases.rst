Kaersutite-HA releases
======================

Each release is named by the commit of its design files. The repository has no release tags. Releases 1.0 to 1.4 share one routed layout: releases 1.1 and 1.2 have the same cells in the same places and the same wires as release 1.0, and differ from it only in cell thresholds, release 1.3 is release 1.2 with 15 cells added, 4 removed and 45 nets rerouted by a functional ECO, and release 1.4 is release 1.3 with 2,240 cells added and 74 removed by a second one. Release 2.0 is a new layout of release 1.2's logic in a smaller outline. The README's layout picture is release 1.4's. This page tells what each release is, how it was built and what its sign-off runs gave. The README gives the targets with the results of releases 1.4 and 2.0, and the section `Targets and results by release`_ at the end of this page gives every release's.

No release is signed off. Only the sign-off command's ``SIGNOFF PASS`` counts. The clean sign-off run of each release up to 1.3 and of release 2.0 gave ``SIGNOFF OPEN`` with 25 checks passed; release 1.4's clean run on its present layout lost its last checks to the machine's memory, and a run of those checks alone stands beside it (section Release 1.4). In every release, the four timing audits ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` are open with 'tool:' rows in ``signoff/pending``, because the command's audit runs one timing search for each of the 1,001 port bits, twice, and on the routed layout it cannot end within the hours that a whole run can be given (run record `Timing audits on the routed layout`_). A search from one port takes 14 to 19 s in func on the routed layout with every exception in force. A probe on release 1.2 with five times the time-out was stopped after 3 hours 35 minutes with func still in its first pass, and a retry of the four checks alone on release 1.2 traced 530 of the 1,001 ports of func's first pass in its hour. Own checks stand in for them: ``make constraint-check``, ``make clock-check`` and ``make exception-check``. The clock check passes on releases 1.2 to 1.4 with nothing accepted, and fails on releases 1.0 and 1.1 on 40 and 42 ``entry_release`` registers up to 52.7 ps late at SS in func against a window of 47.6 ps (run record `Late port registers of the clk tree: cause`_). The open items are listed in the README, section Open items.

.. _Timing audits on the routed layout: ../runs/timing_audits.rst
.. _`Late port registers of the clk tree: cause`: ../runs/clock_skew_cause.rst
.. _Clean make signoff at commit fce221f: ../runs/final_v7.rst
.. _Release run of version 1.0: ../runs/release_1_0.rst
.. _Leakage ECO of release 1.1: ../runs/leakage_eco.rst
.. _Clean sign-off run of release 1.1: ../runs/release_1_1.rst
.. _Clock skew repair of release 1.2: ../runs/clock_eco.rst
.. _`Release 1.2: sign-off run and own checks`: ../runs/release_1_2.rst
.. _Clock and exception checks on release 1.0: ../runs/stand_in_checks.rst

Release 1.0
-----------

:Design files: commit c60e47b
:Documents: commit e0160e9
:Layout: ``make eco``, in ``build/flow/results/asap7/kaersutite_ha/base``
:Sign-off run: clean ``make signoff`` at commit fce221f, ``SIGNOFF OPEN`` (run record `Clean make signoff at commit fce221f`_)
:Release run: ``SIGNOFF FAIL`` on the four open audit rows (run record `Release run of version 1.0`_)
:Standard-cell leakage: 223.1 uW at TT, 1,561.8 uW at SS (Liberty, run record `Leakage ECO of release 1.1`_)

Release 1.0 is the first release. Its design files (RTL, bench, constraints, flow and sign-off configuration) are those of commit c60e47b, on which the release run was made. RTL freeze is declared at commit 4fafb00, and the die, 292.680 x 148.500 um, was fixed there. Two later RTL changes were made, each for a reason from a report or a failing check: the stagger step of 33 delay cells (commit 5aa3cef, the stagger report) and the reset and masked ``e_req_last`` (commit 6fd692f, the four-state check).

Later commits moved two commands of the router's own from the layout scripts into hooks under ``tools/hooks/`` and the design's sign-off settings into ``signoff/kaersutite_ha_design.toml``. ``make`` still rebuilds release 1.0's final DEF, netlist and SPEF byte for byte (run record `Leakage ECO of release 1.1`_, section Release 1.0 rebuilds unchanged).

**Release 1.0 is not signed off.** The clean ``make signoff`` run at commit fce221f gave ``SIGNOFF OPEN`` with 25 checks passed and only the four audit rows open. The release run (``signoff run signoff/kaersutite_ha.toml --release``) on the same layout gave ``SIGNOFF FAIL``: 25 checks passed, and ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` failed, because under the release bars their open 'tool:' rows count as failures. The clock check, added later (run record `Clock and exception checks on release 1.0`_), finds 40 late port registers on this layout, ``entry_release`` registers of the completion block up to 52.7 ps after the mean clock arrival at SS in func, against a window of 47.6 ps (run record `Release 1.2: sign-off run and own checks`_, section Own checks). Release 1.2 mends them.

Release 1.1
-----------

:Design files: commit d3c4499
:Documents: commit dbeae90
:Layout: ``make leakage-eco``, in ``build/flow/results/asap7/kaersutite_ha/eco``
:Sign-off run: clean ``make signoff-eco`` at commit d3c4499, ``SIGNOFF OPEN`` with only the four audit rows open (run record `Clean sign-off run of release 1.1`_)
:Standard-cell leakage: 107.5 uW at TT, 851.6 uW at SS (Liberty, run record `Leakage ECO of release 1.1`_)

Release 1.1 recovers standard-cell leakage. The ECO (``eco/leakage_swap.tcl``, settings in ``eco/config.mk``) runs on a copy of release 1.0's routed database with func, shift and capture loaded at SS and FF and the sign-off constraints, and swaps combinational cells one threshold step slower, SLVT to LVT and then LVT to RVT, between masters of equal footprint and pins, so that no cell moves and no wire changes. A swap stands only if every path through the cell keeps 30 ps of setup slack in the router's extraction, which on release 1.0 read up to 19.8 ps above sign-off's. Registers, clock gates, the clock tree, the group clock muxes, the stagger delay lines and the synchronizers stay as they are. The analysis, the swaps and the before-and-after figures are in the run record `Leakage ECO of release 1.1`_, and the sign-off run in the run record `Clean sign-off run of release 1.1`_.

The clean run swapped 20,182 cells in 17,014 instances (7,248 SLVT to LVT, then 12,934 LVT to RVT, 3,168 of them SLVT cells that took both steps) with no cell added, removed or moved and no net rerouted, which sign-off's ``frozen`` check confirms. The standard cells leak 51.8% less at TT and 45.5% less at SS (Liberty), against the goal of 35% that the analysis set and the target of 30%, and the workload's leakage in sign-off fell from 2.916 to 2.810 mW, its standard-cell part by 50.9%. Setup and hold moved by less than 0.7 ps in every mode and corner, because the swaps keep 30 ps of margin and leave the tightest paths alone: func setup at SS is +15.2 ps and shift hold at FF +9.4 ps. At twelve slices a chip saves 1.39 mW at TT and 8.5 mW at SS.

The ECO has its own sign-off configuration, ``signoff/kaersutite_ha_eco.toml``, with the same locked limits and design settings, a ``[frozen]`` table against release 1.0's final DEF (ports, pins, pin order, outline, placement, clock tree, logic, and every metal and via layer) and its own goals (standard-cell leakage at TT at least 30% under release 1.0, func setup at SS at least +10 ps). ``make signoff-eco`` rebuilds release 1.0 from a clean checkout, applies the ECO, and runs that configuration's whole sign-off beside the own checks on the ECO layout (``make eco-own``), and it fails if any of them fails. Its clean run at commit d3c4499 gave ``SIGNOFF OPEN`` with 25 checks passed and only the four audit rows open.

The ECO leaves the clock tree as it is, so release 1.1 keeps release 1.0's late port registers: ``make clock-check`` finds 42 ``entry_release`` registers up to 52.7 ps after the mean at SS in func, against a window of 47.6 ps (run records `Clean sign-off run of release 1.1`_ and `Clock skew repair of release 1.2`_). The ECO takes about 37 minutes, most of it in the LVT to RVT pass, where every swap is timed in six scenes.

Release 1.2
-----------

:Design files: commit b4bc60e
:Clean run: commit 3091aff
:Layout: ``make clock-eco``, in ``build/flow/results/asap7/kaersutite_ha/clock``
:Sign-off run: clean ``make signoff-clock`` at commit 3091aff, ``SIGNOFF OPEN`` with only the four audit rows open (run record `Release 1.2: sign-off run and own checks`_)
:Standard-cell leakage: 107.8 uW at TT, 853.1 uW at SS (Liberty, run record `Clock skew repair of release 1.2`_)

Release 1.2 is release 1.1's routed layout after a clock ECO that brings 42 late port registers of the clk tree into their window, which mends the clock check's one miss. The tree builder had left the ungated ``entry_release`` registers of the completion block on its deepest branch, nine buffers below the group mux with BUFx3 to BUFx6f on 55 to 70 um of wire in the middle levels, so that 42 of them arrived up to 52.7 ps after the mean of the port registers at SS in func, against a window of 47.6 ps (run record `Late port registers of the clk tree: cause`_). The clock ECO (``eco/clock_skew.tcl``, settings in ``eco/config.mk``) runs on a copy of release 1.1's routed database with func, shift and capture at SS and FF and the sign-off constraints. It swaps tree buffers on the late branches to a faster threshold of equal footprint and pins, one at a time, until every port register is 5 ps inside its window in every scene, and then gives the data cells of the paths that the earlier clocks left under a setup floor a faster threshold too, with hold and slew held at every swap. No cell moves and no wire changes. On release 1.1 it took seven clock buffers from RVT to LVT and 22 data cells one threshold faster, and the latest port register moved from +52.7 to +37.9 ps of the mean at SS in func (run record `Clock skew repair of release 1.2`_).

The ECO has its own sign-off configuration, ``signoff/kaersutite_ha_clock.toml``, with the same locked limits and design settings, a ``[frozen]`` table against release 1.1's final DEF that excepts the seven clock buffers, and its own goals (standard-cell leakage at TT at most 1% above release 1.1, func setup at SS at least +10 ps). ``make signoff-clock`` rebuilds release 1.0 from a clean checkout, applies both ECOs, and runs that configuration's whole sign-off beside the own checks on the 1.2 layout (``make clock-own``), and it fails if any of them fails.

Its clean run from a fresh clone at commit 3091aff took 2 hours 57 minutes with 8 threads and gave ``SIGNOFF OPEN``: 25 checks passed, among them slack in every mode and corner, the frozen layout against release 1.1, IR drop, DRC, LVS, equivalence, gate-level simulation, mutants and every goal, with only the four audits open after their full hour. All 14 own checks of ``make clock-own`` passed. Its layouts have the same DEF md5 as the earlier run in the project's build (run record `Release 1.2: sign-off run and own checks`_).

The ECO mends the skew by faster thresholds on the builder's deep branch and leaves the tree as it is. A rebuilt tree would need a new layout.

Release 1.3
-----------

:Design files: commit 2ecef46
:Layout: ``make limit-eco`` on release 1.2's database, in ``build/flow/results/asap7/kaersutite_ha/limit``
:Sign-off run: clean ``make signoff-limit`` at commit 2ecef46, ``SIGNOFF OPEN`` with only the four audit rows open (run record `Release 1.3: clean sign-off run`_)
:Standard-cell leakage: 107.8 uW at TT, 853.2 uW at SS (Liberty), 0.01% over release 1.2 at TT against a bound of 1%

Release 1.3 is release 1.2's routed layout after a functional ECO. From this release on, a write of 0 to a stream's limit stores 1, so that no limit can stop the slice, and ``ID[15:8]`` reads version 2 (interface specification, section AHB-Lite registers, and the design review, section Stream limit change). The change is one patch, ``eco/limit.patch``, which make applies to copies of the RTL, the reference model and the bench under ``build/limit/source``; ``rtl/``, ``tb/`` and ``model/`` keep release 1.2's files, so that releases 1.0 to 1.2 and 2.0 still rebuild byte for byte. The patched RTL is synthesized with the slice's script, and ``scripts/eco_cones.py`` finds the 34 endpoints whose function changed: bit 0 of the 32 limit registers and ``rdata_q[8]`` and ``[9]``. ``eco/limit_eco.tcl`` copies their 15-gate cones into a copy of release 1.2's routed database, removes the 4 cells that then drive nothing, places the new cells in freed fill sites near their loads with every other cell locked, reroutes the 41 nets whose pins changed and repairs only the new cells (run record `Stream limit ECO of release 1.3`_). No register is added, so the scan chains, groups and stagger map are release 1.2's.

The ECO has its own sign-off configuration, ``signoff/kaersutite_ha_limit.toml``, with the slice's locked limits and design settings, the patched copy as its design, a ``[frozen]`` table against release 1.2's final DEF (ports, pins, pin order, outline, placement, clock tree, and the supply layers M8 and M9 with the vias on either side of M8, the four removed cells excepted) and its own goals (func setup at SS at least +10 ps, standard-cell leakage at most 1% above release 1.2's 0.10297 mW). ``make signoff-limit`` rebuilds releases 1.0 to 1.2 from a clean checkout, applies the patch and the ECO, and runs that configuration's whole sign-off beside ``make limit-own``, and it fails if any of them fails.

Its clean run from a fresh clone at commit 2ecef46 took 2 hours 33 minutes with 8 threads, rebuilt releases 1.0 to 1.2 byte for byte, and gave ``SIGNOFF OPEN``: 25 checks passed, among them the frozen layout against release 1.2 (15 cells added, 4 removed, none moved, 45 nets rerouted), slack in every mode and corner (func setup at SS +14.7 ps), IR drop, DRC, LVS, equivalence, gate-level simulation, mutants (96.7% and 100%) and all eight goals (standard-cell leakage 0.10298 mW), with only the four audits open. Every own check of ``make limit-own`` passed, among them the patched bench, the patch's tests failing on release 1.2's RTL, the two-step proof of the layout against the patched RTL, the clock check with nothing accepted, the scan shift simulation and both IR workloads. After the run, the same clone ran the bench and the patch's tests on the final netlist (all 15 pass) and wrote release 1.3's integration views (run record `Release 1.3: clean sign-off run`_).

.. _`Release 1.3: clean sign-off run`: ../runs/release_1_3.rst
.. _`Stream limit ECO of release 1.3`: ../runs/limit_eco.rst

Release 1.4
-----------

:Design files: commit 51a2f67 (RTL repair of commit 5d5820a, test patch of commit d4d214f)
:Layout: ``make repair-eco`` on release 1.3's database, in ``build/flow/results/asap7/kaersutite_ha/repair_functional``, then ``make repair-scan-eco`` on that database, in ``build/flow/results/asap7/kaersutite_ha/repair``
:Sign-off run: whole sign-off run on the layout of commit 51a2f67, which a fresh clone rebuilt byte for byte (run record `Release 1.4 with full scan: scan ECO and sign-off run`_)
:Standard-cell leakage: 108.49 uW at TT, 860.53 uW at SS (Liberty), 0.68% over release 1.2 at TT against a bound of 1%

Release 1.4 is release 1.3's routed layout after a second functional ECO, which repairs two faults of every earlier release (design review, rows Q1 and Q2). The completion queue now takes a stream only on a commit that readies a run, so that each turn of the queue presents a completion and a ready completion no longer waits behind slots of streams with nothing to complete, and ``hresetn`` no longer changes the configuration transfer's held registers or its request while the ``clk`` side may still load them (interface specification, sections Ordered completion and Resets). The repair is ``eco/repair.patch``, applied after ``eco/limit.patch`` and the test patch ``eco/repair_tests.patch`` to copies under ``build/repair/source``; ``rtl/``, ``tb/`` and ``model/`` keep release 1.2's files. Both patches also apply to release 2.0's files, which hold the same RTL, but release 2.0 is not rebuilt with them, so only release 1.4 carries the repair.

The cone search compares release 1.3's routed netlist with the patched synthesis and builds the CSR's new cones on the layout's own nets (67 cells); ``eco/repair_queue.py`` builds the queue's two flags, their registers and the push by hand beside the registers they read (1,233 cells), and the search checks both against the patched synthesis on every endpoint. The two flag registers take their clock through a chain of six buffers, 185 ps later at SS, so that their reductions over the tracker get part of the commit stage's slack. ``eco/limit_eco.tcl`` with ``eco/repair.mk`` brings the cones into a copy of release 1.3's database with every other cell locked, repairs the new cells on placed wires without SLVT cells and on routed wires with release 1.3's cells held in place, and reroutes 3,104 nets: 2,240 cells added, 74 removed, none of release 1.3's moved or resized, among them ten new registers (run record `Completion queue and configuration transfer ECO of release 1.4`_). ``ID`` keeps version 2, because the register map does not change.

The scan ECO (``eco/scan_eco.tcl`` with ``eco/repair_scan.mk``, planned by ``scripts/scan_eco_plan.py``) then swaps the ten registers for scan flops of the same size and threshold and puts each between the two nearest scan flops of its stagger group, all in group 0: two in chain 0 and eight in chain 2, which grow to 1,825 and 1,831 flops. It moves the two queue flags to SLVT, where the scan mux left their data input under the setup margin, and pads the new links for hold with 11 delay cells, mostly on the flags' scan inputs, whose clock comes through the flags' clock chain. Every other cell is locked and the nets of the layout other than those links are left alone. The group map's script fails on any flop outside the chains other than the TAP's, ``TESTCFG``'s and the reset synchronizers' (run record `Release 1.4 with full scan: scan ECO and sign-off run`_).

The ECO has its own sign-off configuration, ``signoff/kaersutite_ha_repair.toml``, with the slice's locked limits, the patched copy as its design, a ``[frozen]`` table against release 1.3's final DEF (ports, pins, pin order, outline, placement and clock tree, with the 74 removed cells, the ten new registers and the six clock buffers excepted, and the supply layers), and release 1.3's goals. ``make signoff-repair`` rebuilds releases 1.0 to 1.3 from a clean checkout, applies the patches and both ECOs, and runs that configuration's whole sign-off and then ``make repair-own``.

A fresh clone that held releases 1.0 to 1.3 byte for byte as the project's rebuilt both ECOs at commit 51a2f67 with the same final DEF as the project's build. The whole sign-off run of that layout, alone on the machine, gave ``SIGNOFF OPEN`` with 25 checks passed and only the four timing audits open: the lock, the frozen layout against release 1.3, slack in every mode and corner (func setup at SS +13.7 ps, hold at FF +11.4 ps in func and capture and +7.8 ps in shift), every goal (standard-cell leakage 0.10378 mW against at most 0.10400 mW), IR drop, DRC, LVS, routing, equivalence, gate-level simulation, coverage and mutants (96.7% and 95%, control mutant 105 surviving) among them, and it wrote the configuration's figures to ``runs/signoff.csv`` (``--record``). Every own check of ``make repair-own`` passed on the same layout, among them the full-scan check before and after the scan ECO, the shift simulation through the ten new scan flops, the patched bench at 200 and 224 entries, the new tests failing on release 1.3's RTL, the proofs against the patched RTL and against release 1.3, and the clock check with nothing accepted (run record `Release 1.4 with full scan: scan ECO and sign-off run`_).

Release 1.4 was first built at commit d9f4cd2 with a queue flag that left out the commit of the ack-stage cycle, so that a stream popped in the cycle of a commit was queued again whatever that commit readied; behind 31 such turns a completion came 24 cycles after its bound in the test ``cpl_turns`` (design review, row Q5; run record `Release 1.4: clean sign-off run`_). That layout is replaced. Its ECO scripts and patches are those of the commits up to d9f4cd2, and ``make signoff-repair`` at that commit rebuilds it. The layout of commit 5d5820a, which left the ten new registers outside the scan chains (design review, row Q6; run record `Release 1.4 with the exact queue flag: clean sign-off run`_), is replaced too, and ``make signoff-repair`` at that commit rebuilds it.

.. _`Release 1.4 with the exact queue flag: clean sign-off run`: ../runs/release_1_4_flag.rst
.. _`Release 1.4 with full scan: scan ECO and sign-off run`: ../runs/release_1_4_scan.rst
.. _`Release 1.4: clean sign-off run`: ../runs/release_1_4.rst
.. _`Completion queue and configuration transfer ECO of release 1.4`: ../runs/repair_eco.rst

Release 2.0
-----------

:Design files: commit 9644d1c
:Layout: ``make compact-netlist`` and the flow, ``make leakage-eco`` and ``make clock-eco`` on the variants of ``tools/compact.mk``, with the ECO settings of ``eco/compact.mk``, in ``build/flow/results/asap7/kaersutite_ha/compact_clock``
:Sign-off run: ``make signoff-compact`` from a fresh clone at commit 9644d1c (run record `Release 2.0: uninterrupted clean build and sign-off`_)
:Standard-cell leakage: 109.2 uW at TT, 852.8 uW at SS (Liberty), 1.29% over release 1.2 at TT against a bound of 5%

Release 2.0 is the compact derivative: the slice laid out again in an outline of 276.480 x 140.400 um (38,817.8 um2, 10.7% under the slice), for slots 10% smaller. Its ports lie on release 1.2's edges in release 1.2's order, and its logic and scan chains are release 1.2's, which the sign-off configuration holds against release 1.2's final DEF (``[frozen]`` with ``ports``, ``pin_order`` and ``logic``). Its limits are those of the slice with the die area goal of at most 39,116 um2 (``signoff/kaersutite_ha_compact.limits.toml``). The floorplan and grid are derived in the design plan, sections Floorplan and Power grid, Compact derivative, and their review is in the design review, rows C1 to C9.

The layout starts from release 1.0's routed netlist without taps, fill, clock tree and buffers, because a layout from the synthesized netlist stitched other scan chains and rebuilt other logic cones, and failed the frozen logic check on 27,444 changes (run record `Compact derivative: routed layouts`_). Pins are release 1.2's, scaled to the shorter edges; the bumps keep their pitch and are centred on the smaller die. The outline, narrower channels, a payload further east, thinner M6 straps and raised west pins were judged at global route (run record `Compact derivative: floorplan runs`_). The flow's repair only sizes cells and adds buffers. Release 1.1's threshold swap and release 1.2's clock repair then run as scripted stages on the derivative's routed database. The swap stopped on the derivative at first, on one pin pushed past its slew limit, and now takes back the swaps on any net with a pin over its limit (six on the derivative).

With the slice's swap margin of 30 ps the first build leaked 28.0% more than release 1.2 at TT and missed its goal (run record `Release 2.0: clean build and sign-off`_): the denser layout's flow had spent more SLVT cells, and the swap refused 4,739 of them. On that layout the router's extraction read every register endpoint under 40 ps at least 4.1 ps under sign-off's, except 26 bits of the scheduler's skid and output beat registers, which it read up to 6.9 ps over it. The derivative's swap therefore keeps 10 ps of setup through each swapped cell, and 17 ps through each cell in the fan-in of those two register groups (``eco/compact.mk``, ``eco/compact_guard.tsv``; run record `Leakage swap of release 2.0`_). It took 11,624 SLVT cells to LVT and 12,625 LVT cells to RVT, and the clock repair then took 11 clock buffers and 79 data cells to a faster threshold.

``make signoff-compact`` ran from a fresh clone at commit 9644d1c with an empty build folder in one go, in 2 hours 54 minutes, and rebuilt releases 1.0 and 1.2 byte for byte on the way. Its sign-off run gave ``SIGNOFF OPEN`` with 25 checks passed: the frozen layout against release 1.2, slack in every mode and corner (func setup at SS +12.4 ps), every goal (standard-cell leakage 0.10308 mW against at most 0.10812 mW), IR drop, DRC, LVS, routing, equivalence, gate-level simulation and mutants among them, with only the four timing audits open after their full hour. It wrote the configuration's figures to ``runs/signoff.csv`` (``--record``). Every own check passed, the clock check among them with nothing accepted (run record `Release 2.0: uninterrupted clean build and sign-off`_).

.. _Release 2.0\: clean build and sign-off: ../runs/release_2_0.rst
.. _Release 2.0\: uninterrupted clean build and sign-off: ../runs/release_2_0_clean.rst
.. _Leakage swap of release 2.0: ../runs/leakage_2_0.rst
.. _Compact derivative\: routed layouts: ../runs/compact_route.rst
.. _Compact derivative\: floorplan runs: ../runs/compact_floorplan.rst

Targets and results by release
------------------------------

Each release column names the run its figures come from:

- release 1.0, the clean ``make signoff`` at commit fce221f (run `final_v7`_)
- release 1.1, the clean ``make signoff-eco`` at commit d3c4499 (run `release_1_1`_)
- release 1.2, the clean ``make signoff-clock`` at commit 3091aff (run `release_1_2`_)
- release 1.3, the clean ``make signoff-limit`` at commit 2ecef46 (run `release_1_3`_)
- release 1.4, the whole sign-off run on the layout of commit 51a2f67 (run `release_1_4_scan`_)
- release 2.0, the uninterrupted clean ``make signoff-compact`` at commit 9644d1c (run `release_2_0_clean`_)

A figure from another run names that run after it. A new release adds one column.

.. list-table::
   :header-rows: 1
   :widths: 13 13 10 10 10 10 10 10 14

   * - Target
     - Limit
     - 1.0, run `final_v7`_
     - 1.1, run `release_1_1`_
     - 1.2, run `release_1_2`_
     - 1.3, run `release_1_3`_
     - 1.4, run `release_1_4_scan`_
     - 2.0, run `release_2_0_clean`_
     - Check
   * - Setup, func, SS
     - no negative slack at 0.952 ns; releases 1.1 to 2.0 at least +10 ps
     - +15.1 ps
     - +15.2 ps
     - +15.3 ps
     - +14.7 ps
     - +13.7 ps
     - +12.4 ps
     - sign-off ``slack``
   * - Hold, func, FF
     - no negative slack
     - +18.2 ps
     - +18.2 ps
     - +18.2 ps
     - +18.2 ps
     - +11.4 ps
     - +12.2 ps
     - sign-off ``slack``
   * - Setup, shift, SS
     - no negative slack at 10 ns
     - +0.58 ns
     - +0.58 ns
     - +0.58 ns
     - +0.58 ns
     - +0.99 ns
     - +0.60 ns
     - sign-off ``slack``
   * - Hold, shift, FF
     - no negative slack
     - +9.5 ps
     - +9.4 ps
     - +9.4 ps
     - +9.4 ps
     - +7.8 ps
     - +6.5 ps
     - sign-off ``slack``
   * - Setup, capture, SS
     - no negative slack at 10 ns
     - +0.58 ns
     - +0.58 ns
     - +0.58 ns
     - +0.58 ns
     - +8.55 ns
     - +0.60 ns
     - sign-off ``slack``
   * - Hold, capture, FF
     - no negative slack
     - +18.2 ps
     - +18.2 ps
     - +18.2 ps
     - +18.2 ps
     - +11.4 ps
     - +12.2 ps
     - sign-off ``slack``
   * - Port registers around the mean clock arrival, every clock, mode and corner
     - within 5% of the period or 30 ps
     - 40 registers up to 52.7 ps out of 47.6 ps at SS in func (run `release_1_2`_, project build)
     - 42 registers up to 52.7 ps out of 47.6 ps at SS in func
     - every one within, latest +37.9 ps of 47.6 ps at SS in func
     - every one within, latest +37.9 ps of 47.6 ps at SS in func
     - every one within, latest +39.2 ps of 47.6 ps at SS in func
     - every one within, latest +41.5 ps of 47.6 ps at SS in func (after the clock repair)
     - ``make clock-check``
   * - Clock pin slew
     - at most 60 ps at TT
     - 57.2 ps (64.1 ps at SS), run `stand_in_checks`_
     - 57.2 ps (64.1 ps at SS, run `clock_eco`_)
     - 57.2 ps (64.1 ps at SS)
     - 57.2 ps (64.1 ps at SS)
     - 57.4 ps (64.3 ps at SS)
     - 58.9 ps (67.7 ps at SS)
     - ``make clock-check``
   * - Standard-cell leakage, TT
     - release 1.1 at least 30% under release 1.0; release 1.2 at most 1% over release 1.1; release 1.3 at most 1% over release 1.2; release 2.0 at most 5% over release 1.2
     - 223.1 uW, run `leakage_eco`_
     - 107.5 uW (51.8% less), run `leakage_eco`_
     - 107.8 uW (+0.21%), run `clock_eco`_
     - 107.8 uW (+0.01% over release 1.2)
     - 108.5 uW (+0.68%)
     - 109.2 uW (+1.29% over release 1.2), run `release_2_0_clean`_
     - ``make eco-leakage``, ``clock-leakage``, ``limit-leakage`` (Liberty)
   * - Standard-cell leakage, SS
     - release 1.1 at least 30% under release 1.0
     - 1,561.8 uW, run `leakage_eco`_
     - 851.6 uW (45.5% less), run `leakage_eco`_
     - 853.1 uW (+0.18%), run `clock_eco`_
     - 853.2 uW (+0.01%)
     - 860.5 uW (+0.9%)
     - 852.8 uW (-0.04% against release 1.2)
     - ``make eco-leakage``, ``clock-leakage``, ``limit-leakage`` (Liberty)
   * - Leakage of the workload, TT
     - none
     - 2.916 mW
     - 2.810 mW (standard cells 0.103 mW)
     - 2.810 mW (standard cells 0.1030 mW, +0.13%)
     - 2.810 mW (standard cells 0.1030 mW, goal at most 0.1040 mW)
     - 2.811 mW (standard cells 0.10378 mW, +0.79% over 1.2's 0.10297)
     - 2.810 mW (standard cells 0.1031 mW, goal at most 0.1081 mW)
     - sign-off ``power``
   * - Power, functional workload
     - none
     - 97.4 mW at TT
     - 97.0 mW at TT
     - 97.0 mW at TT
     - 97.0 mW at TT
     - 97.2 mW at TT
     - 96.2 mW at TT
     - sign-off ``power``
   * - Cells
     - planned 95,000 (ceiling 190,000)
     - 95,039 synthesized at 200 entries
     - same netlist
     - same netlist
     - 95,083 synthesized from the patched RTL
     - 95,438 (patched netlist)
     - same netlist
     - sign-off ``size``
   * - Die area
     - 43,460 to 43,466 um2; release 2.0 at most 39,116 um2
     - 43,463 um2
     - 43,463 um2
     - 43,463 um2
     - 43,463 um2
     - 43,463 um2
     - 38,818 um2 (goal at most 39,116)
     - sign-off ``goals``
   * - Layout against the release before
     - only the ECO's cells change; release 2.0 keeps release 1.2's ports, pin order and logic
     - not applicable
     - 0 cells added, removed or moved, 17,014 resized, 0 nets rerouted
     - 0 cells added, removed or moved, 29 resized (7 of them clock buffers, excepted), 0 nets rerouted
     - 15 cells added, 4 removed (excepted), 0 moved or resized, 45 nets rerouted
     - 12 of 12 items; by the ECOs' cell lists 2,251 cells added and 74 removed (excepted), the 10 registers and 6 clock buffers on the clock trees excepted, none of release 1.3's moved or resized
     - ports, pin order and logic as release 1.2 (3 of 3)
     - sign-off ``frozen``
   * - Sustained throughput
     - at most 2.0 cycles per line
     - 2.0
     - same RTL
     - same RTL
     - 2.0 cycles per line
     - 2.0 (patched RTL)
     - same RTL
     - bench ``+test=workload``
   * - Header to first east beat
     - at most 10 cycles
     - 9
     - same RTL
     - same RTL
     - 9 cycles
     - 9
     - same RTL
     - bench ``+test=latency``
   * - Ack to ordered completion
     - at most 8 cycles
     - 4
     - same RTL
     - same RTL
     - 4 cycles
     - 4; every completion of the sign-off bench and of the new tests within the bound, 4 cycles to spare
     - same RTL
     - bench ``+test=latency``
   * - SLVT share
     - at most 35% of cells
     - 8.0%
     - 2.5%
     - 2.5%
     - 2.5%
     - 2.5%
     - 2.6%
     - ``scripts/slvt_share.py`` on the final DEF
   * - Hold buffers
     - under 7% of cell area
     - 6.06%
     - 6.06%
     - 6.06%
     - 6.06%
     - 6.33%
     - 5.67%
     - ``make check-hold``
   * - Scan flops per stagger group
     - 22 to 28%
     - 25.8, 24.6, 24.6, 24.9%
     - 25.8, 24.6, 24.6, 24.9%
     - 25.8, 24.6, 24.6, 24.9%
     - 25.8, 24.6, 24.6, 24.9%
     - 25.9, 24.6, 24.6, 24.9%
     - 25.8, 24.6, 24.6, 24.9%
     - ``make check-groups``
   * - Group shift edge separation
     - at least 1 ns, SS and FF
     - 2,247 ps at SS, 1,104 ps at FF
     - 2,247 ps at SS, 1,104 ps at FF
     - 2,264 ps at SS, 1,110 ps at FF
     - 2,264.4 ps at SS, 1,109.5 ps at FF
     - 2,102 ps at SS, 1,032 ps at FF
     - 2,271 ps at SS, 1,114 ps at FF
     - ``make stagger-report``
   * - Static IR drop, functional
     - 2.4% per rail
     - 1.81% VDD, 1.92% VSS
     - 1.81% VDD, 1.92% VSS
     - 1.81% VDD, 1.92% VSS
     - 1.81% VDD, 1.92% VSS
     - 1.81% VDD, 1.92% VSS
     - 1.85% VDD, 1.92% VSS
     - sign-off ``ir``, SRAM power from Liberty
   * - Static IR drop, functional, SRAM budget
     - 2.4% per rail
     - 1.40% VDD, 1.83% VSS
     - 1.40% VDD, 1.82% VSS
     - 1.40% VDD, 1.82% VSS
     - 1.40% VDD, 1.82% VSS
     - 1.40% VDD, 1.82% VSS
     - 1.42% VDD, 1.98% VSS
     - ``make functional-ir``
   * - Static IR drop, shift
     - 2.4% per rail
     - 0.20% VDD, 0.22% VSS
     - 0.20% VDD, 0.22% VSS
     - 0.20% VDD, 0.22% VSS
     - 0.20% VDD, 0.22% VSS
     - 0.20% VDD, 0.22% VSS
     - 0.22% VDD, 0.23% VSS
     - ``make shift-ir``
   * - Mutants caught, all and control
     - 85% and 70%
     - 93.3% and 100%
     - 93.3% and 100%
     - 93.3% and 100%; 96.7% and 100% with the stagger extra bench (run `bench_stagger`_)
     - 96.7% (93.3% by the own bench), 100%
     - 96.7% (93.3% by the own bench) and 95% (control mutant 105 survived)
     - 96.7% and 100% (with the stagger extra bench)
     - sign-off ``mutants``
   * - Full scan
     - every flop but the TAP's, ``TESTCFG``'s and the reset synchronizers' in a chain
     - none left out (run `release_1_4_scan`_, clean clone)
     - none left out (run `release_1_4_scan`_, clean clone)
     - none left out (run `release_1_4_scan`_, clean clone)
     - none left out (run `release_1_4_scan`_, clean clone)
     - none left out, 28,228 scan flops; the functional ECO's layout fails on its ten registers
     - not run; chains of release 1.2
     - ``make stagger-map``, ``repair-full-scan-before``
   * - Scan shift simulation
     - every bit of 16 chains
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - ``make shift-sim``, final netlist
   * - No control output unknown after reset
     - none unknown
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - ``make xcheck``, final netlist
   * - Random-start resets
     - every start passes
     - 17 of 17 (RTL; run `release_1_1`_, whose RTL is release 1.0's)
     - same RTL, 17 of 17
     - same RTL, 17 of 17
     - 17 of 17 (patched RTL)
     - 17 of 17 (patched RTL)
     - 17 of 17
     - ``make reset-random``
   * - Constraints on the routed layout
     - clean ``check_setup``
     - clean in 3 modes at 3 corners
     - clean in 3 modes at 3 corners
     - clean in 3 modes at 3 corners
     - clean in 3 modes at SS, FF and TT
     - clean in 3 modes at 3 corners
     - clean in 3 modes at 3 corners
     - ``make constraint-check``
   * - Exceptions matching paths
     - every one
     - 23 of 23, run `stand_in_checks`_
     - 23 of 23
     - 23 of 23
     - 23 of 23
     - 23 of 23
     - 23 of 23
     - ``make exception-check``
   * - Equivalence, layout to RTL
     - proved
     - proved
     - proved
     - proved
     - proved against the patched RTL
     - proved (patched RTL)
     - proved
     - sign-off ``equiv`` and ``rtl``, ``make equivalence-eco``
   * - DRC and LVS
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - Router DRC, global route overflow
     - 0 violations
     - 0 violations, 18 edges over capacity
     - 0 violations, wires of release 1.0
     - 0 violations, wires of release 1.0
     - 0 violations, release 1.0's wires but 45 rerouted nets, 15 edges over capacity in the ECO's global route
     - 0 violations, 6 edges over (functional ECO's global route), none in the scan ECO's
     - 0 violations, 40 edges over capacity
     - ``make check-route``, flow log, sign-off ``routing``

The SRAM power and every IR figure rest on typical-only SRAM models and are estimates. The functional workload is the heavier of the two. The standard-cell leakage figures are the Liberty leakage of the standard cells, without the SRAMs' 2.707 mW, from ``make leakage-report`` and ``make leakage-compare`` (runs `leakage_eco`_, `clock_eco`_, for release 1.3 `release_1_3`_ and for release 2.0 `release_2_0_clean`_). The clock check figures of releases 1.0 and 1.1 come from ``make clock-check`` on their layouts as rebuilt in the project's build (runs `stand_in_checks`_, `clock_eco`_ and `release_1_2`_), which are byte for byte those of the clean runs. Release 1.1's clean run gave the same 42 registers.

.. _final_v7: ../runs/final_v7.rst
.. _release_1_1: ../runs/release_1_1.rst
.. _release_1_2: ../runs/release_1_2.rst
.. _release_1_3: ../runs/release_1_3.rst
.. _release_1_4_scan: ../runs/release_1_4_scan.rst
.. _release_2_0_clean: ../runs/release_2_0_clean.rst
.. _leakage_eco: ../runs/leakage_eco.rst
.. _clock_eco: ../runs/clock_eco.rst
.. _stand_in_checks: ../runs/stand_in_checks.rst
.. _bench_stagger: ../runs/bench_stagger.rst
