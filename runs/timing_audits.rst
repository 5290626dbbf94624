Timing audits on the routed layout
==================================

The checks `clocks`, `sdc`, `constrained` and `exceptions` share one audit session for each mode at SS. On the placed layout they end in under 4 minutes, because an early run traces one bit of each bus. On the routed layout every one of the 1,001 port bits is traced by a search of its own (`find_timing_paths -path_delay min_max -from` an input or `-to` an output), once before and once after the path exceptions, after a search between every pair of clocks. None of these sessions has ended on a routed layout.

Progress of the stopped runs
----------------------------

The logs of the two runs stopped before were not kept. A run of the four checks alone (`--only clocks,sdc,constrained,exceptions -j 4`) on the layout rebuilt at commit 61fdb2d, with the constraints of that commit, was therefore made and stopped once its progress was clear. The audit sessions write nothing but their results, so the progress below is read from their result files, sampled every minute. Other probe sessions ran beside it.

============================== =============================== ==========================================
Session                        Clock pairs                     Ports
============================== =============================== ==========================================
func, SS                       about 20 minutes                134 result rows in the next 13 minutes
shift, SS                      not finished after 34 minutes   none
capture, SS                    not started when stopped        none
============================== =============================== ==========================================

The earlier runs agree: after an hour, func had traced 841 ports of the first pass and capture 547, and shift was still on its clock pairs.

What a search costs
-------------------

The slowest traces were reproduced in sessions of the viewer's OpenROAD, one thread, on the same routed database, with the SS libraries and the mode's constraints, timing one search from each of a few inputs (`w_hdr[5]`, `w_cpl_ready`, `e_ack[3]`, `ahb_haddr[2]`, `tap_tms`, `scan_in[3]`) as the audit makes it. Every figure is the time of one search, in seconds.

=========================================================== ============ ============ ============
Setting                                                     func         shift        capture
=========================================================== ============ ============ ============
Extracted wires, propagated clocks, `-reference_pin`        15.4 to 18.9 108 to 213
Extracted wires, propagated clocks, plain `-clock` [1]_     13.8 to 18.8 108
Extracted wires, ideal clocks, max side only                0.33 to 0.81
Extracted wires, ideal clocks                                            0.65 to 1.3
No extracted wires, propagated clocks                       1.2 to 2.1   22 to 26     10.5 to 13.7
No extracted wires, propagated, pessimism removal off       1.1          0.8          0.65 to 1.2
No extracted wires, generated clock for group 0 only                     6.3 to 8.4   5.2 to 7.7
No extracted wires, no generated group clock                             3.1 to 3.3   1.2 to 2.1
=========================================================== ============ ============ ============

.. [1] Each port budget offset by the mean clock arrival as a number, against a plain `-clock`.

Reading the constraints took 203 s in func and 849 s in shift with reference pins, and 686 s in shift with the mean as a number, because each measurement of a mean arrival walks every register of the clock.

Cause
-----

The reference pins are not the cause: with the mean as a number and a plain `-clock`, a search cost the same in func and shift. Nor is any input ahead of a reference pin. Apart from the clock ports, the only input that reaches the clock network through logic alone is `scan_en`, at the group mux selects, and every mode holds it by case analysis. The TESTCFG bits reach the same selects from registers, which the constraints also hold. The cost comes from common path pessimism removal on propagated clocks. With it switched off a search takes about a second. It is multiplied by each generated clock at a group clock mux, since the removal then works across the group clocks that share the `clk` tree (seven to eight times in shift and capture), and by the extracted wires (seven to ten times).

Fix
---

In capture every group clock mux passes `clk`, and in shift `clk` reaches groups 1 to 3 through their delay lines, so the generated clocks of those groups added no timing. The capture constraints now time all four groups on `clk`, and the shift constraints keep only `clk_sg0`, against which the port budgets and the scan ports count. The arrivals, and so every slack, are the same. The stagger report makes the group clocks itself and gave the same separations (1104.4 ps at FF and 2247.7 ps at SS). No constraint, budget, exception or mode was removed.

After the fix, a search on the routed layout without extracted wires takes 1.2 to 2.1 s in capture and 6.3 to 8.4 s in shift. In func, which had no generated group clock, nothing changes, and with extracted wires and every exception in force a probe search there took 14 to 19 s.

The clean `make signoff` run at commit fce221f (`runs/final_v7.rst`) gave each audit session its hour, and its progress was read from the result files as before.

============================== ===================================== ==========================================
Session                        Before the fix (earlier whole run)    After the fix (fce221f, same hour)
============================== ===================================== ==========================================
func, SS                       841 ports of the first pass           clock pairs, then about 1,000 result rows
                                                                     of the first pass
capture, SS                    547 ports of the first pass           1,007 result rows of the first pass
shift, SS                      clock pairs not finished              clock pairs not finished
============================== ===================================== ==========================================

The first pass of func and capture now takes about an hour. The second pass, with the path exceptions in force, costs more for each search (14 to 19 s in the func probe), so func and capture need several hours more, and shift has not finished its clock pairs in any run. No audit session can end within the few hours that a whole run can be given.

Release 1.2 and a longer time-out
---------------------------------

The clean `make signoff-clock` run of release 1.2 at commit 3091aff gave the three audit sessions their full hour (19:07 to 20:10 UTC), and each ran out of it (`openroad had not finished after 60 minutes`).

Beside it, a probe ran the four checks alone on release 1.2 in the project's build, from a copy of the release 1.2 configuration outside the repository that differed only in `patience = 5`, with `--only clocks,sdc,constrained,exceptions -j 3`. It was stopped at 20:57 UTC, after 3 hours 35 minutes, and its result file was read as before.

============================== ==========================================================
Time (UTC)                     func session, SS
============================== ==========================================================
18:11                          audit session started, after the timing of every scene
18:58                          442 ports of the first pass
20:47                          894 ports of the first pass
============================== ==========================================================

The first pass thus ran at about four ports a minute. The shift and capture sessions had not started when the probe was stopped. At that rate the first pass of func would end about three hours after its session started, and the second pass, whose searches took 14 to 19 s each in the func probe, needs at least four hours more, so even five hours for each session do not let the audits end.

Retry with sign-off 1.6d
------------------------

On 25 December the four checks were run once more on release 1.2 in the project's build, with the committed release 1.2 configuration (`patience = 1`) and `--only clocks,sdc,constrained,exceptions -j 3 --out` a folder outside the repository, from 05:12 UTC. The timing of every scene took until 06:06 UTC. The func audit session then read the constraints until 06:13 UTC and had traced 530 of the 1,001 ports of its first pass when it ran out of its hour at 07:06 UTC, about ten ports a minute. The shift session had just started when the run was stopped at 07:10 UTC. So the audits still cannot end: the first pass of func alone needs about two hours, and its second pass, with the exceptions in force, costs more for each search.

Retry with a longer patience on release 1.4
-------------------------------------------

On 26 December the four checks ran twice more on release 1.4's first layout (commit d9f4cd2) in the project's build, each from a copy of release 1.4's configuration outside the repository that differed only in ``patience``, with ``--only clocks,sdc,constrained,exceptions`` and an output folder of its own.

============================== ================================ ===========================================
Try                            Progress read from the results   End
============================== ================================ ===========================================
``patience = 6``, ``-j 4``,    func: first pass done, 740 port  stopped with the machine at about 09:35 UTC;
from 06:02 UTC                 rows of its second pass by       shift had written 446 port rows of its first
                               09:07 UTC                        pass by 07:44 UTC, capture had not started
``patience = 8``, ``-j 6``,    func: session started 10:41 UTC, stopped at 15:31 UTC, before landing;
from 10:23 UTC                 first pass (930 port rows) and   capture, started at 14:16 UTC, had written
                               second pass (950 rows) done,     890 port rows of its first pass by 15:27
                               ``SCRIPT FINISHED`` at 14:08 UTC UTC, and shift 485 of its first pass by
                                                                14:32 UTC
============================== ================================ ===========================================

The result files are written in blocks, so their row counts lag the sessions. With eight hours for each session the func audit ended after 3 hours 27 minutes, the first audit session of this slice seen to end; the command judges the four checks only once all three sessions have ended, so neither try gave a verdict. Func and shift ran side by side, and capture started only when func ended.

What stands in
--------------

The four checks stand in `signoff/pending` with reasons that start with 'tool:' and give these times. `make constraint-check` stands in for them: it reads each mode's constraints on the routed layout at SS, FF and TT after the tree is built, fails on any warning while they are read (a constraint that matches nothing warns), and runs `check_setup -verbose`, which lists unclocked registers, unconstrained endpoints, ports without a budget, loops and generated clock faults. Each item that it accepts is named in `flow/constraint_check_allow.tsv` with its reason: the three resets, bounded by `set_max_delay`; `scan_out` outside shift, bounded the same way; `hclk` in the test modes, where it clocks nothing; and the AHB inputs that the slave never reads. A budget on a port that does not exist makes it fail (`make constraint-check-bad-input`).

The stand-in does not check what only the audits check: the spread of the port registers around the mean clock arrival, that each exception matches paths, and the comments beside each exception.
