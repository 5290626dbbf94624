Release 1.4 with full scan: scan ECO and sign-off run
=====================================================

Release 1.4's functional ECO (run record `Completion queue and configuration transfer ECO of release 1.4`_) added ten registers as plain flops: ``u_completion.commit_first``, ``commit_second``, ``last_ready``, ``last_stream[0]`` to ``[4]`` and ``u_csr.drain_wait[0]`` and ``[1]``. Scan is swapped in and stitched only in release 1.0's flow, after the floorplan and after global placement, and neither ECO script swaps or stitches, so the ten stayed outside the 16 chains. The group map's script traced only the chains that exist and checked only that every scan flop sat in one, and the shift simulation followed that map, so both passed. The requirements ask for full scan, and the plan leaves out only the TAP flops, ``TESTCFG`` and the reset synchronizers.

The fix has two parts. The group map's script (``scripts/scan_map.py``) now fails on every flop outside the chains other than those, and release 1.4's layout is the functional ECO's routed database after a scan ECO that chains the ten. Release 1.3's ECO added no register, and the final layouts of releases 1.0 to 1.3 pass the new check with none left out.

.. _`Completion queue and configuration transfer ECO of release 1.4`: repair_eco.rst

The full-scan check
-------------------

On the functional ECO's layout (the final DEF of commit 5d5820a, md5 a3a8da7d, now the variant ``repair_functional``), the group map's script fails on exactly the ten registers, which ``make repair-full-scan-before`` requires:

.. code-block:: text

     full scan: 10 flops outside the TAP and the reset synchronizers are in no chain
       not scanned: u_completion.commit_first$_SDFF_PP0_ (DFFHQNx2_ASAP7_75t_L)
       not scanned: u_completion.commit_second$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L)
       ...
       not scanned: u_csr.drain_wait[1]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)
   FAIL
   repair-full-scan-before: PASS, the check failed on the functional ECO's layout, on u_completion.commit_first
   u_completion.commit_second u_completion.last_ready u_completion.last_stream[0] ... u_csr.drain_wait[1]

On the final layout after the scan ECO it passes (``make repair-stagger-map``):

.. code-block:: text

     full scan: 0 flops outside the TAP and the reset synchronizers are in no chain
     stitch map build/flow/results/asap7/kaersutite_ha/repair/scan_map.tsv: 0 differences
     group 0:   7300 scan flops,  25.9%  ok
   PASS

The final DEFs of releases 1.0 to 1.3 in the clean clone of the run record `Release 1.4 with the exact queue flag: clean sign-off run`_ pass it too, each with 0 flops left out.

.. _`Release 1.4 with the exact queue flag: clean sign-off run`: release_1_4_flag.rst

The scan ECO
------------

``scripts/scan_eco_plan.py`` takes each flop that no chain holds, finds its stagger group from its clock (group 0 for all ten, the ``hclk`` registers through the test clock mux), and puts it between the two neighbouring scan flops of that group that lie nearest to it. It writes the stitch list and the stitch map that the result must trace to. Nearest links keep the new scan wires at 0.6 to 8.0 um, but chain 2 takes eight of the ten:

========================================== ===== ========================================================= =============
Register                                   Chain Between                                                   Mean distance
========================================== ===== ========================================================= =============
``u_csr.drain_wait[0]``                    0     ``transfer_busy`` and ``transfer_req``                    1.0 um
``u_csr.drain_wait[1]``                    0     ``transfer_req`` and ``u_req_sync.sync_stage1``           0.6 um
``u_completion.last_stream[0]``            2     ``read_word[78]`` and ``read_word[91]``                   6.2 um
``u_completion.last_stream[1]`` to ``[4]`` 2     ``read_word[65]`` and ``entry_release[125]`` to ``[122]`` 3.4 to 8.0 um
``u_completion.last_ready``                2     ``free_entry[6]`` and ``commit_stream[4]``                6.3 um
``u_completion.commit_first``              2     ``commit_stream[4]`` and ``commit_valid``                 2.6 um
``u_completion.commit_second``             2     ``commit_valid`` and ``uncorrectable_words[0]``           2.9 um
========================================== ===== ========================================================= =============

``eco/scan_eco.tcl`` with ``eco/repair_scan.mk`` then runs four router sessions on a copy of the functional ECO's database (``make repair-scan-eco``):

============================ ==================================================================================
Session                      Result
============================ ==================================================================================
Stitch, flow's constraints   each flop swapped for the scan flop of its size and threshold under its name, on
                             its link and its next flop's scan enable, legalized with every other cell locked
                             (1,121 fill and decap cells freed around them), 41 nets rerouted, 0 violations;
                             ``commit_first`` and ``commit_second`` kept 2.4 and 0.4 ps of setup on D and moved
                             to SLVT (8.0 and 4.6 ps at the end)
Hold, flow's constraints     10 hold buffers on three new scan inputs: ``commit_first`` -68.7 to +74.6 ps,
                             ``commit_second`` -51.6 to +73.7 ps, ``last_stream[0]`` +3.8 to +39.4 ps
Hold, shift                  1 hold buffer on the link from ``drain_wait[1]`` to ``u_req_sync``'s first
                             stage, which had +6.3 ps; the worst shift hold is then +8.1 ps, on
                             ``u_ack_sync`` of release 1.3
Finish                       rows filled again; against the functional ECO 11 cells added and the ten flops
                             resized and moved, besides fill and decap cells, none of release 1.3's moved;
                             router DRC 0; func setup +4.1 ps and hold +8.1 ps in the router's extraction
============================ ==================================================================================

The two queue flags take their clock through the six-buffer chain of the functional ECO, 185 ps late at SS, so their scan inputs from ``commit_stream[4]`` and ``commit_valid`` missed hold by 52 to 69 ps in the flow's constraints until the hold sessions padded them with four delay cells each. The hold sessions may only pad the nets into the new scan inputs and out of the new flops' QN: every other cell and net is marked dont_touch and every placed cell locked. The scan mux in front of D cost the two flags a few ps of setup, which the move to SLVT gave back; the standard cells' leakage at TT rose by 0.06 uW.

The final DEF was md5 1eb9714b in the project's build and in the clone below alike, and ``make repair-scan-eco`` run twice in the project's build wrote it both times. Commit b0fb5b6 then moved the steps that the scan ECO shares with the functional ECO script into ``eco/eco_steps.tcl``; with it, ``make limit-eco`` and ``make release-1.4-layout`` in the project's build wrote the same final DEFs (release 1.3 md5 2e05b2d6, the functional ECO a3a8da7d, the scan ECO 1eb9714b), the same cell lists and the same router slack. The GDS files differ only in their time stamps.

Clean build
-----------

The clone of the run record `Release 1.4 with the exact queue flag: clean sign-off run`_, whose build holds releases 1.0 to 1.3 byte for byte as the project's, took commit 51a2f67 by ``git pull`` and ran ``make release-1.4-layout`` from 17:11 UTC: the patched synthesis (the same netlist as before), the queue's cone and the cone search, the functional ECO into ``repair_functional`` (final DEF md5 a3a8da7d, as at commit 5d5820a) and the scan ECO into ``repair`` (md5 1eb9714b), in 5 minutes.

Sign-off run
------------

The whole ``signoff run signoff/kaersutite_ha_repair.toml -j 8 --record`` (``make signoff-repair-command SIGNOFF_REPAIR_ARGS=--record``) ran in the project's checkout at commit 51a2f67, on the final DEF of md5 1eb9714b and the patched copy of ``make repair-source``, from 17:33 to 19:00 UTC, with nothing else running on the machine:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 91 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  bench        17 of 17 items passed, 297 s
   PASS  frozen       12 of 12 items passed, 473 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  coverage     3 of 3 items passed, 624 s
   PASS  lvs          7 of 7 items passed, 754 s
   PASS  crossings    10 of 10 items passed, 1169 s
   PASS  macros       11 of 11 items passed, 1186 s
   PASS  rtl          7 of 7 items passed, 1313 s
   PASS  parasitics   3 of 3 items passed, 1441 s
   PASS  electrical   19 of 19 items passed, 1442 s
   PASS  slack        63 of 63 items passed, 1450 s
   PASS  corners      14 of 14 items passed, 1455 s
   PASS  power        5 of 5 items passed, 1543 s
   PASS  gatesim      24 of 24 items passed, 1863 s
   PASS  ir           2 of 2 items passed, 1960 s
   PASS  routing      5 of 5 items passed, 2131 s
   PASS  drc          3 of 3 items passed, 2318 s
   PASS  mutants      3 of 3 items passed, 2515 s
   OPEN  sdc          0 of 1 items passed, 5192 s
   OPEN  exceptions   0 of 1 items passed, 5192 s
   OPEN  constrained  0 of 1 items passed, 5192 s
   OPEN  clocks       0 of 1 items passed, 5192 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kaersutite_ha_repair (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions;
   not applicable: antenna, rebuilt, levels, faults, record

The four audits ran out of their hour, as in every release (``openroad had not finished after 60 minutes``), and stay open on their ``tool:`` rows. The slack check read func setup at SS +13.7 ps (``w_cpl_ready`` to ``u_completion.w_cpl_valid``), hold at FF +11.4 ps in func and capture (an entry's ``older`` register into ``commit_first``), and +7.8 ps in shift (``u_ack_sync``'s first stage to its second, on release 1.3's cells). The goals read standard-cell leakage 0.10378 mW against at most 0.10400 mW, and the workload's power is 97.2 mW at TT; static IR drop 1.81% on VDD and 1.92% on VSS. The mutant check drew the same 30 and 20 mutants as on the layout without scan and caught 29 (96.7%, 93.3% by the slice's own bench) and 19 (95%); the survivors are survivor 17 of the earlier releases and control mutant 105. With ``--record`` the run wrote the configuration's 17 figures to ``runs/signoff.csv``. The lock check ran, since the checkout lies in the project's folder, and passed.

Own checks
----------

``make repair-own`` ran in the project's build on the same final DEF (md5 1eb9714b) from 17:11 to 17:32 UTC, before the sign-off run, and passed every check:

=========================== ======================================================================
Check                       Result
=========================== ======================================================================
Full scan before the ECO    the group map's check fails on the functional ECO's layout on exactly
                            the ten registers
SLVT                        3,320 of 134,129 cells, 2.5% (limit 35%)
Stagger groups              25.9, 24.6, 24.6, 24.9% of 28,228 scan flops (22 to 28%), no plain flop
                            outside the groups
Hold cells                  6.33% of cell area (under 7%)
Router result               0 violations in the DRC check of the final wiring; func setup +4.1 ps
                            and hold +8.1 ps in the scan ECO's last session (the flow's constraints)
Constraints                 clean in 3 modes at SS, FF and TT
Clock                       every port register within its window, nothing accepted; latest clk
                            register +39.2 ps of 47.6 ps at SS in func; clock pin slew 57.4 ps at TT
                            (limit 60 ps), 64.3 ps at SS (not judged)
Exceptions                  23 of 23 match paths
Scan shift simulation       SHIFT PASS, 58,656 bits compared at ``scan_out`` over the 16 chains of
                            the final netlist, the ten new scan flops among them
Four-state check            XCHECK PASS, after both resets at their minimum length
Stagger separation          2,102.2, 2,317.1 and 2,291.0 ps at SS; 1,031.9, 1,138.9 and 1,119.6 ps
                            at FF (at least 1 ns); the latest group 0 clock pin is ``commit_first``'s
Group map                   28,228 scan flops, map id 2565df69f4721818, full scan, written to
                            ``handoff/repair/``
IR, functional, budget      1.40% VDD, 1.82% VSS
IR, shift, budget           0.20% VDD, 0.22% VSS
Patched bench               the 12 runs and the 4 new tests pass on the patched RTL
Tests on release 1.3's RTL  ``cpl_stall`` and ``cpl_turns`` fail at 200 and 224 entries, 41 and 31
                            cycles after the run was ready; ``reset_hold`` fails on the held-data
                            check
At 224 entries              ``cpl_stall`` and ``backpressure`` pass on the patched RTL
Final netlist               the 12 runs and the 4 new tests pass on the final netlist without delays
Equivalence                 patched synthesis = patched RTL (17 s), layout = patched synthesis (28 s),
                            with ``scan_en`` held at 0
Against release 1.3         the proof fails (exit 1), registers paired by behaviour, and names 38 of
                            the 41 changed endpoints; ``ingress_en_q``, ``issue_en_q`` and
                            ``transfer_req`` left undecided, as before the scan ECO
Random-start resets         17 of 17, on the patched RTL and bench
Leakage                     standard cells 108.49 uW at TT against release 1.2's 107.76 uW, +0.68%
                            (bound +1%); 860.53 uW at SS
=========================== ======================================================================

Views and picture
-----------------

After the sign-off run, ``make handoff`` (release 1.4), ``make views-compare`` and ``make views-compare-bad-input`` ran in the project's build on the final database, each corner's timing model written in a session of its own: the models differ from flat timing by at most 0.71 ps at SS and 1.86 ps at FF with the cell derates (limit 5 ps), the LEF pins (1,003) and the pin directions and arcs of both models (1,423 arcs each) equal release 1.3's, and the comparison found the pin and arc changed in the bad input. ``make final-pictures FLOW_VARIANT=repair LAYOUT_PICTURE=runs/layout_1_4.png`` drew the README's picture in the same build.

Release 1.4 against its layout without scan
-------------------------------------------

=================================== ============================ ============================
Figure                              Without scan (5d5820a)       Release 1.4 (51a2f67)
=================================== ============================ ============================
Flops outside the chains            10                           0
Scan flops, chain 0 and chain 2     1,823 and 1,823              1,825 and 1,831
Cells added against release 1.3     2,240                        2,251
Func setup at SS, worst             +12.4 ps, the same path      +13.7 ps
Func hold at FF, worst              +5.4 ps, into the flags      +11.4 ps, into ``commit_first``
Shift setup at SS, worst            +0.75 ns, into a flag's D    +0.99 ns, into a chain's tail
Shift hold at FF, worst             +8.0 ps                      +7.8 ps, the same path
Capture hold at FF, worst           +5.4 ps                      +11.4 ps
Standard-cell leakage at TT         108.43 uW (+0.63%)           108.49 uW (+0.68%)
Workload leakage, standard cells    0.10373 mW                   0.10378 mW (goal 0.10400)
Power, functional workload at TT    97.2 mW                      97.2 mW
Static IR, func, VDD and VSS        1.81%, 1.92%                 1.81%, 1.92%
Group separation at FF, 0 to 1      1,031.9 ps                   1,031.9 ps
Mutants, all and control            96.7%, 95%                   96.7%, 95%
Verdict                             no single run                SIGNOFF OPEN, 25 passed
=================================== ============================ ============================

The worst func and capture hold path at FF is the same path into ``commit_first`` before and after, now with the scan flop's hold requirement on D in place of the plain flop's, and it keeps +11.4 ps instead of +5.4 ps. Shift setup at SS was set by a queue flag's data path while the flags were plain flops, which capture in shift as well; now it is a chain's last link into its tail register.

Not checked or open
-------------------

- The four timing audits, as in every release.
- Chain 2 now holds 1,831 flops and chain 0 1,825, against 1,823 before, so a full load takes 1,833 shift cycles instead of 1,825. Links nearest to each flop were chosen over chains of even length, because the other group 0 chains lie 11 to 175 um away from the ten.
- No test patterns were generated and no fault coverage was measured, for this or any release. That the ten registers can be set and observed in capture rests on the shift simulation through them and on their data paths being timed in capture, not on a fault simulation.
- The frozen check compares only the supply layers M8, M9 and the vias on either side of M8, as for release 1.3; the scan ECO freed and refilled fill and decap cells in windows around the ten flops.
