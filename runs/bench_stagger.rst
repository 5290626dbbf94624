Stagger run of the bench
========================

The sign-off mutant check of every release left mutant 12 alive: the input of the second stagger delay step (`u_clock_ctrl.u_step_2`) stuck at 1, so that in shift with stagger on the clocks of groups 2 and 3 never toggle. No bench run entered shift, so nothing could see it. The scan shift simulation catches the same fault in the final netlist (`make shift-sim-stuck-step`), but the mutant check runs only the bench.

Attempt in the bench
--------------------

Commit f73d8e5 gave the bench a new run, `+test=stagger`. It takes the TAP checks of the former `tap` run, which it replaces because the bench may have twelve runs, then makes all 200 tracker entries live with acks held, stops `clk` and `hclk` low, loads `TESTCFG` with 0b11 and shifts 2,000 random words at 10 ns. Only ports are used, because the gate-level runs read flattened netlists.

- Where `scan_out` moves (the routed netlist), each of the 16 chains must carry its `scan_in` bit to `scan_out`, inverted or not, over its last 64 bits. Both resets and 40 writes of traffic follow.
- Where `scan_out` stays at 0 (the RTL and the synthesized netlist, which have no chains), both resets are taken in shift with `hclk` stopped. `ahb_hreadyout` must then be high, which needs group 0's clock in the `hclk` domain, and after test mode every tracker entry must be free, which needs the synchronous reset of every group.

The resets in shift are a bench device only. The tester holds them high there.

Run
---

`signoff run signoff/kaersutite_ha_clock.toml --only bench,coverage,mutants,gatesim -j 4`, in the project's build at commit f73d8e5 on release 1.2's layout, started at 19:14 UTC beside the clean `make signoff-clock` run:

.. code-block:: text

    PASS  bench        17 of 17 items passed, 905 s
    PASS  coverage     3 of 3 items passed, 945 s
    PASS  gatesim      24 of 24 items passed, 2250 s
    PASS  mutants      3 of 3 items passed, 2339 s
            note: survivor 17 (all): rtl/ha_sram_256x64.v:12: u_scheduler.skid[0].gate.clk inverted at pin clk of u_payload.payload_ram_1.ram
    SIGNOFF PARTIAL kaersutite_ha_clock (not signed off): 4 passed; ...

The mutant table gives `12,all,caught,test=stagger`. In the routed netlist's gate-level runs the chains were found end to end, with the lengths and polarities of the stagger group map::

    chain 0 of group 0: scan_in reaches scan_out after 1824 cycles, inverted
    chain 8 of group 2: scan_in reaches scan_out after 1735 cycles, same

================================ ============== ==============
Figure                           Before         After
================================ ============== ==============
Mutants caught, all              28 of 30       29 of 30
Mutants caught, control          20 of 20       20 of 20
Survivors                        12 and 17      17
RTL bench, all twelve runs       16.9 s         19.7 s
Lines and branches reached       99.2%, 96.4%   99.2%, 96.4%
================================ ============== ==============

"Before" is the release 1.2 sign-off run of 16:19 UTC (`release_1_2`), on the same layout and the same draw.

Withdrawn
---------

The bench is a locked file, and the sign-off command's `lock` check fails on any change to it. The CI run of commit 3e1da53 stopped there::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 7 locked files are missing or changed: tb/kaersutite_ha_tb.sv

The run above had left `lock` out, so it did not show this. The bench, its list of runs and `make bench` were therefore put back as they were (commit e8d49c0). The figures above hold only for commit f73d8e5.

Faults outside the draw
-----------------------

The run was also tried on a copy of the RTL outside the repository, with one fault at a time, on the RTL only. It fails with the input of the first, second or third delay step stuck at 1 (`write 199 did not go east within 600 cycles`, then `65 of 200 writes live after the resets in shift` for the second), with test mode stuck at 0 at the clock controller (`ahb_hreadyout low after hresetn rose in shift`) and with either `TESTCFG` flop held at 0 (`TESTCFG captured 00, expected 01`). It does not fail with stagger on stuck at 0 at the clock controller, because the delay cells have no delay in these runs, so the delayed and undelayed group clocks are the same.

Not run
-------

- The four-state simulator ran the new run on the RTL only (`make bench`, all twelve runs pass). The netlists ran in the sign-off command's runs.
- The lock check was left out of the run above, and it fails on the changed bench.
- The faults outside the draw were not run on a netlist.
- Survivor 17, a payload SRAM clocked on its falling edge, remains. A zero-delay run cannot show it (`doc/verification.rst`).

Extra bench
-----------

The test moved into a bench of its own, `tests/kaersutite_ha_stagger_tb.sv`, which the design settings list as an `[[extra_bench]]` of the same top, so the locked bench stays unchanged. It runs on the RTL only, in the coverage and mutant checks, and does not count at a release. It fills the 200 tracker entries with acks held, takes both resets in shift with stagger on and `hclk` stopped, and then requires 200 new writes to go east on 200 distinct entries (`doc/verification.rst`, section Stagger extra bench).

`signoff run signoff/kaersutite_ha_clock.toml --only lock,design,bench,coverage,mutants -j 4`, in the project's build with the extra bench, started at 21:01 UTC:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        17 of 17 items passed, 322 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  mutants      3 of 3 items passed, 870 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 17 (all): rtl/ha_sram_256x64.v:12: u_scheduler.skid[0].gate.clk inverted at pin clk of u_payload.payload_ram_1.ram

The mutant table gives `12,all,caught,kaersutite_ha_stagger_tb.seed=1`, so 29 of 30 mutants are caught (96.7%) and 20 of 20 in control logic. At a release only the design's own bench counts, which leaves 93.3%. On a copy of the RTL the extra bench fails with the first, second or third delay step's input tied high (8, 63 and 131 of 200 writes east, the entries of the groups whose clock still runs), and `make stagger-bench-bad-input` repeats the second case in the four-state simulator::

    ERROR [2838000] after shift: only 63 writes and 63 entries east, so some entries were never freed
    BENCH FAIL: 1 errors

The extra bench was not run on a netlist, since sign-off runs it on the RTL only.

The bench has since moved to `tb/kaersutite_ha_stagger_tb.sv`, beside the locked benches, with its own file list `tb/stagger_files.f`. The lock compares only the locked files, so a new file in `tb/` leaves the lock check passing. `make stagger-bench` and `make stagger-bench-bad-input` run it from there.
