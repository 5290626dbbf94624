Kaersutite-HA design plan
=========================

Kaersutite-HA is one slice of the inbound write path of the server I/O die. It sits between the I/O agent's mesh stop on its west edge and a DDR5 memory controller on its east edge. Every line write that it takes is held in a tracker entry and in the write buffer until memory has committed it. Writes to one line are sent east in arrival order, and a write is reported west in a cumulative completion once it and every earlier write of its stream have been committed. The slice is built flat as one level, `kaersutite_ha`, on ASAP7 at 1.05 GHz (0.952 ns), with about 95,000 cells, 21 SRAM macros and full scan with a staggered four-group shift. What you see at the ports and registers is given in the `interface specification`_, and this plan does not repeat it.

.. _interface specification: interface.rst
.. _ordering models: ordering_models.rst

Units
-----

Each unit is one module in one file. SRAMs, clock gates, clock muxes, delay lines and synchronizers are used only through the wrappers in the second table.

=================== ================================================================ ===========================================
Module              Function                                                         State
=================== ================================================================ ===========================================
`ha_conflict_table` Line address and line tail flag of every entry, one-cycle search Flops, 47 bits per entry
`ha_tracker`        Entry state, predecessor and stream links, free entry choice,     Flops, per entry and per stream
                    ack check and update
`ha_ingress`        West header and beat ports, stream limits, header queue,         Flops
                    SEC-DED encode, error injection, beat slot alignment
`ha_write_buffer`   Two beat banks and their write and read slots                    18 `ha_sram_256x32`
`ha_payload`        160-bit header of every entry                                    2 `ha_sram_256x64`, 1 `ha_sram_256x32`
`ha_scheduler`      Pick of ready entries, payload and beat reads, east request and  Flops
                    skid buffer
`ha_egress`         SEC-DED check and correct, poison, ECC events per entry          Flops
`ha_completion`     Run ends, ready stream queue, completion register, credit count  Flops
`ha_csr`            AHB-Lite slave and registers, configuration crossing, counters,  Flops on `hclk` and `clk`
                    read snapshots
`ha_tap`            IEEE 1149.1 TAP controller, instruction register, BYPASS,        Flops on `tck`, not scanned
                    IDCODE, `TESTCFG`
`ha_clock_ctrl`     Test clock mux for `hclk`, group clock muxes and delay lines,    Wrappers only
                    reset synchronizers
=================== ================================================================ ===========================================

================== ==========================================================================================
Wrapper            Contents
================== ==========================================================================================
`ha_sram_256x32`   Single-port 256 x 32 SRAM macro (8.36 x 42 um)
`ha_sram_256x64`   Single-port 256 x 64 SRAM macro (16.72 x 42 um)
`ha_clock_gate`    Integrated clock gate, test enable tied to `scan_en`, so every gate is open in shift
`ha_clock_mux`     Clock mux cell with a static select
`ha_delay_line`    Chain of delay cells of a given number of steps, used for group clocks and scan data
`ha_sync`          Two-stage synchronizer
`ha_reset_sync`    Asynchronous assertion, release through two stages
================== ==========================================================================================

The write buffer line index is the tracker index. Bank b holds beat b of every line, and slice k of a bank (one `ha_sram_256x32`) holds bits 32k to 32k+31 of the 288-bit encoded beat. Every SRAM is single-port and is accessed at most once per cycle.

The tracker keeps the following state for every entry. The conflict table adds the 46-bit line address and the tail flag.

============== ===== ====================================================================
Field          Bits  Meaning
============== ===== ====================================================================
valid          1     Entry is live, from allocation to the pick of its completion
stream         5     Ordering stream
ordinal        9     Arrival ordinal within the stream, modulo 512
seq            16    Sequence number, low byte checks the ack, full value for completions
predecessor    8     Older live write of the same line, if any
wait           1     Predecessor not yet picked
line_done      1     Both beats are in the write buffer
picked         1     Sent to the read pipeline
committed      1     Valid ack applied
older          8     Older writes of the stream that are not yet committed
next           8     Next entry of the stream list
error flags    3     Header poison, corrected word, uncorrectable word
============== ===== ====================================================================

Each stream holds a head and a tail pointer, its next ordinal, its count of uncommitted writes and its count of live writes for the limit check.

Pipeline
--------

Cycles are counted from the cycle in which the transfer happens at the port. The table assumes that beat 0 arrives with its header and beat 1 in the next cycle, as the sustained workload sends them. A later beat delays the write by the same number of cycles.

===== =============================================================== ===================================================
Cycle Header and beats                                                Commit ack
===== =============================================================== ===================================================
0     Header and beat 0 registered at the west ports                  Ack registered
1     Search and allocate, free entry chosen for the next header,     Ack checked, committed flag set, younger counts
      beat 0 encoded, beat 1 registered                               decremented
2     Beat 0 and payload written (bank 0, phase 0), beat 1 encoded    Run ends registered, stream queued as ready
3     Beat 1 written (bank 1, phase 1), line done                     Completion picked, run freed
4     Pick (phase 0)                                                  `w_cpl_valid` and `w_credit`
5     Payload and bank 0 read
6     SRAM outputs registered, bank 1 read
7     Check and correct beat 0
8     `e_req_valid` with beat 0
===== =============================================================== ===================================================

The first east beat is valid in cycle 8. When cycle 2 falls in phase 1, beat 0 waits one cycle for its slot and the beat is valid in cycle 9. Both are within the limit of 10 cycles. An ack gives its completion in cycle 4 against the limit of 8, provided that the completion channel is ready. A late ack that releases a long run of committed writes still takes 4 cycles, because the whole run goes out as one completion.

A free-running phase bit divides the cycles into two slots. Bank 0 is written in phase 0 and read in phase 1, and bank 1 is written in phase 1 and read in phase 0. The payload SRAMs follow bank 0, so the header that waits in the ingress queue is written together with beat 0 and read together with it. The scheduler picks only in phase 0, so that its bank 0 read falls in phase 1. At full rate every bank is accessed in every cycle, and the slice moves one 64-byte line in and one out every two cycles (33.6 GB/s at 1.05 GHz).

The scheduler picks among entries that are live, line done, not picked and not waiting, in round-robin order from the last pick, while bit 1 of `CTRL` is set. It stops picking while the skid buffer in front of the east port lacks room for every beat still in the read pipeline, which is about four lines (estimate, sized in the RTL from the read latency).

Ordering
--------

The rules below keep writes to one line in order at memory and completions in order within a stream.

1. The conflict table compares the new line address with every live entry whose tail flag is set. At most one entry can match. The match becomes the predecessor of the new entry and loses its tail flag, and the new entry takes the tail flag, all at the end of the search cycle. The next header sees this state in flops, so back-to-back headers need no bypass.
2. The new entry waits only if its predecessor has not yet been picked. Picking an entry clears the wait flag of every entry whose predecessor it is. A waiting entry is never picked, and the read pipeline, the skid buffer and the east channel all keep pick order. Writes to one line therefore reach memory in arrival order, and a successor can still be picked in the pick slot right after its predecessor.
3. Each stream keeps its live entries in a list in arrival order (head and tail per stream, next link per entry). A new entry is appended at the tail, or becomes both head and tail when the stream has no live entry left at the end of the cycle.
4. Each entry counts the older writes of its stream that are not yet committed. A new entry takes the stream's uncommitted count, and an applied ack decrements the count of every younger live entry of its stream in parallel. Entry e is younger than entry a when (ordinal(e) - ordinal(a)) modulo 512 lies between 1 and 255. The live writes of a stream are its most recent allocations, at most 224, so their ordinals differ by less than 256 in either direction and the test is exact. With 8-bit ordinals an entry 223 places older would look younger.
5. An entry is completable when it is live, committed and its count is zero. The completable entries of a stream always form the head of its list. The run end is the completable entry whose successor is not committed, or which is the tail. The completion unit registers run ends, queues each stream with a run ready in the order in which the runs became ready, and serves one stream per cycle. It frees every completable entry of that stream at once and presents one completion with their number and the sequence number of the run end. The number can be taken from the ordinals (run end minus the oldest live ordinal of the stream, plus one, modulo 512), which avoids a population count. One ack readies at most one stream, so the queue drains as fast as the ack port fills it while `w_cpl_ready` is high.
6. The entry for the next header is chosen one cycle ahead, by a priority encoder over the entries that are neither valid nor being allocated in the current cycle. Entries freed by a completion can be chosen from the following cycle.

Acks are checked as the interface specification states. An ack that fails the check is dropped and counted, and it changes no entry.

Several of these steps can meet in one cycle. Each case below has a fixed outcome.

=========================================================== ==================================================================================
Same-cycle case                                             Outcome
=========================================================== ==================================================================================
Back-to-back headers                                        The second header cannot get the first one's entry (rule 6)
Header to the line of the entry allocated the cycle before  The new tail flag is already in flops, so the search finds it
Predecessor picked in the search cycle                      The new entry starts with its wait flag clear
Matching entry freed in the search cycle                    It still matches, but it was picked long before, so the new entry does not wait
Ack of stream s applied while a header of s allocates       The new entry's count excludes that ack
Last entry of stream s freed while a header of s allocates  The new entry becomes head and tail of s
Part of stream s freed while a header of s allocates        The new entry is appended after the old tail, which stays live
Ack of stream s while a completion of s is picked           The acked entry is younger than the freed run and joins a later completion
Header of stream s while the previous header of s allocates The limit check counts that allocation, so the limit is never exceeded by one
=========================================================== ==================================================================================

The count exclusion is needed because the parallel decrement reaches only entries that are already live. Without it the new entry keeps a count of 1 for ever, and its stream never completes again. This case was found by reasoning through the plan after the first review.

The rules are model-checked in Murphi, with one model of the messages and one of the pipeline cycle by cycle, as described in `ordering models`_. You run both with `make model`. Every same-cycle case in the table except the limit check is reachable in the pipeline model, and the count exclusion has a model variant that shows the hang.

Tracker size
------------

An entry is held from allocation to completion. That is the 8 cycles before its first east beat, the commit round trip R, 4 cycles from ack to completion and about 2 cycles for the returned credit to come back as a new header, so about R + 14 cycles. At one line every two cycles the slice therefore needs `TRACKER_ENTRIES` >= (R + 14)/2.

========================= ========= ==========================================
Round trip R (cycles)     Needed    Note
========================= ========= ==========================================
383                       198.5     Sustained workload
384                       199       Round trip named in the requirements
402                       208       Longest round trip that 208 entries carry
========================= ========= ==========================================

`TRACKER_ENTRIES` is therefore kept between 200 and 224. The sustained workload runs at R = 383 and must measure at most 2.0 cycles per line.

====================================== ========== ==================================================
Figure                                 Value      Source
====================================== ========== ==================================================
`TRACKER_ENTRIES` at start             208        Planning value
Cells at 208 entries                   98,252     First synthesis (registers 29,101)
`TRACKER_ENTRIES` final                200        The lowest value of the range, nearest the first 82,000
Cells at 200 entries                   95,069     Synthesis of the frozen RTL (registers 28,269)
Scan flops at 200 entries              28,218     Placed design, after the scan swap
====================================== ========== ==================================================

The first plan gave 82,000 cells. The synthesis stays about 16% above that across the whole range, because the per-entry state in flops (about 103 flops an entry, 46 of them for the line address) is larger than the first estimate. The planned size is therefore corrected to 95,000 cells, the synthesis at 200 entries, with a ceiling of twice that for synthesis settings. Neither padding nor cutting function was used to move it. Every figure here comes from the synthesis runs recorded in `runs/`.

Errors
------

Every 64-bit word of a beat is protected by a (72,64) SEC-DED code, so a beat is stored as 288 bits. The ingress encodes each beat before it is written, and the egress checks and corrects each beat after it is read. A single-bit error in a word is corrected and counted. An error that the code detects but cannot correct is counted, and the beat is sent east with its poison bit set. The memory controller stores that beat poisoned and still acks the write. The beat also goes east poisoned when the header of its write carried the poison bit.

The egress reports its events for each entry, and the tracker keeps them in the three error flags. A completion ORs the flags of every write in its run into its status bits. The AHB error injection corrupts one beat after encoding, so that the correction, the poison and the counters can be tested from the ports. The `interface specification`_ gives the bits, counters and injection rules.

Clocks and crossings
--------------------

`clk` runs the datapath and the ordering logic. `hclk` runs the AHB side of `ha_csr` and `tck` runs `ha_tap`. The three clocks are asynchronous to each other. Every crossing uses one of the schemes below, and no other signal crosses.

========================== ================ ===========================================================================
Crossing                   Direction        Scheme
========================== ================ ===========================================================================
Configuration and events   `hclk` to `clk`  Held data. The `hclk` registers `CTRL`, `STREAM_LIMIT`, the pending
                                            injection and clear requests and the snapshot address are the held data.
                                            A transfer toggles the request, and the `clk` side loads the held data
                                            when it sees the synchronized toggle, then toggles the acknowledge. The
                                            held data change only while no transfer is in flight.
Counters and `STATUS`      `clk` to `hclk`  Snapshot. A read starts a transfer that carries the register's address.
                                            The `clk` side copies the register into a hold register as it loads the
                                            transfer, and the `hclk` side samples the hold register when it sees the
                                            synchronized acknowledge.
`clk` domain in reset      `clk` to `hclk`  Two-stage synchronizer. An access to a `clk` register that meets it gets
                                            an ERROR response instead of waiting.
`TESTCFG` outputs          `tck` to `clk`   Static. They select the clock muxes and change only while `clk` is
                                            stopped, so they are held by case analysis in every mode.
Resets                     port to domain   Asynchronous assertion, release through a two-stage synchronizer on the
                                            domain's own clock.
========================== ================ ===========================================================================

The request and acknowledge take no reset, so that the channel keeps running through a reset of either side. `rst_n` leaves the channel running, and the `clk` side loads reset values while it is in reset. `hresetn` leaves the request alone while the `clk` domain runs, so that the reset starts no transfer and a transfer in flight completes, and it clears the held data only once the acknowledge has come back. The request is cleared only while both domains are in reset, which also takes the channel out of its unknown power-up state. A transfer that this clear cuts short can still be loaded as its pulse passes the synchronizer, so the held data then wait two more `hclk` cycles, which cover three `clk` cycles. Releases 1.0 to 1.3 and 2.0 cleared the request and the held data at the first edge of `hresetn`, which could change the data under a load in flight.

A transfer takes about 8 ns from request to acknowledge (3 `clk` cycles for the request toggle and 3 `hclk` cycles for the acknowledge). A register write that just misses a transfer waits for it and is loaded in the `clk` domain within about 15 ns, which is about 16 `clk` cycles against the 32 that the interface specification allows (estimate). The `+test=ahb` and `+test=reset_cross` runs check the limit.

Every path into a synchronizer or from a held register is bounded by a datapath-only maximum delay of one `clk` period rather than cut, because every path between clocks must have a bounded delay.

Resets
------

`rst_n` and `hresetn` assert their reset synchronizers at once, and the ready, valid, last and credit outputs of their domains go to their reset values at once. The other flops of the domain clear at the next edge of its clock. The minimum length of a reset is set by what another domain, or a partner outside the slice, must see of it.

=========== ================ ======================================================================================
Reset       Minimum length   Why it is long enough
=========== ================ ======================================================================================
`rst_n`     8 `clk` cycles   The `hclk` side must see the `clk` domain in reset through its two-stage
                             synchronizer, which takes at most 3 `hclk` cycles (5.0 ns). 8 `clk` cycles are 7.6 ns,
                             so a waiting AHB access always ends with ERROR and its handshake restarts from idle.
`hresetn`   8 `hclk` cycles  A transfer in flight must complete before the held data clear, at most 3 `clk`
                             cycles for the request and 3 `hclk` cycles for the acknowledge (7.9 ns). 8 `hclk`
                             cycles are 13.3 ns. A request cut with both domains in reset adds two drain cycles
                             and a second handshake, so the held data clear at most 9 `hclk` cycles after the
                             toggle, before the domain leaves reset on the second edge after `hresetn` rises.
`trst_n`    2 `tck` cycles   No other domain has to see it, because `TESTCFG` is static. It clears the TAP flops at
                             once and has no synchronizer to release, so its length only has to make a clean pulse.
                             It must be released while `tck` is stopped.
=========== ================ ======================================================================================

A reset of one domain leaves the others running. After `rst_n` alone every tracked write is discarded. No ack can be owed across that reset, because the memory controller's write path and the I/O agent's credit count must be reset with `rst_n`. Acks during the reset are ignored, and an ack that arrives later for an entry that has not been picked is dropped and counted. When the `clk` domain leaves reset it runs with the reset configuration until the next transfer from the `hclk` side arrives. After `hresetn` alone the `hclk` registers take their reset values once a transfer in flight has completed, and the next transfer carries them to the `clk` domain, which keeps running with the configuration it last loaded until then. After `trst_n` alone the TAP is in Test-Logic-Reset and `TESTCFG` is 0, which in functional operation changes nothing else.

Note that `trst_n` clears `TESTCFG` and so switches the group clock muxes. In test mode you must assert it only while `clk` is stopped.

The reset synchronizers of the `clk` and `hclk` domains are not bypassed in test mode. They are not scanned, and the tester holds `rst_n` and `hresetn` high through shift and capture, so their outputs stay inactive.

Modes
-----

=========== ============ ===================== ======== =========== ============ ========= =============================
Mode        `clk`        `hclk` domain         `tck`    Test mode   Stagger on   `scan_en` Group clocks
=========== ============ ===================== ======== =========== ============ ========= =============================
`func`      0.952 ns     `hclk`, 1.666 ns      20 ns    0           0            0         `clk` directly
`shift`     10 ns        `clk` (group 0)       20 ns    1           1            1         Delay line of g steps
`capture`   10 ns        `clk` (group 0)       20 ns    1           1            0         `clk` directly
=========== ============ ===================== ======== =========== ============ ========= =============================

Test mode and stagger on are the two `TESTCFG` bits. The constraints of each mode hold them and `scan_en` by case analysis. In test mode the `hclk` domain is clocked from `clk` through the test clock mux and belongs to group 0, so that every functional flop is scanned. The TAP flops, `TESTCFG` and the reset synchronizers are not scanned, because shifting them would change the test setup itself.

Stagger groups and scan
-----------------------

Scan is full and muxed-D. Every scan flop is in one of four stagger groups, and each group holds 22 to 28% of the scan flops. The clock of group g is `clk` through its own group clock mux. The shift constraints give group 0 a clock of its own (`clk_sg0`), against which the port budgets count, and time groups 1 to 3 on `clk` through their delay lines. In shift the mux of group g selects a delay line of g steps, and in `func` and `capture` every mux selects `clk`. The earliest clock edge at the flops of group g must come at least 1 ns after the latest edge at group g-1, at both corners.

The step is set at the fast corner, where the delay line is shortest. It must cover 1 ns, the OCV derate and the spread of the group trees, which reaches about 280 ps at FF in the routed layout. A step is 33 HB4 delay cells, about 1.2 ns at FF and 2.4 ns at SS, so group 3 lags `clk` by about 7.2 ns at SS. With 30 cells the separation between groups 0 and 1 was 1009 ps at FF on one layout and 983 ps on another. The stagger report (`make stagger-report`) measures the final layout as follows.

====== ====================== ====================== ======================
Corner Groups 0 and 1 (ps)    Groups 1 and 2 (ps)    Groups 2 and 3 (ps)
====== ====================== ====================== ======================
SS     2247.4                 2318.8                 2292.6
FF     1103.7                 1138.8                 1119.2
====== ====================== ====================== ======================

Groups are assigned by unit. The tracker, conflict table and completion entries are split into four index ranges, and the other units are spread over the groups to balance the counts. Every register on a port path, functional or scan, is in group 0, which has no delay line, so that every port is timed against one clock arrival in every mode. Each SRAM takes the group of the registers that drive its inputs.

There are 16 chains, four per group. Each chain starts at a head register in group 0 behind its `scan_in` bit and ends at a tail register in group 0 in front of its `scan_out` bit, and in between stays inside its own group. The head of a group g chain feeds the first flop through a data delay line of g steps, built from the same cells as the clock delay line, plus one more step to cover OCV between the two lines. A data delay cell drives less wire than a clock delay cell and is about 15% faster, so a margin of 0.7 ns missed hold into group 3 by 17 ps at SS on an early layout. The data therefore changes after the edge of group g in the same cycle and well before its next edge. The tail takes the last bit of the chain on the next group 0 edge. That is a path from a late edge to an early one, which is safe for hold and left the group 3 tails 0.99 ns of setup slack at SS in the last sign-off run.

In shift only the scan paths are timed across groups. A functional path between groups ends at the D input of a scan flop, and the scan flop's select, held at 1 by `scan_en`, blocks it. Any other path between groups that the shift analysis still sees must be blocked in the same way, with a written reason, or it must meet hold.

The group clock muxes change over only while `clk` is stopped. At SS the delayed edge of group 3 comes after the 5 ns high phase of `clk`, so a change of `scan_en` while `clk` runs would give that group an extra or a lost edge. The test protocol therefore holds `clk` low for at least one skipped pulse around every change of `scan_en`, as the interface specification states, and the scan shift simulation follows that protocol.

IEEE Std 1149.1 launches `tap_tdo` on the falling edge of `tck`. Its output delay of 10 ns is set against the falling edge, with that reason beside it in the constraints. Against the rising edge the same 10 ns would leave the slice no time at all, and `tap_tdo` fails by about 0.13 ns at SS.

Floorplan
---------

The outline is derived from the synthesis of the frozen RTL at 200 entries, after the scan swap, by the floorplan hook, and is fixed at RTL freeze. The flow settings give it as the frozen die and core, and the hook still prints the derivation below and says that the frozen outline is used.

=============================================================== =================
Step                                                            Value
=============================================================== =================
Standard cells, 95,039 with scan flops                          17,613.8 um2
SRAMs, 19 x (8.36 x 42) + 2 x (16.72 x 42)                      8,075.8 um2
Core for 62% utilization                                        41,434.8 um2
Height, square root of core / 2                                 143.935 um
Height, rounded up to 534 rows of 0.27 um                       144.180 um
Width, 2 x height in 5,340 sites of 0.054 um                    288.360 um
Utilization of the core                                         61.79%
Die with a margin of 2.16 um                                    292.680 x 148.500 um
Die area                                                        43,463 um2
=============================================================== =================

The clock tree, hold buffers and timing repair then take the placed utilization above that figure, which the run records give for each layout.

The data flow runs west to east. The write buffer lies along the south edge as nine face-to-face pairs. Bank 0 of slice k is placed in MY beside bank 1 of slice k in R0, so that the pins of both face a common pin channel. Slice k carries bits 32k to 32k+31 of both beats, so one write data bus and one read mux serve each pair. With a pin channel of about 6 um, the nine pairs take about 223 um of the 288 um core width, and the row is centred to leave a cell strip at each end. The beat path runs in a band just north of the SRAM row, from the west beat ports through encode and slot alignment, and back from the read muxes through check and correct to the east request ports.

The conflict table and tracker are placed in the centre of the north half, so that the search array and the 288-bit beat band do not cross. Ingress and completion logic lie to the west of the array and the scheduler to the east. The payload SRAMs are placed along the north edge east of centre in MY, with their pins facing the scheduler. The north pins are spread over the part of that edge that the payload SRAMs leave free.

============== ================================================================================ ======
Edge           Pins                                                                             Count
============== ================================================================================ ======
West, upper    `w_hdr*`, `w_cpl*`, `w_credit`                                                   204
West, lower    `w_beat*`                                                                        258
East, upper    `e_req_hdr`, `e_req_valid`, `e_req_ready`, `e_req_last`, `e_ack*`                116
East, lower    `e_req_data`, `e_req_be`                                                         288
North          `ahb_*`, `hclk`, `hresetn`, `tap_*`, `tck`, `trst_n`, `scan_*`, `clk`, `rst_n`   135
============== ================================================================================ ======

The densest side is the lower east half, with 288 pins on about 68 um, which is a pitch of about 0.24 um.

Signals are routed on M1 to M7, and M8 and M9 carry power only. Macros are placed by script from queries, on the manufacturing grid, with halos and soft blockages at the channel mouths. A channel narrower than 14 um holds no cells, because its rows would get no tap cells. The pin channels of the write buffer pairs are routing channels of that kind.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (release 2.0) lays out the slice again for slots 10% smaller than the slice's, in an outline of at most 39,116 um2 (43,463 um2 less 10%), still 2:1 with the long side east to west. Ports, their edges and their order along each edge, clocks, modes and budgets are those of release 1.2, and so is the logic, scan chains included. The layout therefore starts from release 1.0's routed netlist, whose logic release 1.1 and 1.2 keep and change only in cell thresholds, with the taps, fill, clock tree and every repair and hold buffer taken out. The flow keeps the scan chains and the data delay lines of that netlist, and its timing repair only sizes cells and adds buffers, so that the derivative differs from release 1.2 in nothing but sizes, buffers and places. A layout from the synthesized netlist was tried first: its own scan stitch and timing repair gave other chains and rebuilt other logic cones than release 1.0's flow had, and the frozen logic check against release 1.2 found 27,444 changes.

The outline is derived by the slice's rule from the synthesized netlist after the scan swap, at a higher utilization.

Note that the derivative cannot start at the slice's utilization of 62%. At 62% the cells and SRAMs need a core of 41,435 um2, which rounds up to the slice's own 534 rows and 43,463 um2 die, 11% over the bound. The derivative therefore starts at 69.4%, and its outline is held by the die area goal of its own sign-off configuration.

=============================================================== =================
Step                                                            Value
=============================================================== =================
Standard cells and SRAMs, as for the slice                      25,689.6 um2
Core for 69.5% utilization                                      36,963.5 um2
Height, square root of core / 2                                 135.948 um
Height, rounded up to 504 rows of 0.27 um                       136.080 um
Width, 2 x height in 5,040 sites of 0.054 um                    272.160 um
Utilization of the core                                         69.37%
Die with a margin of 2.16 um                                    276.480 x 140.400 um
Die area                                                        38,817.8 um2, 10.7% under the slice
=============================================================== =================

The slice's rule rounds the height up to an even number of rows. 69.5% is the lowest utilization whose outline fits under that rule. Below 69.4% the height rounds up to 506 rows, and the die becomes 277.560 x 140.940 um (39,119 um2), which is over the bound. An odd count of 505 rows would fit (38,968 um2) and was not taken, to keep the slice's rule.

The SRAMs keep the slice's arrangement and the same data flow. The nine write buffer pairs lie flush with the south edge, bank 0 in MY and bank 1 in R0 facing each other across a blocked pin channel of 8.1 um, so that a pair is 24.82 um wide and the row 223.38 um. The row is centred in the 272.16 um core and starts at x = 26.568 um, which leaves 24.4 um at each end, or 20.1 um of rows outside the SRAM halo of 4.32 um. A strip of rows under 14 um wide would get no tap cells. The payload SRAMs sit flush with the north edge from 20 um east of the core's centre (x = 158.22 to 208.12 um), in the slice's orientations, with 66.2 um to the east edge of the core (61.9 um of rows). Between the top of the write buffer row (y = 44.16 um) and the bottom of the payload (y = 96.24 um) the band for the search array and the beat logic is 52.1 um high, against 60.2 um in the slice. Elsewhere the band reaches the north edge and is 94.1 um high.

Every signal pin keeps its release 1.2 edge and its place in that edge's order. Its position is its release 1.2 position scaled to the shorter edge (0.9455 on the west and east edges, 0.9446 on the north edge) and put on a track. Where scaling brings two pins closer than two tracks, the later pin moves on, so every pin is at least 0.096 um from the next. The west and east edges are scaled in their two halves separately, so that no pin changes half.

=============== ====== ======= ====================== ================ ========================
Edge            Layer  Pins    Span (um)              Mean pitch (um)  Slice's mean pitch (um)
=============== ====== ======= ====================== ================ ========================
West, upper     M4     204     70.28 to 139.88        0.343            0.361
West, lower     M4     258     17.82 to 57.23         0.153            0.158
East, upper     M4     116     70.28 to 138.54        0.594            0.628
East, lower     M4     288     0.73 to 70.19          0.242            0.256
North           M5     135     0.73 to 275.77         2.053            2.172
=============== ====== ======= ====================== ================ ========================

The densest part is still the lower east edge, at a mean pitch of 0.242 um, five M4 tracks. Pin shapes are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, as in the slice.

The SRAMs, their halos (4.32 um in x and 2.16 um in y) and the blocked channels take the same area as in the slice, so the whole reduction of the core comes out of the area left for standard cells. The figures below are from the derivative's layout and from release 1.0's flow.

=================================================== =============== ===============
Figure                                              Slice           Derivative
=================================================== =============== ===============
Core                                                41,575.7 um2    37,035.5 um2
Rows left for standard cells                        28,707 um2      24,167 um2
Standard cells after placement                      18,256 um2      18,224 um2
Density after placement                             63.6%           75.4%
Standard cells at the end of global route           20,025 um2      19,798 um2
Density at the end of global route                  69.8%           81.9%
Hold buffers added after the tree (count)           11,666          12,240
Hold buffers added at global route (count)          2,641           1,327
=================================================== =============== ===============

The hold buffers up to global routing are fewer than in the slice (13,567 against 14,307). If their area scales with their count, their share of the cell area is about 6.06% x (13,567 / 14,307) x (20,025 / 19,798) = 5.8% after routing, against the cap of 7% (estimate). The routed ECO adds more in every mode, and the final share is measured on the routed layout (`make compact-check-hold`).

Release 1.0's global route ended with 18 gcell edges over their adjusted capacity, every one with free tracks. All were horizontal (seven on M4 in a column at the die's centre line, eleven on M2 and M6) and lay in the band between the SRAM rows, where the search array sits and every west to east net crosses it. The grid's straps take part of M6 there, and the vertical layers M5 and M7 were at about half of their capacity. The derivative has the same nets in a smaller die, so its horizontal layers are fuller: in the band under the payload M2 is at 81% of its capacity (slice 78%), M4 at 83% (78%) and M6 at 90% (86%), and across the whole die M2, M4 and M6 are at 74%, 65% and 68% (71%, 63% and 66%).

The first global routes of the derivative, laid out from the synthesized netlist, were used to judge four changes against the plain outline. The first placement's pin rule let two east pins into the wrong half, and two of the layouts below were run with it, so each is set against the plain outline placed with the same rule:

=========================================================== ========= ========== ==========================================================
Layout                                                      Pin rule  Overflow   Outcome
=========================================================== ========= ========== ==========================================================
The slice's grid, channels and payload place                first     59 edges   Replaced by the same with the corrected pin rule
Pin channels of 5.4 um (1,195 um2 more rows)                first     80 edges   Dropped: the centre stays as full, and more of it overflows
The slice's grid, channels and payload place                corrected 23 edges   Kept, and laid out again from release 1.0's netlist
Payload 52 um further east                                  corrected 59 edges   Dropped: more overflow, 2,695 hold buffers, and 9.9 um of rows to the east edge
M6 straps at 10.8 um in place of 5.4 um                     corrected 13 edges   Dropped: functional drop 2.10% VDD and 2.58% VSS
West lower pins raised to the middle of the edge            corrected 22 edges   Dropped: 4 edges at the south-west corner but 18 in the centre, and 2,792 hold buffers
=========================================================== ========= ========== ==========================================================

The two plain layouts differ only in the place of two pins, and their overflow differs by 36 edges, so a difference of a few edges between layouts says little.

The derivative keeps the slice's grid, channels, payload place and pin rule. Laid out from release 1.0's routed netlist, its global route ends with 40 edges, each one track over and each with free tracks, all horizontal (M2 9, M4 23, M6 8) and all in the centre band (x = 99 to 180 um, y = 72 to 131 um), the most in a column at x = 131.7 um, west of the payload. The south-west corner is clear, since the scan delay lines now come with the netlist and are placed with every other cell. Detailed routing ends with no violation. The edges are listed in the route record.

Power grid
----------

Supply enters from bumps at 50 um pitch on M9, alternating VDD and VSS, with bump centres at (25 + 50i, 25 + 50j) um from the slice origin. M9 carries interleaved VDD and VSS straps, and each bump feeds the straps of its own net under its pad. Those feed points are the power sources for sign-off. The mesh runs down through M8 to M5 and M3 to the M1 and M2 rails.

The static drop must stay within 3% per rail at 1.25 times the heavier of the two workloads. Because the drop scales with the current, the limit is 2.4% at the workload itself. The SRAMs are counted at 2 mW for each 256x32 and 3 mW for each 256x64 when accessed every cycle, and 0.1 mW when idle, scaled by their access rate.

============ ================================================================================ ==========================
Workload     Activity                                                                         SRAM power (estimate)
============ ================================================================================ ==========================
Functional   Back-to-back full-line writes with random data. Every write buffer bank and       44 mW
             every payload SRAM is accessed in every cycle.
Shift        Every chain loading random data with every clock gate open, at 100 MHz.          about 4 mW
             Every SRAM is counted as accessed in every shift cycle.
============ ================================================================================ ==========================

The logic power of the functional workload comes from the sustained bench run on the final netlist. The shift workload's drop is computed by the project's own script from a gate-level shift simulation. Every figure that rests on the SRAM power numbers is an estimate, because the SRAM models are typical-only.

Compact derivative
~~~~~~~~~~~~~~~~~~

The derivative keeps the slice's grid, layer by layer, with the same widths and pitches, and the same M9 strap positions relative to the die's origin. Its bumps keep the 50 um pitch and the 16 um pads, six by three as in the slice, but the grid is centred on the smaller die so that every pad lies wholly on it: bump centres are at (13.24 + 50i, 20.2 + 50j) um from the origin, VDD where i + j is even and VSS where it is odd. At the slice's offset of 25 um the east column (x = 275 um) would overhang the die. The 18 bumps feed 31 VDD and 28 VSS points on M9 (the slice: 28 and 31), which sign-off reads from the derivative's own source list. A 16 um pad covers three or four straps of its own net, which repeat every 5.4 um, depending on where it falls on that pattern. Since 50 um is not a multiple of 5.4 um, the count differs from bump to bump, and the split between VDD and VSS follows the offset.

The power is that of the slice, since the netlist and the workloads are the same, but the die is 10.7% smaller, so the power density is about 12% higher. The bumps now sit closer to the die's edges (13.24 um from the west and east edges and 20.2 um from the south and north edges, against up to 25 um), so no cell is further from a bump than in the slice. The functional drop was computed on the first global route of each layout with the netlist's own workload activity and the SRAM budget figures, at the workload's own power, the same method that gave 1.40% VDD and 1.82% VSS on release 1.2's final layout. The limit of 2.4% is 3% at 1.25 times that power.

====================================== ============ ============
Layout at global route                 VDD          VSS
====================================== ============ ============
Slice (release 1.0's flow)             1.40%        1.80%
Derivative, first placement            1.42%        2.03%
Derivative, M6 straps at 10.8 um       2.10%        2.58%
====================================== ============ ============

The derivative is therefore expected at about 1.4% VDD and 2.05% VSS with the SRAM budget on the routed layout (the slice's drop rose by 0.02% from global route to its final layout), and at about 2.15% VSS in sign-off, which counts the SRAMs' Liberty power and read 0.10% more than the budget figures on VSS in release 1.2 (1.92% against 1.82%). That leaves about 0.25% of margin on VSS (estimate). The shift workload dropped 0.22% in the slice, a tenth of the functional drop, so the functional workload stays the heavier one.

Timing budgets
--------------

The setup uncertainty is 30 ps, so a `clk` path has 922 ps. The search path is the hardest. The header register drives the 46-bit search bus to the comparators of every entry, the one-hot match is reduced by an OR tree to the predecessor index, and the wait flag is formed from it. That path is budgeted at about 600 ps at SS (estimate), with OCV and the scan mux included, and is checked on the first placement.

============================== ========= ============= ===============================
Ports                          Clock     External      Left inside the slice
============================== ========= ============= ===============================
West (`w_*`)                   `clk`     430 ps        492 ps
East (`e_*`)                   `clk`     380 ps        542 ps
AHB (`ahb_*`)                  `hclk`    900 ps        736 ps
TAP (`tap_*`)                  `tck`     10 ns         10 ns, `tap_tdo` from the falling edge
Scan (`scan_in`, `scan_out`)   `clk`     4 ns, shift   about 6 ns
============================== ========= ============= ===============================

Every port has its own register in group 0. Those registers must lie within 5% of the period (48 ps in `func`) of the mean clock arrival, although the ports lie on three edges about 290 um apart, so the clock tree balances the port registers as one set. The design is flat, so sign-off timing is flat timing of the whole slice.

Known weaknesses
----------------

- The search array and the beat band both pass through the middle of the die, and both must close under the 35% SLVT cap.
- SRAM inputs need about 50 ps of hold at every corner (estimate), which works against the 7% cap on hold buffer area.
- The stagger makes every path between groups a hold path in shift.
- With every gate open, every flop and the whole clock tree switch on each shift edge.
- The power density is high for a grid fed only from bumps, so the grid is checked against the limit from the first placement.
- The state listed in this plan comes to about 31,000 flops at 208 entries (estimate), above the 24,000 used for the first outline. The outline and `TRACKER_ENTRIES` are set again from the first synthesis.
- The header-to-data bound holds only while the beats follow their header without a gap.
