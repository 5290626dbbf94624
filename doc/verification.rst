Verification
============

The slice is verified at its ports by a self-checking testbench,
``tb/kaersutite_ha_tb.sv``, which was written from the `interface
specification`_ alone. The bench plays the I/O agent, the memory controller,
an AHB-Lite master and a TAP controller. A reference model,
``model/ha_reference.sv``, predicts what the ports must show and serves as the
scoreboard. The bench never looks inside the slice and never overrides its
parameters, so the same runs apply to the RTL and to every netlist.

.. _interface specification: interface.rst

Running the bench
-----------------

You build the bench with Verilator and run it from the project root, once for
each run. The runs are selected with ``+test``.

.. code-block:: sh

   verilator --binary --timing --top-module kaersutite_ha_tb -Mdir build/tb/obj \
       model/ha_reference.sv tb/ahb_master.sv tb/tap_driver.sv tb/kaersutite_ha_tb.sv \
       rtl/*.v sim/models/*.v
   build/tb/obj/Vkaersutite_ha_tb +test=workload +period_ns=0.952

``tb/files.f`` lists the same sources for the four-state simulator, whose
command line is given in ``tools/``. Both simulators draw the same random
sequence from ``+seed``, so a run gives the same cycle count in either.

=================== ========== ================================================================
Plusarg             Default    Meaning
=================== ========== ================================================================
``+test=NAME``      workload   The run, from the table below
``+period_ns=P``    0.952      ``clk`` period in ns. ``hclk`` runs at 1.666 ns and ``tck`` at 20 ns
``+seed=N``         1          Seed of the bench's own random generator
``+error_limit=N``  10         Errors after which the run stops
``+trace``          off        Prints every ``clk`` cycle and every header taken
=================== ========== ================================================================

A run prints its progress and ends with ``BENCH PASS`` or with ``BENCH FAIL``
and the first error. Every error line starts with ``ERROR`` and gives the
time and the ``clk`` cycle. A watchdog ends a run that has not finished after
30 us of simulated time (40 us for the TAP run).

How the bench drives and samples
--------------------------------

All three clocks run free and start at different phases. The bench drives
every input a quarter period after the rising edge of its clock and samples
the outputs at three quarters, so a transfer is counted in the cycle in which
valid and ready are both high at the sample point. Cycle numbers in messages
and figures count ``clk`` rising edges.

The agent sends a header only while it holds a credit, and it adds
``w_credit`` back in every cycle. It can send a header in every cycle and a
beat in the same cycle as its header. While a channel is idle its payload is
random, so that the slice cannot rely on data without valid.

The memory model stores every east beat in a line image with a poison flag
for each half line. It acks each write once, after the second beat, at a
fixed or random round trip R counted from the transfer of beat 0. Tests can
hold acks and release them in order, in reverse or at random, and can send
stray acks with any tag.

Each reset is asserted at a drive point and held for the stated number of
cycles. The bench treats a domain as in reset from the assertion until the
second rising edge of its clock after the release. In that time
``w_hdr_ready``, ``w_beat_ready``, ``e_req_valid``, ``w_cpl_valid`` and
``w_credit`` must be low, and an ack presented there is ignored. An ack
presented in the cycle after that second edge is applied or counted. The
agent's credits and the memory model are reset together with ``rst_n``.

Checks
------

The reference model checks every run, not only the run that aims at a case.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Checked rule
   * - ``e_req_*``
     - For each line, writes leave in arrival order. Address, check byte,
       attributes, stream, byte enables and data match the write, with both
       beats of one write on consecutive transfers and one entry below
       ``TRACKER_ENTRIES`` that no other live write holds. The poison bit
       follows the header poison and the injected double-bit errors. Beat 0
       comes at least 8 cycles after its header, and at most 10 when the line
       has no live write, no other write waits to go east and ``e_req_ready`` stays
       high. The payload holds while ``e_req_ready`` is low.
   * - ``e_ack``
     - An ack applies only to an entry that is live, has gone east and is not
       yet acked, with a matching check byte. Every other ack is counted as
       dropped.
   * - ``w_cpl``
     - A completion covers the oldest uncompleted writes of its stream, all
       of them acked in an earlier cycle. Count, newest sequence number and
       the three status bits match. It comes at most 8 cycles after the ack
       that made it ready, plus one cycle for each cycle in which the channel
       carried another completion or ``w_cpl_ready`` was low. The payload
       holds under back-pressure.
   * - ``w_credit``
     - Equal to the count of a completion in its first cycle, and zero in
       every other cycle. The agent never holds more than
       ``TRACKER_ENTRIES`` credits and holds all of them when the slice is
       idle.
   * - ``w_hdr_ready``
     - No header is taken while ``INGRESS_EN`` is 0. No more writes of a
       stream are taken and not completed than its limit plus the two
       registers of the input stage, and no more are in flight east than its
       limit. Exactly ten headers are taken ahead of their beats.
   * - ``e_req_last``
     - Low while ``rst_n`` is low and from the end of a reset until the
       first beat after it.
   * - Memory image
     - After each drain the memory model holds the image that the writes give
       in arrival order, with poison for each half line.
   * - AHB
     - Read data, OKAY and ERROR responses as the register map gives them.
       An ERROR takes two cycles. No access has more than 16 wait states, and
       ``ahb_hreadyout`` is high with no transfer, high while ``hresetn`` is
       low and low until the ``hclk`` domain leaves reset.
   * - TAP
     - IDCODE, instruction capture, BYPASS and ``TESTCFG`` values.
       ``tap_tdo`` is low outside Shift-IR and Shift-DR.
   * - All outputs
     - No control output is unknown once its domain has left reset. Counters
       read as the model counts them, and ``CONFLICT_COUNT`` lies between the
       writes that surely met a live write to their line and those that could
       have.

Runs
----

The design review items are listed in the `design review`_. The cases named
in the last column are the rows of the table "Where requests meet" in the
interface specification.

.. _design review: design_review.rst

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - Run
     - What it covers
     - Review item or case
     - Not covered
   * - ``workload``
     - About 7,200 cycles of full-line writes to 4,096 lines on 32 streams,
       acked exactly R = 383 cycles after beat 0, with both ready channels
       high. Measures ``cycles_per_line`` over 5,000 cycles after a warm-up
       of 1,500. This run is the activity for power.
     - D4, D5
     - Partial masks, back-pressure
   * - ``latency``
     - 40 single writes with an idle scheduler and acks one cycle after the
       second beat. Gives ``header_to_data_cycles`` and
       ``ack_to_completion_cycles``.
     - D3
     - Latency under load
   * - ``ordering``
     - Single partial writes to three lines. A run of 64 writes to one line
       at full rate. Four streams on six lines with acks out of order and
       sequence numbers wrapping. A second write to a line at header gaps of
       1 to 8 cycles. The last completion of a stream swept across the
       allocation of its next header.
     - D2, D5. Two writes to one line, writes to different lines, two
       writes of one stream, a line whose last write is issued, last
       completion against the next allocation
     - The exact allocation cycle, which no port shows, so the sweep covers
       every cycle in which it can lie
   * - ``acks``
     - Reverse and random acks in one stream, a late ack that releases 40
       writes, an in-order burst, six streams released together. The ack of
       an elder swept across the allocation of a younger write of its
       stream. Acks for entries that have not gone east, with a wrong check
       byte, repeated, for free entries and above ``TRACKER_ENTRIES``.
       Clearing of the dropped-ack counter.
     - D3, D9, R1. Ack against the allocation, ack for a free, unissued or
       acked entry or with a wrong check byte
     - Counter saturation
   * - ``full``
     - The tracker filled to 4 and to 1 free entries, then back-to-back
       headers to distinct and to equal lines until it is full. A header sent
       without a credit. Entries freed one at a time. Stream limits of 3 and
       1, with a header of another stream behind the limited one, which must
       not go east before the limited stream frees a write. Stream s then
       gets the limit 65 + s, and the streams are filled two at a time with
       acks held, so that every stream passes 64 live writes and must stop
       with exactly its limit out east.
     - D1. Back-to-back headers, a header at its stream's limit
     - Limit changes while the stream is busy, which the specification
       forbids
   * - ``backpressure``
     - 1,000 writes with random ``e_req_ready`` and ``w_cpl_ready``, stalls
       on both west channels, partial masks, header poison and 24 or 3 common
       lines. Headers sent far ahead of their beats. All 32 streams made
       ready within 32 cycles while ``w_cpl_ready`` is low, then drained at
       30 % ready while their younger writes are acked. Every tracker entry,
       up to ``TRACKER_ENTRIES`` from the ``ID`` register, filled with a
       write whose beats come at least 24 cycles after its header.
     - Payload stability, ``w_hdr_ready`` with ten headers waiting for
       beats, completions of every stream waiting at once, beats that lag
       their header in every entry
     - Latency bounds, which need ready channels
   * - ``ecc``
     - Single-bit, double-bit and combined requests on beat 0 and beat 1, a
       second request replacing the first, header poison alone and merged
       with clean writes, errors merged into one completion, conflicts, and
       each counter cleared alone.
     - R2. Two injection requests before a beat
     - Errors that are not injected
   * - ``ahb``
     - Reset values, write and read back of every register, unused bits,
       pipelined transfers, ERROR for every bad size, unaligned and unmapped
       address, transfers without ``hsel``, both enables, and ``clk``
       registers while the ``clk`` domain is in reset.
     - AHB access to a ``clk`` register during reset
     - BUSY and SEQ transfers, writes to read-only registers
   * - ``tap``
     - IDCODE after ``trst_n`` and after five TMS ones, a scan with a pause,
       BYPASS for 1111 and every unlisted code, ``TESTCFG`` loads and
       readback with ``clk`` stopped, and ``trst_n`` clearing it.
     - IEEE 1149.1 state machine and instruction register
     - What test mode and the stagger do, which the scan shift simulation
       covers
   * - ``reset_mid``
     - ``rst_n`` alone in mid-traffic with the memory model reset, stray acks
       in every cycle of the reset and in the first three cycles after it, a
       header in the first cycle after it, then the limits reloaded.
       ``hresetn`` alone in mid-traffic with writes presented in every
       ``hclk`` cycle of the reset, a write of a new value in the first
       ``hclk`` cycle after it and the reset limit taken by the ``clk``
       domain. ``trst_n`` alone during a BYPASS scan, with traffic running.
     - D9. Ack during ``clk`` reset
     - A reset while an error injection request is pending
   * - ``reset_min``
     - The first resets from the unknown state at their minimum length (8
       ``clk``, 8 ``hclk``, 2 ``tck`` cycles). Then each reset alone and all
       together at exactly that length, each twice, after random traffic
       stopped at a random point, then recovery and the register, counter
       and IDCODE values.
     - Minimum reset lengths
     - Random flop states, which only ``make reset-random`` gives
   * - ``reset_cross``
     - ``rst_n`` at each of 40 ``clk`` offsets from the post of a ``CTRL``
       write, and at five offsets after a ``STREAM_LIMIT`` write. ``hresetn``
       at each of 40 offsets from the post of a ``CTRL`` write. ``rst_n`` and
       ``hresetn`` at each of 20 offsets into a counter read, ``rst_n`` held
       across a read, and all resets together.
     - AHB write and ``clk`` reset
     - ``hresetn`` across a ``STREAM_LIMIT`` write

Reset coverage
--------------

The reset requirement asks for each reset alone in mid-traffic,
an access in the first cycle after each reset ends, each reset at its
minimum length alone and together, a start from a random state, and a reset
in each cycle of a transfer between clocks. The table gives the runs that do
and check each clause. Reset lengths and what each reset clears are those
of the reset section of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clause
     - ``rst_n``
     - ``hresetn``
     - ``trst_n``
   * - Alone in mid-traffic
     - Covered by ``reset_mid``. The ready outputs, ``e_req_valid``,
       ``w_cpl_valid`` and ``w_credit`` are checked low in every cycle of
       the reset, and stray acks in every cycle of it are checked not to be
       counted. Tracked writes and counters are cleared, and the limits come
       back from the AHB registers.
     - Covered by ``reset_mid``. Writes of 0 to ``CTRL`` and
       ``STREAM_LIMIT[6]`` are presented in every cycle of the reset and
       must not be taken. Traffic and ``ACK_DROPPED`` run on, the registers
       read their reset values and stream 6 gets more writes out than its
       old limit of 3.
     - Covered by ``reset_mid``, during a scan with BYPASS selected and TMS
       moving in the reset. IDCODE must be selected afterwards and the
       traffic must drain.
   * - First cycle after the reset ends
     - Covered by ``reset_mid``. A header presented from the rise is taken
       in the third cycle after it, the first in which the domain is out of
       reset. Of three stray acks from the rise, only the third is counted.
     - Covered by ``reset_mid``. A write of 0x5A to ``STREAM_LIMIT[30]``
       from the rise must wait while ``ahb_hreadyout`` is low, end OKAY and
       read back.
     - Covered by ``reset_mid``. TMS falls in the first ``tck`` cycle after
       the two that count as reset, and an IDCODE scan follows.
   * - Minimum length, alone
     - Covered by ``reset_min`` (8 ``clk`` cycles, twice) and
       ``reset_cross``
     - Covered by ``reset_min`` (8 ``hclk`` cycles, twice, every
       ``STREAM_LIMIT`` register checked) and ``reset_cross``
     - Covered by ``reset_min`` (2 ``tck`` cycles, twice) and ``tap``
       (``TESTCFG`` cleared)
   * - Minimum length, together
     - Covered by ``reset_min`` (twice, and from the unknown state) and
       ``reset_cross``
     - As for ``rst_n``
     - As for ``rst_n``
   * - Random start state
     - Covered by ``make reset-random``, which runs ``reset_min`` from 16
       random starts and from all ones with every reset at its minimum
       length (see below). In ``make bench`` the same run starts from the
       unknown state, and every control output must be known from the cycle
       its domain leaves reset.
     - As for ``rst_n``
     - As for ``rst_n``, except that the TAP flops take ``trst_n`` at once,
       so only its shift registers meet the random state
   * - Each cycle of a transfer between clocks
     - Covered by ``reset_cross``, with ``rst_n`` at 40 ``clk`` offsets from
       the post of a ``CTRL`` write of 2 over 3. The ``clk`` domain must take
       2 again after every reset.
     - Covered by ``reset_cross``, with ``hresetn`` at 40 offsets from the
       post of a ``CTRL`` write of 2. Both domains must return to 3.
     - Not applicable. The TAP takes no part in the channel, and its only
       outputs into the other domains belong to ``TESTCFG``, which may change
       only while ``clk`` is stopped.

A ``CTRL`` write reaches ``w_hdr_ready`` 11 cycles after it is posted, and
the specification allows 32 cycles after its data phase, so the 40 offsets
run from before the address phase to past the end of the transfer. Because
``hclk`` is slower than ``clk``, every ``hclk`` cycle of the transfer holds
at least one of these offsets. The offsets of ``rst_n`` and ``hresetn``
across a counter read cover the same channel in the other direction.

The specification lets the TAP leave Test-Logic-Reset at the first ``tck``
edge, as IEEE 1149.1 does, while its reset section counts two ``tck`` cycles
after the rise as reset. The bench therefore holds TMS high in those two
cycles and does not try other TMS values there. The specification also asks
the tester to assert ``trst_n`` only while ``clk`` is stopped. The
mid-traffic ``trst_n`` of ``reset_mid`` goes beyond that and is safe only
because ``TESTCFG`` is 0, so its outputs do not change.

The ``reset_min`` pulses last exactly their minimum. The pulses of
``reset_mid`` are longer (10 ``clk``, 10 ``hclk`` and 2.2 ``tck`` cycles), and
its resets are applied only alone.

Random starts
~~~~~~~~~~~~~

The four-state simulator starts every flop unknown, which covers a random
start only as far as unknown values propagate. An unknown condition of an
``if`` statement takes the ``else`` branch, for example, so a flop left out
of reset can behave as if it were reset. You run the random starts with
``make reset-random``. It runs ``reset_min`` with the slice in two states,
from seeds 1 to 16 and from all ones, while the bench and the reference
model stay in four states. Every flop and every SRAM word of the slice takes
its value from the start. A run passes only if the simulator ends without an
error and its log ends with ``BENCH PASS``, and the target fails if any start
fails, cannot start or runs longer than 600 s. It prints each start and its
result as it goes. The 17 runs take about 70 s, one after another, on about
two cores.

``reset_min`` was also run by hand under Verilator with random starts
(``+verilator+rand+reset+2`` and ``+verilator+seed+N`` for N from 1 to 10)
and with all ones (``+verilator+rand+reset+1``), and every one of these
passed. The clean sign-off run at commit fce221f came after these reset
changes. Its gate-level simulation repeated every bench run on the
synthesized and on the final netlist from three random starts
(``+verilator+rand+reset+2`` with seeds 1 to 3) and from all ones
(``+verilator+rand+reset+1``). All 24 items of that check, 12 runs on each
netlist, passed from all four starts.

A reset held low from time zero gives no falling edge in a two-state
simulator, so ``reset_min`` raises each reset for 10 ps and asserts it again
before the first clock edge. Without that step, seeds 1, 3 and 5 failed with
``hreadyout is 1 while the hclk domain is still in reset`` at ``hclk``
cycle 9, one cycle early. The likely cause is that ``TESTCFG`` started at 1,
was cleared only at the first falling ``tck`` edge (13.3 ns), and the
``hclk`` mux switched after ``hresetn`` had risen at 13.28 ns. A real
``trst_n`` held low at power-up clears ``TESTCFG`` at once, so this is taken
as a limit of the simulation and not as a miss of the design. Note that the
specification does not require ``hresetn`` to outlast ``trst_n``.

The pulse overwrites little of the random start. Only the reset
synchronizers and the TAP take their reset asynchronously, and every other
flop is reset at the edges of its own clock while its synchronized reset is
low. In a waveform dump of four starts (seeds 1 and 2, all ones and all
zeros), 3,586 of the 3,846 ``reg`` variables of the slice still differed
between the starts at 0.575 ns, after the falling edge of the pulse and
before the first ``clk`` edge. The minimum-length resets therefore meet the
random state in every domain but the TAP, whose state, instruction,
``TESTCFG`` and TDO flops are cleared by the falling edge of ``trst_n``. At
cycle 55, after the ``ID`` read, 2,854 of them still differed. These are the
entry fields of the tracker, the completion block and the conflict table,
the queue and skid contents and the SRAM read registers, which no reset
clears.

``make reset-random-bad-input`` runs the same 17 starts on a copy of the CSR
block with ``inject_double_q`` left out of reset, which it writes from
``rtl/ha_csr.v`` by deleting that one assignment. It passes only if the
random-start target fails and at least one run ends in ``BENCH FAIL``. Of the
17 starts, 9 failed with ``write 0 (line 2940000013c0 stream 0 seq c3b5)
beat 0 poison 1, expected 0``, because a request that starts at 1 poisons the
first write after the reset. The four-state ``reset_min`` passes on the same
copy, since the unknown request is taken as no request. The bad input
therefore also shows that the random start takes effect.

Only the first reset of each domain meets a random state. The later rounds
of ``reset_min`` follow random traffic, and the bench's own seed is the same
for every start, so the starts differ only in the state of the slice.
``reset_mid`` and ``reset_cross`` are not part of the target. They were run
the same way by hand from seeds 1 and 2 and from all ones, and all six runs
passed.

Results
~~~~~~~

Every run of ``make bench`` passes in the four-state simulator, and the
twelve runs together take about 17 s under Verilator. No reset run is a
miss. The sign-off design and bench checks were run alone on the committed
bench, and both passed (design 14 of 14 items, bench 17 of 17 items, SIGNOFF
PARTIAL because the other checks were left out). Each new check was seen
to fail once on a deliberately broken copy of the bench, as the table below
gives. The copies were not committed.

================================== ===========================================================
Broken input                       Result
================================== ===========================================================
9 more dropped acks expected       ``ACK_DROPPED 1, expected 10``
0x5B expected in STREAM_LIMIT[30]  ``read of 178 gave 0000005a, expected 0000005b``
The reset write's 0 expected       ``read of 118 gave 000000ff, expected 00000000``
``hresetn`` pulse left out         ``stream 6 has 3 of 6 writes out after hresetn, as if its limit of 3 held``
``trst_n`` pulse left out          ``IDCODE 00000000 after trst_n in a scan, expected 14b41001``
``w_hdr_ready`` high expected      Fails at every offset shown (``offset 0: w_hdr_ready 0 after rst_n with CTRL 2``)
``hresetn`` left out, two rounds   ``read of 100 gave 000000f0, expected 000000ff``
================================== ===========================================================

Not covered: ``hresetn`` across a ``STREAM_LIMIT`` write, ``rst_n`` across
a ``STREAM_LIMIT`` write at more than five offsets, a reset while an error
injection request is pending, and ``rst_n`` or ``hresetn`` alone from a
random start, since at power-up every domain needs its reset.

Figures
-------

================================== ============ =========
Figure                             Run          Limit
================================== ============ =========
``cycles_per_line``                workload     2.0
``header_to_data_cycles``          latency      10
``ack_to_completion_cycles``       latency      8
``same_line_cycles_per_line``      ordering     2.1
``cycles``                         every run
================================== ============ =========

The workload also prints ``window_start_ns`` and ``window_end_ns``, the
measured window, for the power analysis.

What the bench does not cover
-----------------------------

Scan and the test modes are left to the scan shift simulation, and the
timing items D6 to D8 to sign-off. The counters are never driven to their
saturation at 0xFFFF, because that takes 65,535 events. The bench runs with
the ``TRACKER_ENTRIES`` that the RTL is built with and reads it from the
``ID`` register. Writes of the ``ECC_INJECT`` request across a reset and
limit changes while a stream is busy are not tried.

A payload SRAM clocked on the falling edge of ``clk`` is not visible in a
zero-delay simulation, and no run in functional operation can show it. Every
input of the macro comes from a rising-edge flop, so the macro makes the same
accesses half a cycle early and only its read data changes sooner. The header
register behind it captures once, on the second edge after each read, and
header reads are at least two cycles apart, which leaves that register with
the same value. Such a fault shows only in static timing, as paths of half a
cycle.

The stagger delay lines drive group clocks only in shift, which no
functional run enters, so a mutant that ties the input of the second step
high survives the bench. The bench is a locked file, so the extra bench
described below catches it instead. The scan shift simulation also catches
this fault. ``make shift-sim-stuck-step`` ties that input high in the final
netlist, and chains 8 to 15 then unload unknown bits (SHIFT FAIL with 10
errors).

Stagger extra bench
-------------------

``tb/kaersutite_ha_stagger_tb.sv`` (file list ``tb/stagger_files.f``) is a second bench of the same top,
which sign-off's coverage and mutant checks run beside the bench on the RTL
(``+seed=1``). It sends one write for each of the 200 tracker entries with
``e_req_ready`` high and no ack, so every entry stays live. It then stops
``clk`` and ``hclk`` low, loads ``TESTCFG`` with 0b11, raises ``scan_en``
and runs ``clk`` at 10 ns. Both resets are asserted for 10 cycles in shift
with ``hclk`` stopped, so ``ahb_hreadyout`` must rise on group 0's clock,
and the tracker entries clear by their synchronous reset on their own group
clock. After ``scan_en`` falls and ``TESTCFG`` is cleared, only ``hresetn``
is taken again, and 200 new writes must all go east on 200 distinct entries
within 800 cycles. ``w_credit`` must stay 0 throughout, since no ack is
sent. A run takes about a second in the four-state simulator.

============================================= ===============================================
Fault, on a copy of the RTL                   Result
============================================= ===============================================
None                                          200 of 200 writes east after shift, BENCH PASS
Second delay step's input tied high           63 of 200 east, BENCH FAIL
First delay step's input tied high            8 of 200 east, BENCH FAIL
Third delay step's input tied high            131 of 200 east, BENCH FAIL
============================================= ===============================================

``make stagger-bench-bad-input`` repeats the second row. The writes that get
through are exactly the entries of the groups whose clock still runs, since
groups 1, 2 and 3 begin at entries 8, 63 and 131. The resets in shift are a bench
device only, since the tester holds them high there. Stagger on stuck at 0
is not caught, because the delay cells have no delay in these runs, so the
delayed and undelayed group clocks are the same.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with standard cells swapped to a slower threshold, so its RTL, bench and synthesized netlist are release 1.0's. The checks that read a netlist or a layout ran again on the ECO layout in the clean ``make signoff-eco`` run at commit d3c4499, through ``make eco-own``.

================================== ===========================================================
Check                              Result on the ECO layout
================================== ===========================================================
``make equivalence-eco``           The ECO netlist equals the flow's input netlist (25 s), which
                                   equals the RTL, so the ECO layout equals the RTL
``make shift-sim``                 SHIFT PASS through all 16 chains, on the ECO netlist
``make xcheck``                    XCHECK PASS, on the ECO netlist
``make reset-random``              17 of 17 starts pass (RTL, as in release 1.0)
``make stagger-report``            2,247.4, 2,318.8 and 2,292.6 ps at SS, 1,103.7, 1,138.8 and
                                   1,119.2 ps at FF, as in release 1.0
================================== ===========================================================

The sign-off run's own bench, gate-level, equivalence and mutant checks ran on the ECO layout in the same run, as `runs/release_1_1.rst` gives.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with seven clock buffers and 22 data cells swapped to a faster threshold, so its RTL and synthesized netlist are release 1.0's. The checks that read a netlist or a layout ran again on the 1.2 layout in the clean ``make signoff-clock`` run at commit 3091aff, through ``make clock-own``.

================================== ===========================================================
Check                              Result on the 1.2 layout
================================== ===========================================================
``make clock-equivalence``         The ECO netlist equals the flow's input netlist (43 s), which
                                   equals the RTL, so the 1.2 layout equals the RTL
``make clock-shift-sim``           SHIFT PASS through all 16 chains
``make clock-xcheck``              XCHECK PASS
``make reset-random``              17 of 17 starts pass (RTL, as in release 1.0)
``make clock-stagger-report``      2,264.4, 2,318.8 and 2,292.6 ps at SS, 1,109.6, 1,138.8 and
                                   1,119.2 ps at FF
================================== ===========================================================

The sign-off run's own bench, gate-level, equivalence and mutant checks passed on the 1.2 layout in the same run, as `runs/release_1_2.rst` gives.

Release 1.3
-----------

Release 1.3 changes the RTL, so its bench changes too. Both changes are one patch, ``eco/limit.patch``, which ``make limit-source`` applies to copies under ``build/limit/source``; ``tb/`` and ``rtl/`` keep release 1.2's files. The patch changes three expectations of the bench (the ``ID`` version at bring-up and in the AHB test, and ``set_limit``, which hands a written 0 to the model as 1) and adds three tests. The sign-off command runs at most 12 bench runs, so the run ``ahb`` also runs ``limit_read`` and ``id_version``, and the run ``full`` also runs ``limit_zero``. Each test can also run alone.

=============== ============================================================================
Test            What it checks
=============== ============================================================================
``limit_read``  Reset values; a write of 0 on every stream reads 1; ten values rotated over
                the 32 streams, 0, 0x100 and 0xFFFFFF00 reading 1, 0x1FF reading 0xFF and
                0x101 reading 1; reads right after a write with 0 to 2 idle cycles; a
                write of 0 while ``hresetn`` is low and at each hclk offset 0 to 4 after it
``limit_zero``  A stream at limit 4 with four live writes and a waiting header written
                with 0, whose waiting write goes east only after the last live write
                completes; ``rst_n`` alone with a stream at a written 0, then traffic at
                the reloaded limit; one stream and then every stream written with 0 under
                random traffic with back-pressure, at most one write issued and live and
                three taken for each stream, and no stop for 4,000 cycles
``id_version``  ``ID`` reads version 2 after bring-up, with ``rst_n`` low and after
                ``hresetn``
=============== ============================================================================

The bench reads the ports and the reference model only, because the sign-off command refuses a bench that reaches inside the design. The clk side's copy of the limits and the allocation in the input stage are therefore not watched directly. The model's rule on writes issued and live at the east port stands in for the allocation rule, and a copy of 0 shows as the stop that ``limit_zero`` times out on.

On release 1.2's RTL the three tests fail (``make limit-bench-old``): ``limit_zero`` on its time-out, ``limit_read`` on a readback of 0 and ``id_version`` on version 1. The 12 runs and the three tests pass on the patched RTL (``make limit-bench``) and on the ECO's final netlist without delays (``make limit-netlist-bench``). The sign-off command's bench, coverage, gate-level and mutant checks run on the patched copy, as the run record of release 1.3 gives.

Release 1.4
-----------

Release 1.4's bench changes are one patch, ``eco/repair_tests.patch``, which ``make repair-source`` applies after ``eco/limit.patch`` and before the RTL repair ``eco/repair.patch``, to copies under ``build/repair/source``. It also carries a simulation-only check in ``ha_csr.v``, outside synthesis, that fails the run when the held data of the configuration transfer change while the ``clk`` side, out of reset, still owes a load of the last request. The run ``backpressure`` also runs ``cpl_stall`` and ``cpl_turns``, the run ``acks`` also runs ``cpl_held_run``, the run ``reset_mid`` also runs ``reset_hold``, and the run ``reset_cross`` also runs ``reset_cut``. ``cpl_turns`` joined ``backpressure`` at commit 727ce0a, once release 1.4's exact queue flag passed it; before, it ran only alone, because it failed on release 1.4's first ECO and a failing run in the sign-off bench would stop its mutant and gate-level checks. Each test can also run alone, and ``+define+TB_TRACKER_ENTRIES=224`` builds the RTL with 224 tracker entries.

================ ============================================================================
Test             What it checks
================ ============================================================================
``cpl_stall``    62 writes with acks held: W of stream 0, A(s) then B(s) of streams 1 to 30
                 and X of stream 31. With ``w_cpl_ready`` low W's completion is presented,
                 B(1) to B(30) are acked one a cycle and then X; ``w_cpl_ready`` rises ten
                 cycles later. W transfers in that cycle and X's completion must follow
                 within the bound of the interface specification.
``cpl_turns``    Streams 1 to 31 each with a ready completion P, an unacked write Q and a
                 write R; R of each stream is acked around the cycle in which the stream
                 is popped, one offset from 0 to 6 in each round, and X of stream 0 right
                 after the last R. X's completion must follow within the bound.
``cpl_held_run`` With the channel stalled behind one completion, a run of one stream fills
                 every other entry and is acked in order, in two rounds whose ordinals
                 differ by an odd number; then the same lines are written into every entry
                 with the acks held, which stops if an entry was not freed.
``reset_hold``   With traffic, ``hresetn`` for 8 hclk cycles from each hclk edge between 2
                 before and 20 after the end of the data phase of a write of ``CTRL``, a
                 limit, ``ECC_INJECT`` or ``COUNT_CLEAR``, or of a counter read: the
                 configuration in force at the ports (``w_hdr_ready`` for ``CTRL``, the
                 writes issued for a limit) is the last loaded until the reload and the
                 reset values within 32 cycles after it, an injection whose transfer
                 started corrupts exactly one beat and one that did not corrupts none, a
                 clear whose transfer started clears once, and the registers read their
                 reset values
================ ============================================================================

``reset_cut`` (also in the run ``reset_cross``) was added after release 1.4's sign-off run, whose mutant check found control mutant 105 surviving: the drain cycles of ``held_reset`` taken out. In 36 rounds it starts a read of a counter with the ``clk`` domain in reset, asserts ``hresetn`` one to three ``hclk`` edges later and releases ``rst_n`` 0 to 11 ``clk`` cycles after that, with a limit written to a value other than its reset value; the check on the held data judges each round. It passes on the patched RTL and fails on that mutant, made by hand, with the check firing four times, in the project's simulator. The sign-off command's mutant check, run again with ``reset_cut`` in the bench (``--only mutants`` on release 1.4's patched copy), still counts mutant 105 as surviving, because its mutant build leaves out the simulation-only check. By a reading of the RTL, the mutant's only effect in a zero-delay simulation is that a load of the cut transfer after ``rst_n`` rises takes the reset values and no pending request, instead of the old ones; the interface specification, section Resets, gives the ``clk`` domain the reset values when both resets meet a transfer and does not say whether such a request takes effect, so no check at the ports can tell the two apart. Mutant 105 therefore stays a listed survivor.

``cpl_held_run`` (also in the run ``acks``) was added after the clean run of release 1.4 with the exact queue flag, whose mutant check drew, from the changed RTL, mutant 29: bit 0 of entry 129's ordinal stuck at 1 in its distance to the committing write. A commit of the entry's successor then lowers the entry's count of older uncommitted writes; a committed, ready entry takes the count 255 and is never released, while the completion still counts its write. On that mutant, made by hand in a copy, the refill of ``cpl_held_run`` stops at its last write, alone and within ``acks``; sign-off's mutant check, run again with the test (``--only design,bench,coverage,gatesim,mutants`` on a trial build of the same layout), caught it, 29 of 30 (96.7%, 93.3% by the slice's own bench alone).

The reference model also holds every completion of every run to the interface's bound: at most 8 cycles after the ack that readies its run, plus each cycle in between with another completion on the channel. On release 1.4's RTL the worst completion of each of the 12 runs and of the new tests has 4 cycles to spare, with none late (``make repair-bench`` in the clean run of release 1.4 with the exact queue flag). On the RTL of release 1.4's first ECO (commit d9f4cd2), one completion in ``cpl_turns`` was 24 cycles late.

On release 1.3's RTL with only the test patch, the new tests fail (``make repair-bench-old``): ``cpl_stall`` at 200 and 224 entries as a completion 41 cycles after its run was ready against a bound of 8 plus 10 cycles of other completions, ``cpl_turns`` at both sizes as one 31 cycles after its run was ready with the channel idle, and ``reset_hold`` on the held-data check, with its port check on ``CTRL`` failing as well. ``cpl_turns`` also failed on the RTL and final netlist of release 1.4's first ECO (commit d9f4cd2): at offset 3, X came 24 cycles after its bound. The 12 runs and the new tests pass on the patched RTL (``make repair-bench``), the queue's runs also at 224 entries (``make repair-bench-224``, ``cpl_turns`` within ``backpressure``), and on the ECO's final netlist without delays (``make repair-netlist-bench``), as the run record of release 1.4 with the exact queue flag gives; the patches apply to release 2.0's files, which are release 1.2's RTL. What the new tests do not see:

- The cycle in which the ``clk`` domain takes a value is not visible at the ports. ``reset_hold`` allows 32 cycles and 2 for the ready register, 8 more for a limit, and requires a started value to stay in force for at least 8 cycles before the reload; for offsets up to about 9 edges that rule is the whole check.
- ``CTRL.ISSUE_EN`` stays set in ``reset_hold``, and only the double-bit injection is used, because a single-bit error is corrected before the east port.
- A clear applied twice shows only when the dropped acks that the test sends, from 34 cycles after the data phase, land before the reload, and ``CONFLICT_COUNT``'s clear only while it is not 0.
- The check on the held data reads inside ``ha_csr`` and runs only in simulation. A request or clear that a transfer cut under both resets fires twice (design review, row Q3) is not checked.
- The runs at 224 entries were made with the simulator only, not in the sign-off command's simulator.

Release 1.4's scan is checked on the layout, not by the bench. The group map's script fails on any flop outside the chains other than the TAP's, ``TESTCFG``'s and the reset synchronizers'. ``make repair-full-scan-before`` holds it to failing on the functional ECO's layout on exactly the ten registers that ECO adds, and ``make repair-stagger-map`` and ``make repair-shift-sim`` run it on the final layout, where the shift simulation then loads and unloads every bit of the 16 chains, the ten included.
