Leakage ECO of release 1.1
==========================

Release 1.1 is release 1.0's routed database with standard cells swapped to a slower threshold. The ECO is the script `eco/leakage_swap.tcl`, which `make leakage-eco` runs on a copy of the routed database after the routed ECO of `make eco`, with the settings of `eco/config.mk`. It changes no RTL, constraint or layout script of release 1.0.

Release 1.0 rebuilds unchanged
------------------------------

The layout scripts of release 1.0 called two commands of the router's own, the tree builder's skew bound (`clock_tree_synthesis -max_skew 40` in `flow/cts.tcl`) and the routed repair (`repair_routed_timing` in `flow/eco.tcl`). Both now stand in hooks under `tools/hooks/`, which the scripts source. A scan of every script under `flow/`, `scripts/` and `constraints/` against OpenROAD 26Q2's command list and flags found no other command or option of the router's own. After the change, `make synth place cts route finish eco` on an empty build rebuilt the final DEF, netlist and SPEF of release 1.0 byte for byte (DEF md5 `988f824b7c2f9c924f55c5bdc125309e`, the same as the clean `make signoff` run at commit fce221f). The GDS differs only in its time stamps.

Analysis of release 1.0
-----------------------

The leakage of each standard cell is its Liberty leakage, the mean over its states, at TT (25 C, 0.70 V) and SS (100 C, 0.63 V), from `make leakage-report` (`scripts/leakage_report.py`) on the final DEF of release 1.0. The standard cells leak 223.1 uW at TT and 1,561.8 uW at SS. The whole sign-off run of release 1.0 gave 2.916 mW of leakage at TT, of which its SRAMs take 2.707 mW, so the standard cells leaked 209.5 uW there. The Liberty mean is 6.5% above that figure, because sign-off weights each state by the workload's activity.

====== ======= ======= ======== ====== ========= ======
Vt     Cells   Share   TT (uW)  TT     SS (uW)   SS
====== ======= ======= ======== ====== ========= ======
RVT    104,594 79.3%   15.77    7.1%   216.70    13.9%
LVT    16,796  12.7%   23.91    10.7%  232.21    14.9%
SLVT   10,536  8.0%    183.39   82.2%  1,112.91  71.3%
Total  131,926         223.07          1,561.82
====== ======= ======= ======== ====== ========= ======

The SLVT cells are 8% of the cells and carry 82% of the leakage at TT and 71% at SS. By name, 42.6% of the TT leakage is in the repair buffers (`rebuffer*`, 3,725 of them SLVT) and 39.9% in cells that synthesis named by number, which carry no unit in their name. Of the named units, the tracker leaks most (15.4 uW at TT), then ingress (5.1 uW) and completion (4.8 uW). Registers, clock gates and the clock tree leak 34.7 uW at TT (15.5%).

The ECO script wrote, before its first swap, the worst setup slack through each cell that it may swap, over func, shift and capture at SS and FF (`eco_candidates.tsv`). `scripts/leakage_report.py --slack` sorts the leakage by it.

==================================== ====== ======= ======== ====== ========= ======
Cells                                Vt     Count   TT (uW)  TT     SS (uW)   SS
==================================== ====== ======= ======== ====== ========= ======
Slack of 30 ps or more               SLVT   9,020   137.47   61.6%  832.50    53.3%
Slack of 30 ps or more               LVT    15,413  20.59    9.2%   199.92    12.8%
Slack under 30 ps                    SLVT   1,134   22.06    9.9%   132.62    8.5%
Slack under 30 ps                    LVT    564     0.89     0.4%   8.63      0.6%
Kept (registers, clock network)      SLVT   382     23.85    10.7%  147.78    9.5%
Kept (registers, clock network)      LVT    819     2.42     1.1%   23.66     1.5%
RVT                                  RVT    104,594 15.77    7.1%   216.70    13.9%
==================================== ====== ======= ======== ====== ========= ======

So 70.8% of the TT leakage and 66.1% of the SS leakage sit in cells with at least 30 ps of setup slack through them in every mode. Taking all of them to RVT would save about 69% at TT and 63% at SS, with the ratios of an INVx2 (RVT leaks 1% of SLVT at TT and 2.4% at SS, and 10% and 15% of LVT). The cells of one path share its slack, so only a part of them can move.

Goal
----

The target is at least 30% less standard-cell leakage than release 1.0 at both TT and SS. With 30 ps of margin, the SLVT cells that have room carry 61.6% of the TT leakage and 53.3% of the SS leakage, and an SLVT to LVT swap removes about 90% of a cell's leakage at TT and 84% at SS. If four in five of those cells can move, that alone saves about 44% at TT and 36% at SS, and the LVT to RVT step adds a few points at each corner. The ECO's goal was therefore set at 35% at both corners (`ECO_LEAKAGE_GOAL` in `tools/eco.mk`, judged by `make eco-leakage`), above the target, and the sign-off configuration holds the TT leakage of the workload to the 30% target (`standard_cell_leakage_mw` at most 0.1466 mW).

The swap
--------

`eco/leakage_swap.tcl` reads release 1.0's routed database and its extracted wires, and loads func, shift and capture, each with a scene at SS and one at FF, from the sign-off constraints with the same uncertainties and derates. It then swaps cells in two passes, SLVT to LVT and then LVT to RVT, largest cells first:

- Only combinational cells are candidates. Registers and synchronizers (every sequential cell), clock gates, every cell with a pin on a clock network in any mode (tree buffers, the group clock muxes and the stagger delay lines), cells held don't-touch by the layout scripts (the muxes, the delay lines and the chains' data delay lines), ties, taps, fill and decaps stay as they are. That left 26,131 candidates.
- A swap goes only to the master of the next slower threshold whose size, pins and routing obstructions are those of the cell. In ASAP7 the masters of one function differ only in the implant obstruction that marks their threshold, so every swap keeps its wires, vias and access points.
- A swap stands if the worst setup slack through the cell, over every scene, stays at 30 ps or more and its output slew at 250 ps or less. The router's extraction read the func setup slack of an endpoint at SS up to 19.8 ps above sign-off's on release 1.0 (output `e_req_data[3]`; 3.2 ps at most on register endpoints, and 5.5 ps below sign-off's in the median), so 30 ps leaves sign-off at least 10 ps on every path through a swapped cell.
- A swapped cell also slows the cells that it drives, through their worst input slew, so an endpoint that was under the margin may lose slack without a swapped cell on its path. Such an endpoint may lose up to 1.5 ps (release 1.0's worst func setup at SS was +15.1 ps in sign-off). Beyond that the swaps on its worst path, on the loads of that path's nets and on the other inputs of its cells would be taken back, for up to eight rounds.
- Hold may only rise, by up to 0.5 ps of rounding, and the slew, capacitance and fanout violations must stay at none, or the script stops.

Run in the project build (the script of commit d3c4499, 8 threads, 37 minutes of which 22 in the LVT pass)::

   Swap candidates: 26131; kept: decap 9392 filler 11874 tie 15 sequential 1194 clock_network 7
   Pass SLVT to LVT: 10154 cells, 7248 swapped, 2906 refused, 296 s
   Pass LVT to RVT: 23225 cells, 12934 swapped, 10291 refused, 1333 s
   Round 1: 0 endpoints under the margin lost up to 0.00 ps
   Threshold swap: 20182 cells swapped, list in .../eco/eco_swaps.tsv

Of the 20,182 swaps, 14,328 are on cells named by synthesis, 5,506 on repair buffers and 52 on hold buffers. A swap took a median 11.5 ps of slack from its cell (90% under 19.2 ps). 3,168 cells went from SLVT to RVT in both passes.

Before and after
----------------

The router's timing of the two databases, in the ECO script's own session (three modes at SS and FF, extracted wires of the flow, in ps):

============= ================ ================ ================ ================
Scene         Setup WNS before Setup WNS after  Hold WNS before  Hold WNS after
============= ================ ================ ================ ================
func SS       +3.9             +4.0             +41.3            +45.6
func FF       +214.5           +214.7           +14.3            +14.3
shift SS      +576.1           +576.1           +21.0            +20.9
shift FF      +678.5           +678.5           +9.5             +9.5
capture SS    +576.1           +576.1           +41.3            +45.6
capture FF    +678.5           +678.5           +14.3            +14.3
============= ================ ================ ================ ================

TNS is 0 in every scene before and after, and the slew, capacitance and fanout violations are none. The worst func setup at SS is on a path whose cells were left alone, and it moved by 0.1 ps.

Leakage of the standard cells, from `make eco-leakage` (Liberty, TT and SS):

====== =========== ========== ============ =========== ============ ===========
Vt     Cells 1.0   Cells 1.1  TT 1.0 (uW)  TT 1.1 (uW) SS 1.0 (uW)  SS 1.1 (uW)
====== =========== ========== ============ =========== ============ ===========
RVT    104,594     117,528    15.77        17.58       216.70       241.40
LVT    16,796      11,110     23.91        17.40       232.21       169.03
SLVT   10,536      3,288      183.39       72.55       1,112.91     441.19
Total  131,926     131,926    223.07       107.53      1,561.82     851.61
====== =========== ========== ============ =========== ============ ===========

The standard cells leak 51.8% less at TT and 45.5% less at SS, against the goal of 35% and the target of 30%. The SLVT share of the cells falls from 8.0% to 2.5%. The 3,288 SLVT cells left are the 382 that the ECO keeps and the 2,906 whose swap the margin refused, 1,134 of which had less than 30 ps through them before any swap.

The extracted wires of the ECO database match release 1.0's net for net: the same 133,419 nets with the same total capacitance each (the SPEF files differ only in the numbering of their name map).

Sign-off of the ECO
-------------------

The clean `make signoff-eco` run at commit d3c4499 repeated the ECO in a fresh clone with the same result (7,248 and 12,934 swaps, SLVT share 2.5%) and signed it off with `signoff/kaersutite_ha_eco.toml`; its record is `runs/release_1_1.rst`. Sign-off's figures, release 1.0 from the clean `make signoff` run at commit fce221f:

================================== ========================== ==========================
Figure                             Release 1.0                Release 1.1
================================== ========================== ==========================
Setup, func, SS / TT / FF (ps)     +15.1 / +149.5 / +219.1    +15.2 / +149.6 / +219.3
Hold, func, SS / TT / FF (ps)      +45.0 / +30.8 / +18.2      +45.6 / +30.6 / +18.2
Setup, shift and capture, SS (ps)  +579.3                     +579.3
Hold, shift, SS / TT / FF (ps)     +21.0 / +13.0 / +9.5       +20.9 / +12.9 / +9.4
Hold, capture, FF (ps)             +18.2                      +18.2
TNS, every mode and corner         0                          0
Leakage of the workload, TT (mW)   2.916                      2.810
Standard cells' part (mW)          0.2095                     0.1028
Power of the workload, TT (mW)     97.42                      96.97
IR drop, VDD / VSS                 1.81% / 1.92%              1.81% / 1.92%
Cells added, removed, moved                                   0 (`frozen`)
Cells resized                                                 17,014
Nets rerouted                                                 0
================================== ========================== ==========================

The leakage of the workload's standard cells in sign-off fell by 50.9%, close to the 51.8% of the Liberty mean, and met the configuration's goal (0.1028 against at most 0.1466 mW).

Not run
-------

The ECO was not tried with sign-off's own extraction inside the script, and a margin below 30 ps was not tried, so more leakage might be recovered on the paths between 10 and 30 ps. Registers other than the synchronizers could also have been swapped, but all registers were left out; together they leak 17.3 uW at TT. The swap of one cell is timed at all six scenes, which is what makes the LVT to RVT pass take 22 minutes.
