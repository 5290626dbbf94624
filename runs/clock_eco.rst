Clock skew repair of release 1.2
================================

Release 1.2 is release 1.1's routed layout after a clock ECO that brings the late `entry_release` registers of the clk tree into their window (cause in `runs/clock_skew_cause.rst`). The ECO (`eco/clock_skew.tcl`, settings in `eco/config.mk`, `make clock-eco`) runs on a copy of release 1.1's routed database with func, shift and capture at SS and FF, the sign-off constraints and the router's extraction of release 1.1.

How it works
------------

The repair takes the latest port register of any scene, walks its clock up from the leaf and swaps one tree buffer on that chain to the next faster threshold (RVT to LVT, LVT to SLVT) of equal footprint and pins, the slowest threshold first and the buffer nearest the register among equals. It repeats until every port register of every clock lies 5 ps inside its window in every scene. A swap is undone if the register's excess does not fall, if any port register leaves its window early, if an FF endpoint under the 10 ps hold floor loses more than 0.5 ps or one above falls under it, or if the buffer's slew passes 250 ps. The group muxes, stagger delay lines, clock gates and SRAM clock buffers are left alone.

An earlier capture clock costs setup on the paths into the moved registers. The repair then takes every SS endpoint that fell under the 14 ps setup floor, or lost more than 0.5 ps below it, and swaps the data cells of its worst path, from the endpoint back, to a faster threshold until the endpoint is mended, under the same hold and slew rules. The floor of 14 ps in the router's extraction leaves room for the difference to sign-off's extraction on register endpoints (up to 3.2 ps on release 1.0). Hold buffers may take a faster threshold where the earlier clock gave hold margin, which the hold rule checks.

The run
-------

`make clock-eco` on release 1.1 as built in the project (the same final DEF as the clean release 1.1 run, md5 eff21f3c...) took 11 minutes with 8 threads, the GDS included, and swapped seven clock buffers, all RVT to LVT, and then 22 data cells:

========================== ========= ========================================= =================
Clock buffer               Cell      Chosen for                                Excess (ps)
========================== ========= ========================================= =================
clkbuf_leaf_88__029006_    BUFx16f   entry_release[108]                        10.09 to 3.02
clkbuf_leaf_100__029006_   BUFx10    entry_release[87]                         9.62 to 0.21
clkbuf_leaf_99__029006_    BUFx16f   entry_release[73]                         6.76 to 0
clkbuf_leaf_98__029006_    BUFx12f   entry_release[53]                         6.16 to 0
clkbuf_leaf_87__029006_    BUFx12f   entry_release[99]                         4.49 to 0
clkbuf_8_9__f__029006_     BUFx12f   entry_release[108]                        3.35 to 0
clkbuf_8_12__f__029006_    BUFx12f   entry_release[87]                         0.63 to 0
========================== ========= ========================================= =================

The excess is the distance beyond the window less 5 ps at SS in func. No swap was refused. After the clock swaps, 13 SS endpoints had fallen under the setup floor, the worst `entry_release[73]` from `w_cpl_ready` (at -19.1 ps in the router's extraction) and `u_scheduler.east_room` (-13.5 ps). The data swaps mended them in one round, 14 of them on paths into `entry_release` registers and 8 on paths into scheduler registers, among them two hold cells (`hold30468`, HB4xp67 RVT to LVT, and `hold28475`, BUFx2 RVT to LVT). The full list is the ECO's report `clock_swaps.tsv`.

Before and after
----------------

Port register windows from `make clock-check` on each layout (router's extraction), as offsets of the earliest and latest port register from the mean:

======== ====== ======= ============== ============== ==========
Mode     Corner Clock   Release 1.1    Release 1.2    Window
======== ====== ======= ============== ============== ==========
func     SS     clk     -16.4 / +52.7  -15.8 / +37.9  47.6 ps
func     FF     clk     -8.1 / +24.1   -7.8 / +18.9   47.6 ps
func     TT     clk     -10.0 / +34.6  -9.7 / +26.0   47.6 ps
shift    SS     clk_sg0 -15.7 / +53.4  -15.1 / +38.5  500 ps
shift    FF     clk_sg0 -14.4 / +25.3  -14.2 / +20.1  500 ps
shift    TT     clk_sg0 -12.2 / +35.7  -11.9 / +26.9  500 ps
capture  SS     clk     -15.7 / +53.4  -15.1 / +38.5  500 ps
capture  FF     clk     -14.3 / +25.4  -14.2 / +20.2  500 ps
capture  TT     clk     -12.2 / +35.7  -11.9 / +27.0  500 ps
======== ====== ======= ============== ============== ==========

The windows of `hclk` and `tck` did not move (func SS: hclk -4.1 / +3.8 ps of 83.3 ps). The worst clock pin slew is unchanged, 57.2 ps at TT (limit 60 ps) and 64.1 ps at SS, both at `u_scheduler.skid[0].gate.u_icg/CLK`, which the ECO does not touch.

Worst slack in the ECO's own timing (router's extraction), before and after:

============== ================ ================ ============== ==============
Scene          Setup before     Setup after      Hold before    Hold after
============== ================ ================ ============== ==============
func SS        +4.0 ps          +4.8 ps          +45.6 ps       +45.6 ps
func FF        +214.7 ps        +214.7 ps        +14.3 ps       +14.3 ps
shift SS       +576.1 ps        +576.1 ps        +20.9 ps       +20.9 ps
shift FF       +678.5 ps        +678.5 ps        +9.5 ps        +9.5 ps
capture SS     +576.1 ps        +576.1 ps        +45.6 ps       +45.6 ps
capture FF     +678.5 ps        +678.5 ps        +14.3 ps       +14.3 ps
============== ================ ================ ============== ==============

The router's extraction reads func setup at SS lower than sign-off's, which gave release 1.1 +15.2 ps at its worst path; release 1.2's sign-off figures are in `runs/release_1_2.rst`. Slew, capacitance and fanout violations stayed at 0.

Standard-cell leakage from the Liberty (`make clock-leakage`, against release 1.1): 107.53 to 107.76 uW at TT (+0.21%, bound +1%) and 851.6 to 853.1 uW at SS (+0.18%). The SLVT share stays at 2.5% of the final cells (3,288 to 3,301 SLVT cells). No cell was added, removed or moved and no wire changed.

The leakage bound of `leakage_report.py --increase` was seen to fail on this layout with a bound of 0.1%.

Not done
--------

- The clock tree was not rebuilt. The swaps speed the deep branch, and the builder's deep, small-buffered branch stays as it is.
- TT is not loaded in the ECO. `make clock-check` judges TT afterwards.
