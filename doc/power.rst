Power and IR drop
=================

The slice is fed from bumps at 50 um pitch on M9, alternating VDD and VSS,
with bump centres at (25 + 50i, 25 + 50j) um from the slice origin. Each bump
feeds the M9 straps of its own net that lie under its 16 um pad, at the
bump's centre line. The flow writes those feed points to
``signoff/power_sources.toml``, for this analysis and for sign-off's own IR
check. The grid runs from the M9 and M8 straps down to the
M1 and M2 rails, as ``flow/pdn.tcl`` builds it.

The static drop on each rail must stay within 3% of the supply at 1.25 times
the power of the heavier workload. The drop scales with the current, so the
limit is 2.4% at the workload itself, which is ``ir_drop_pct`` in the locked
limits. At the typical corner (0.70 V) that is 16.8 mV.

Workloads
---------

Two workloads are analysed. Both use the typical Liberty (TT, 0.70 V, 25 C),
which is also sign-off's default power corner, and the parasitics that the
flow extracted from the routed layout.

============ ========== ============================================== ==================================
Workload     Clock      Activity                                       SRAM accesses
============ ========== ============================================== ==================================
Functional   1.05 GHz   The bench's ``workload`` run on the routed     Every write buffer bank in every
                        netlist, over its sustained window of 5,000    cycle, each payload SRAM about
                        cycles of full-line writes with random data    every other cycle
Shift        100 MHz    The shift simulation on the routed netlist,    None
                        over its second load pass, with random
                        data, every clock gate held open and the
                        four groups staggered
============ ========== ============================================== ==================================

Each SRAM is counted at 2 mW (256x32) or 3 mW (256x64) when it is accessed in
every cycle and 0.1 mW when idle. An SRAM accessed in a share r of the cycles
is counted at r times the active figure plus (1 - r) times the idle figure,
so a payload 256x32 is counted at 1.05 mW and a payload 256x64 at 1.55 mW.
These figures replace the SRAMs' Liberty power in the analysis.

Running the analysis
--------------------

You run every step from the project root. The make targets are in
``tools/power.mk``. The database is the one of the flow's results that was
written last, unless you give ``POWER_DB``. Its SPEF is read when it lies
beside it, and placement estimates are used otherwise. Both simulations run
on the netlist written from that database. The functional window is taken
from an RTL run of the same bench and seed, and the shift window from a
first shift run.

.. code-block:: sh

   make functional-activity     # netlist run of the workload, writes build/power/functional/workload.saif
   make functional-ir           # writes handoff/ir_functional.txt
   make shift-activity          # netlist shift run, writes build/power/shift/shift.saif
   make shift-ir                # writes handoff/ir_shift.txt
   make ir-bad-input            # the script must fail on a feed-point file with no points

``scripts/shift_ir.tcl`` reads the activity, reports power by group, prices
the SRAMs, solves VDD and VSS with a voltage source at each feed point, and
prints the worst pin drop of each rail in mV and in percent of 0.70 V. It
exits with 1 when a rail is over the limit, when a rail has no feed points,
or when an input is missing. ``POWER_SRAM=liberty`` keeps the SRAMs' Liberty
power instead of the budget figures, as sign-off's own check does.

The netlist has no hierarchy, so the nets of the activity file are not pins
of the design. The script gives each net's toggle count and duty to every pin
of that net, and it fails when less than 95% of the pins get an activity of
their own. When no shift activity is given, the script estimates it instead
and marks the result as an estimate. Every flop output then toggles 0.5
times a cycle, and every clock gate output is set to the full clock rate,
because the timer would otherwise derive a gated clock from the gate's
enable alone and ignore the held test enable. On the routed database that
estimate gave 16.21 mW and 0.54% on VDD, against 14.64 mW and 0.33% from the
shift simulation.

M8 and M9 get 0.01 kohm/um in the analysis, which is 0.4 ohm a square at the
layers' 0.04 um default width, as in sign-off. The platform's extraction rules
give 8.4e-3 and 8.9e-3, which read about 0.2% less drop. Each source is a
0.2 um square on its strap, because sign-off feeds the straps at points. A
source as wide as the strap reads about 0.1% less.

Results
-------

The figures below come from the routed database of the flow (``6_final``,
with its SPEF). Each workload's summary in ``handoff/`` gives the database,
the activity file and the share of pins that it annotated.

============================= ============ ========
Power (mW)                    Functional   Shift
============================= ============ ========
Registers and logic           28.60        10.08
Clock tree                    8.56         2.80
SRAMs, budget figures         40.15        2.10
Total                         77.31        14.98
============================= ============ ========

========== ================== ==================
Rail       Functional         Shift
========== ================== ==================
VDD        9.82 mV, 1.40%     1.41 mV, 0.20%
VSS        12.65 mV, 1.81%    1.55 mV, 0.22%
========== ================== ==================

The functional workload is the heavier one, by a factor of about 5 in
power, because its clock runs 10.5 times faster and its SRAMs are busy.
Shift moves every flop, but at 100 MHz.

Both workloads are within the limit on the grid as built, with M8 and M9
straps 1.6 um wide at 5.4 um a net. The worst drop lies in the row of write
buffer SRAMs along the south edge, which draws 36 mW of the 40 mW of SRAM
power.

The first grid had the M8 and M9 straps at 10 um a net, and the functional
workload read 2.395% on VDD and 2.78% on VSS there. With M8 and M9 made
ideal in a trial on an earlier clock tree database, the worst drop fell
below 0.9% on both rails, so the top straps were the cause. Trials rebuilt only the grid of the routed database and solved it again with
the same activity, once with the budget figures and once with the SRAMs'
Liberty power (see below). Where the M9 straps moved, the feed points were
written again by the flow's own script into a scratch folder. The trials were
not checked against the design rules or for shorts with the signal wiring
on M7, and none of them is part of the flow.

============================================ ============ ============ ============ ============
Grid                                         VDD, budget  VSS, budget  VDD, Liberty VSS, Liberty
============================================ ============ ============ ============ ============
First grid, M8 and M9 at 10 um a net, 1.6 um 2.395%       2.78%        3.39%        3.36%
M8 and M9 straps 2.0 um, the layers' widest  2.03%        2.35%        2.88%        2.84%
The same, and M7 at 5.4 um pitch             1.83%        2.15%        2.59%        2.51%
M8 and M9 at 5 um a net, 1.6 um              1.33%        1.62%        1.89%        1.97%
M8 and M9 at 5 um a net, 2.0 um              1.10%        1.35%        1.58%        1.67%
============================================ ============ ============ ============ ============

Halving the pitch of the top straps is the strongest remedy, because most of
the drop builds up while the current spreads from the bumps along M8 and M9.
It also puts three or four straps of its own net under every pad, against
two before. At 5 um a net the straps stand 0.9 um apart, and the router
found 172 spacing violations on M8 and M9, because straps of 1.6 um need
1.0 um. The flow therefore uses 5.4 um a net.

Sign-off's power and IR checks
------------------------------

Sign-off measures power on the functional workload alone, and takes each
SRAM's power from its Liberty. The fakeram models give 1.345 pJ for each
edge of ``clk``, with no condition on an access, and 0.129 mW of leakage.
Each SRAM is therefore counted at about 2.98 mW at 1.05 GHz, whatever its
size and whether it is accessed or not. That is above every budget figure.

================================ ======= ============ ============
SRAM group                       Count   Budget (mW)  Liberty (mW)
================================ ======= ============ ============
Write buffer, 256x32             18      2.00         2.98
Payload, 256x32                  1       1.05         2.99
Payload, 256x64                  2       1.55         2.98
All                              21      40.15        62.60
================================ ======= ============ ============

``[power] macro_mw`` is added to the Liberty power of each instance of a
macro, and it must be above zero. It is also set for a master, so it cannot
tell a write buffer 256x32 from the payload one. It can only raise the count,
so it must not be set for these SRAMs. Set to the budget figures, it would
count the SRAMs twice, at about 103 mW in place of 40.15. The proposed
functional setting is therefore no ``macro_mw`` entry at all.

On the first grid, with the Liberty power, sign-off read 4.90% on VDD and
3.25% on VSS. On the grid as built, the whole sign-off run at commit 460adb2
read 97.49 mW, and 1.81% on VDD and 1.90% on VSS. Note also that sign-off measures the whole
``workload`` run unless ``[power] from_ns`` and ``to_ns`` name the
``window_start_ns`` and ``window_end_ns`` figures that the bench prints.

What the figures rest on
------------------------

Every drop and total above rests on the SRAM figures, which are estimates,
because the SRAM models are typical-only. Only the typical corner was
analysed, with the flow's own extraction. Both simulations run the netlist
without delays, so glitches are not counted, as in sign-off. The drop is
static, so the stagger of the shift groups and the peak current of a clock
edge are not seen. Current density was not checked, and ASAP7 gives no limit
for it.
