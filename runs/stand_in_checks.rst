Clock and exception checks on release 1.0
=========================================

The timing audits `clocks`, `sdc`, `constrained` and `exceptions` of the sign-off run cannot end on the routed layout (`runs/timing_audits.rst`). `make constraint-check` stood in for `constrained` and for the names of `sdc`, and nothing measured what `clocks` judges or whether each exception matches paths. Two checks now stand in for these, run by `make clock-check` and `make exception-check` on the routed layout of release 1.0 (the layout of the clean `make signoff` run at commit fce221f, rebuilt byte for byte in this session). Each mode's constraints are read after the tree with propagated clocks, on one extraction of the layout with the flow's rules, at SS, FF and TT.

Clock check
-----------

The port registers are found by fan-out from the inputs and fan-in to the outputs over the arcs that the mode leaves enabled, so ports held by case analysis reach nothing. The clock ports are left out, and outside shift so are the chain tails on `scan_out`, which have no budget. A register's arrival is taken midway between its early and late clock arrival. The 50 earliest and 50 latest port registers of each clock are held to a window of 5% of the period or 30 ps, whichever is larger, around the mean of the port registers, and the worst clock pin slew at TT to 60 ps.

============== ===================== ======================================== ===============================
Mode, corner   Worst clock pin slew  clk or clk_sg0: registers, mean, min,    hclk: registers, mean, min,
               (ps)                  max (ps), window                         max (ps), window
============== ===================== ======================================== ===============================
func SS        64.13 (not judged)    1,979, 460.13, 443.71, 512.81, 47.6      315, 191.85, 187.72, 195.69, 83.3
func FF        56.31 (not judged)    1,979, 256.27, 248.20, 280.35, 47.6      315, 97.63, 91.34, 99.89, 83.3
func TT        57.20 (limit 60)      1,979, 330.31, 320.27, 364.95, 47.6      315, 131.30, 125.78, 134.14, 83.3
shift SS       64.13                 2,326, 459.41, 443.71, 512.81, 500      none
shift FF       56.31                 2,326, 255.01, 240.64, 280.35, 500      none
shift TT       57.20                 2,326, 329.26, 317.04, 364.95, 500      none
capture SS     64.13                 2,294, 459.42, min and max as shift      none
capture FF     56.31                 2,294, 254.98, min and max as shift      none
capture TT     57.20                 2,294, 329.24, min and max as shift      none
============== ===================== ======================================== ===============================

The worst clock pin slew is at the clock gate `u_scheduler.skid[0].gate.u_icg/CLK` at every corner, 2.8 ps under the limit at TT. The nine `tck` port registers lie within 19 ps of their mean everywhere.

In func at SS, 42 `entry_release` registers of the completion block (entries 52 to 108, reached from `w_cpl_ready`) arrive 47.6 to 52.7 ps after the mean, against a window of 47.6 ps. With the sign-off run's own SS extraction of the same layout the latest of them is 53.0 ps after the mean. They sit on late leaves of the `clk` tree, and at FF and TT they are within the window. This is a miss of release 1.0's clock tree that only this check has seen. It stands in `flow/clock_check_allow.tsv`, which accepts these registers in func at SS up to 55 ps, and in `signoff/pending`. The ECO of release 1.1 leaves the clock tree untouched, so release 1.1 has the same miss.

Exception check
---------------

Each exception is recorded as the mode's constraints are read and is then walked over the arcs that the mode leaves enabled: a path exception from its `-from` objects through each `-through` group to its `-to` objects (a clock stands for its registers), a case analysis from the held pin to some endpoint, a disabled arc to an instance that has it, and a generated clock to a register. An exception matches if the walk succeeds in some mode. This is a structural test. It does not ask whether a timing check exists at the end or whether another exception overrides it. All 23 exceptions match.

The comment above each exception was read and is listed below. The rule that each exception has a comment beside it is listed by the check but not judged.

====================== ========================================================= ===================== ================================================
Line                   Exception                                                 Modes                 Comment read
====================== ========================================================= ===================== ================================================
common.sdc:41, 44      case analysis on the `TESTCFG` test-mode and stagger-on   all                   Hold TESTCFG bit 0 (bit 1) at the mode's value
                       flops (through the procedure at line 35)
common.sdc:54          case analysis on `scan_en`                                all                   Scan enable holds the mode's value
common.sdc:58          disabled CLK to SI of every SDFH cell                     func, capture         With scan_en low every scan flop samples D
common.sdc:62          disabled CLK to D of every SDFH cell                      shift                 With scan_en high every scan flop samples SI
common.sdc:65          disabled CLK to ENA of every ICG cell                     shift                 The clock gates stay open in shift
common.sdc:82          disabled unselected input of each group clock mux         all                   Cut the input that the held select leaves unused
common.sdc:96          disabled unselected input of the `hclk` test mux          all                   Cut the input that the held select leaves unused
common.sdc:110 to 115  `set_max_delay` and `set_false_path -hold` from `rst_n`,  all                   Resets: asserted asynchronously, bounded by one
                       `hresetn` and `trst_n`                                                          period of their domain, release resynchronized
func.sdc:23 to 26      `set_max_delay` and `set_false_path -hold` between        func                  Crossings between clk and hclk: synchronizers
                       `hclk` and `clk`                                                                and held words, bounded to the clk period
func.sdc:33, 34        case 0 on `scan_in`, `set_max_delay` to `scan_out`        func                  Scan ports: only shift moves data through the
capture.sdc:32, 33                                                               capture               chains
shift.sdc:19           generated clock `clk_sg0`                                 shift                 Group clocks: each group mux selects a delay line
====================== ========================================================= ===================== ================================================

Bad inputs
----------

`make clock-check-bad-input` reads the func constraints with a load of 150 fF on the clock leaf net of a port register (`tests/cases/clock_leaf_heavy.sdc`). At TT the slew there rises to 113.63 ps and nine `entry_release` registers move 70.73 ps after the mean, and the check fails on both. `make exception-check-bad-input` adds a multicycle path from `tap_tdi` to `ahb_hrdata[0]` (`tests/cases/exception_nomatch.sdc`), and the check fails with "matches no path in any mode". Both targets pass only when the check fails for the reason that the input was made for.

Run times and what was not checked
----------------------------------

The extraction takes about 21 s, and each of the nine clock sessions and three exception sessions 16 to 35 s, with two threads each. The clock check does not check that the tree reaches registers beyond the port registers, judges slew only at TT, and takes the mean over the port registers rather than over every sink of the clock (against the mean of all 27,925 `clk` registers the latest `entry_release` register is 55.4 ps late at SS). The exception check does not judge the comments, blanket exceptions, or what an exception covers beyond matching.
