Kaersutite-HA interface
=======================

The slice takes line writes from the I/O agent on its west edge, holds each one in a tracker entry and the write buffer, issues it to the memory controller on its east edge, and returns an ordered completion to the west once memory has committed that write and every earlier write of its stream. This page gives what you see at the ports and registers. It is complete enough to write a testbench from. Internal timing that is not visible at a port is in the plan.

All ports except `hclk`, `tck` and their interfaces are synchronous to the rising edge of `clk`. A transfer on a valid/ready channel happens in a cycle in which both are high. A sender must hold its valid and payload stable until the transfer.

Parameters
----------

=================== ======= ==========================================================
Parameter           Value   Meaning
=================== ======= ==========================================================
`TRACKER_ENTRIES`   200     Tracker entries, write buffer lines in use, initial credits
=================== ======= ==========================================================

`TRACKER_ENTRIES` may lie between 200 and 224. The ID register reports it, so a testbench can read it instead of assuming it.

Ports
-----

=================== ===== ======= ===============================================================
Port                Dir   Width   Function
=================== ===== ======= ===============================================================
`clk`               in    1       Main clock, 1.05 GHz. Also the scan clock in test modes
`rst_n`             in    1       Reset of the `clk` domain, active low
`hclk`              in    1       AHB clock, 600 MHz, asynchronous to `clk`
`hresetn`           in    1       Reset of the `hclk` domain, active low
`tck`               in    1       TAP clock, 50 MHz, asynchronous to both
`trst_n`            in    1       TAP reset, active low
`w_hdr_valid`       in    1       West header valid
`w_hdr_ready`       out   1       West header ready
`w_hdr`             in    160     West header, fields below
`w_beat_valid`      in    1       West data beat valid
`w_beat_ready`      out   1       West data beat ready
`w_beat`            in    256     West data beat
`w_credit`          out   8       Tracker entries freed in this cycle
`w_cpl_valid`       out   1       Ordered completion valid
`w_cpl_ready`       in    1       Ordered completion ready
`w_cpl`             out   32      Ordered completion, fields below
`e_req_valid`       out   1       East request beat valid
`e_req_ready`       in    1       East request beat ready
`e_req_hdr`         out   96      East request header, fields below
`e_req_data`        out   256     East request data beat
`e_req_be`          out   32      East request byte enables for this beat
`e_req_last`        out   1       Second (last) beat of the write
`e_ack_valid`       in    1       Commit ack valid, always accepted
`e_ack`             in    16      Commit ack tag
`ahb_*`             \-    \-      AHB-Lite slave on `hclk`, see below
`tap_tms`           in    1       TAP mode select
`tap_tdi`           in    1       TAP data in
`tap_tdo`           out   1       TAP data out, changes on the falling edge of `tck`
`scan_en`           in    1       Scan enable, 0 in functional operation
`scan_in`           in    16      Scan chain inputs, one per chain
`scan_out`          out   16      Scan chain outputs, one per chain
=================== ===== ======= ===============================================================

The AHB ports are `ahb_hsel`, `ahb_haddr[11:0]`, `ahb_htrans[1:0]`, `ahb_hwrite`, `ahb_hsize[2:0]`, `ahb_hburst[2:0]`, `ahb_hprot[3:0]`, `ahb_hwdata[31:0]` and `ahb_hready` as inputs, and `ahb_hreadyout`, `ahb_hrdata[31:0]` and `ahb_hresp` as outputs.

West header
-----------

============ ======= ==================================================================
Bits         Field   Meaning
============ ======= ==================================================================
45:0         addr    Line address of a 64-byte line
109:46       mask    Byte mask, bit i for byte i of the line
114:110      stream  Ordering stream, 0 to 31
130:115      seq     Sequence number, returned in the completion
158:131      attr    Attributes, passed to memory unchanged
159          poison  The data of this write is already known to be bad
============ ======= ==================================================================

Every write is one header followed by exactly two beats. Beat 0 carries bytes 0 to 31 of the line and beat 1 carries bytes 32 to 63, with byte k of a beat in bits 8k+7 to 8k. The beats of a write transfer in order, and in the same cycle as their header or later, never earlier. Beats of successive writes follow the order of their headers. The agent may send the next header before the beats of the previous one.

Taken headers pass through an input stage of two registers and are allocated a tracker entry in arrival order. A header of stream s is not allocated while s has at least as many live writes as its limit in `STREAM_LIMIT[s]`, so it waits in the input stage and holds back every header behind it, of every stream. A live write is one that has been allocated and whose completion has not yet been presented. At the port you therefore see at most the limit plus two writes of a stream taken and not yet completed (three at a limit of 1, one live and two in the input stage). More can be outstanding in two cases: after the limit was lowered below the stream's live writes, and after `rst_n` alone, while the `clk` domain runs at limit 255 until it reloads the stored limits (see Resets). The next header of the stream then waits until its live writes fall below the limit in force.

From release 1.3 on the smallest limit is 1, because a write of 0 stores 1 (see AHB-Lite registers), and no limit value stops a stream. A limit of 1 lets the stream run one write at a time. A waiting header is always allocated once enough live writes of its stream complete, as long as `CTRL.ISSUE_EN` is 1, the memory controller acks and the agent takes completions. In releases 1.0 to 1.2 and 2.0 a limit of 0 is stored, and the first header of that stream to reach the head of the input stage waits until software raises the limit. Because it holds back every header behind it, the slice then takes no more headers of any stream.

To drain stream s, the agent must stop sending headers of s. The stream is drained once the completion that covers its last write has been presented. `CTRL.INGRESS_EN` = 0 stops the headers of every stream at the port. Note that a small limit on a busy stream also slows every stream whose headers queue behind it.

The agent starts with `TRACKER_ENTRIES` credits, spends one for each header it sends and gets back the number on `w_credit` in every cycle. A header sent without a credit is a protocol error, and the slice then holds it until an entry is free.

Ready and reset
~~~~~~~~~~~~~~~

`w_hdr_ready` and `w_beat_ready` come from registers. `w_hdr_ready` is low while the `clk` domain is in reset, while `CTRL.INGRESS_EN` is 0, while a taken header waits for its stream's limit or for a free entry, and while ten taken headers still wait for their beats (eight allocated in the beat queue and two in the input stage). `w_beat_ready` is low in reset and while the beat input stage is full. Beats of headers already taken are still accepted when `CTRL.INGRESS_EN` is 0.

East request
------------

Each write goes east as two beats on consecutive transfers of the channel: beat 0 with `e_req_last` low, then beat 1 with `e_req_last` high. The beats of different writes never interleave. `e_req_be` is `mask[31:0]` on beat 0 and `mask[63:32]` on beat 1. The header is presented on both beats, and only its poison bit may differ between them.

============ ======= ====================================================================
Bits         Field   Meaning
============ ======= ====================================================================
45:0         addr    Line address
53:46        entry   Tracker entry of the write, the low half of the tag
61:54        check   `seq[7:0]` of the write, the high half of the tag
89:62        attr    Attributes from the west header
90           poison  This beat must be stored as poisoned
95:91        stream  Stream of the write
============ ======= ====================================================================

The poison bit of a beat is set when the header's poison bit was set, or when the write buffer copy of that beat had an error in one of its 64-bit words that the SEC-DED code could not correct. The memory controller must store such a beat as poisoned and still return its ack. The data of a word with an uncorrectable error is undefined, and the other words of the beat go east corrected. A single-bit error in a word is corrected, and the beat goes east with correct data.

Writes to the same line leave in the order of their headers. Writes to different lines may leave in any order. A write reaches the east port at least 8 cycles after its header, and at most 10 cycles after it when beat 0 transfers with the header and beat 1 in the next cycle, the line has no earlier live write, the scheduler is idle and `e_req_ready` is high (`header_to_data_cycles`: from the header's transfer cycle to the cycle in which its beat 0 is first valid).

Commit ack
----------

The memory controller returns one ack for each write, with `e_ack` equal to the 16-bit tag (`e_req_hdr[61:46]`, check in the high byte and entry in the low byte). Acks may come in any order. `e_ack_valid` is always accepted.

An ack is applied when its entry is below `TRACKER_ENTRIES`, is live, has been picked for issue and not yet acked, and its check byte equals `seq[7:0]` of that write. Any other ack is dropped and counted in `ACK_DROPPED`. Acks are ignored, and not counted, while the `clk` domain is in reset.

The controller's write path must be reset together with `rst_n`, so that no ack is owed across a reset.

Ordered completion
------------------

============ ============= ================================================================
Bits         Field         Meaning
============ ============= ================================================================
4:0          stream        Stream of the completed writes
5            poisoned      At least one of the writes carried the header poison bit
6            uncorrected   At least one beat of the writes went east poisoned by an uncorrectable error
7            corrected     At least one word of the writes had a single-bit error corrected
15:8         count         Number of writes completed, 1 or more
31:16        seq           Sequence number of the newest of them
============ ============= ================================================================

A completion of stream s with count n completes the n oldest writes of s that have not been completed. A completion is presented only after every one of its writes has been acked. The slice may merge any run of acked writes at the head of a stream into one completion, so you must not expect a particular grouping. Completions of one stream come in arrival order. The order between streams is free.

`w_cpl` is stable while `w_cpl_valid` is high and `w_cpl_ready` low. The credits for the writes of a completion are returned on `w_credit` in the cycle in which that completion is first presented, and `w_credit` is zero in every other cycle.

When a write and all earlier writes of its stream have been acked, the completion that covers it is presented at most 8 cycles after the cycle of the last of those acks, plus each cycle in between in which `w_cpl_valid` is high with another completion, whether stalled by `w_cpl_ready` low or transferring (`ack_to_completion_cycles`). With the channel idle and ready the design takes 4. Streams whose oldest writes have been acked are served oldest first, one completion a cycle while `w_cpl_ready` is high. In release 1.4 a stream is queued only by an ack that makes a run of its writes ready, so each turn of the queue presents a completion and the bound holds in every case. Releases 1.0 to 1.3 and 2.0 meet it only while the channel is idle and ready: there an ack of a write whose stream still has an older unacked write takes a slot in the completion queue, and while a completion is stalled up to 32 such slots can pile up ahead of a stream with a completion ready, each costing an idle cycle once the channel is ready again.

Throughput
----------

The slice takes and issues one full-line write every two cycles, 33.6 GB/s at 1.05 GHz, as long as the commit round trip R stays at or below 383 cycles and no header waits at its stream's limit. R counts from the cycle in which beat 0 of a write transfers east to the cycle in which its ack is presented. The sustained workload measures `cycles_per_line` at R = 383, which must not exceed 2.0.

Resets
------

Each reset is asserted asynchronously. `rst_n` and `hresetn` leave their domains two cycles of that domain's clock after the port rises, because the release goes through a two-stage synchronizer, and the domain counts as in reset until then. `trst_n` has no synchronizer and clears the TAP at once, so it must be released while `tck` is stopped.

========== =========== ================ ================================================================
Reset      Domain      Minimum length   What it does
========== =========== ================ ================================================================
`rst_n`    `clk`       8 `clk` cycles   Clears the tracker, write buffer state, scheduler, completions, credits and counters. Discards every tracked write
`hresetn`  `hclk`      8 `hclk` cycles  Returns every AHB register to its reset value. The `clk` domain then takes the reset values of `CTRL` and `STREAM_LIMIT`
`trst_n`   `tck`       2 `tck` cycles   Puts the TAP in Test-Logic-Reset, selects IDCODE and clears `TESTCFG`
========== =========== ================ ================================================================

While the `clk` domain is in reset, `w_hdr_ready`, `w_beat_ready`, `w_cpl_valid`, `e_req_valid`, `e_req_last` and `w_credit` are low, and acks are ignored. An ack sampled at the first or second `clk` edge after `rst_n` rises is ignored. `w_hdr_ready` and `w_beat_ready` rise after the third edge, so the first header and beat transfer at the fourth edge at the earliest. `e_req_last` stays low after reset until the first beat of the first write is presented. A write is taken in the first cycle in which `w_hdr_ready` is high after reset. The I/O agent's credit count and the memory controller's write path must be reset with `rst_n`.

A reset of one domain alone leaves the other domains running. After `rst_n` alone the `clk` domain loads `CTRL` and `STREAM_LIMIT` again from the AHB registers within 32 `clk` cycles after it leaves reset, and takes headers in the meantime with the reset values (both enables set, every limit 255). In that window headers are taken and writes issued even when `CTRL` holds 0, and a stream can take more writes than its stored limit. To keep ingress stopped across `rst_n`, the I/O agent must hold its headers back until 32 `clk` cycles after the `clk` domain has left reset. After `hresetn` alone the AHB registers hold their reset values, and the `clk` domain takes them within 32 `clk` cycles after `hclk` leaves reset. Traffic in the `clk` domain continues across an `hresetn`, and counters keep their values.

From the assertion of `hresetn` until that first transfer after the reset, the `clk` domain runs with the configuration that it last loaded. A transfer that started before `hresetn` was asserted still completes, so the `clk` domain takes its configuration and its `ECC_INJECT` or `COUNT_CLEAR` request takes effect once. The transfer of a write starts at the rising edge of `hclk` at which its data phase ends, unless the `clk` domain is in reset, so a write whose data phase ends at or after the assertion of `hresetn` never reaches the `clk` domain. If the `clk` domain is in reset as well, it runs with the reset values as after `rst_n`, and an `ECC_INJECT` or `COUNT_CLEAR` request of a transfer in flight can take effect twice when `rst_n` rises within a few ns of the assertion of `hresetn`. At power-up, hold `rst_n` and `hresetn` low together for at least 8 `hclk` cycles, because the transfer channel leaves its unknown power-up state only while both domains are in reset. This holds from release 1.4 on. In releases 1.0 to 1.3 and 2.0, `hresetn` restarts the transfer channel at once: the `clk` domain can take the reset values while `hresetn` is still low, and a transfer in flight can load a mix of old and reset values, or an injection request as the wrong kind, for up to two `clk` cycles.

While `hresetn` is low, `ahb_hreadyout` is high and no transfer is taken. The `hclk` domain leaves reset on the second rising edge of `hclk` after `hresetn` rises, and until that edge `ahb_hreadyout` and `ahb_hresp` are low. A transfer that waits on `ahb_hready` through these cycles is taken in the first cycle after them and completes like any other access, so a write of 0 to a limit stores 1 from release 1.3, and a read of a limit not written since the reset returns 0xFF.

The slave takes no address phase while the `hclk` domain is in reset. If the bus takes the address phase of a transfer to the slave at the first or second rising edge of `hclk` after `hresetn` rises, because `ahb_hready` then comes from another slave, the transfer is ignored. Its data phase ends with OKAY in the first cycle after the reset, a write changes nothing, and a read returns the data of the slave's previous read, which is unknown after power-up. The bus must therefore not address the slave at those two edges unless `ahb_hready` is this slave's `ahb_hreadyout` there.

AHB-Lite registers
------------------

The slave takes 32-bit accesses (`ahb_hsize` = 2) to word-aligned addresses. Any other size, an unaligned address or an unmapped address gives an ERROR response (two cycles, `ahb_hresp` high, `ahb_hreadyout` low then high), and a write then changes nothing. A write to a read-only register changes nothing and gets the response that a read of it would get. `ahb_hburst` and `ahb_hprot` are not used. Registers marked `clk` are read from the `clk` domain through a handshake, so their reads take wait states (at most 16 `hclk` cycles). Writes of `hclk` registers wait while a transfer to the `clk` domain is in flight, also at most 16 `hclk` cycles. A read or write of a `clk` register while the `clk` domain is in reset gives an ERROR response.

========= ======================== ====== ======= ============ ================================================
Address   Register                 Access Domain  Reset        Fields
========= ======================== ====== ======= ============ ================================================
0x000     `ID`                     RO     hclk    see fields   [7:0] `TRACKER_ENTRIES`, [15:8] version, [31:16] 0x4B48
0x004     `CTRL`                   RW     hclk    0x3          [0] `INGRESS_EN`, [1] `ISSUE_EN`
0x008     `STATUS`                 RO     clk     0            [8:0] live writes
0x00C     `ECC_INJECT`             WO     hclk    0            [0] single-bit error, [1] double-bit error. Reads 0
0x010     `COUNT_CLEAR`            WO     hclk    0            Write 1 to clear: [0] corrected, [1] uncorrectable, [2] conflict, [3] dropped ack. Reads 0
0x020     `ECC_CORRECTED`          RO     clk     0            [15:0] words with a corrected single-bit error
0x024     `ECC_UNCORRECTABLE`      RO     clk     0            [15:0] words with an uncorrectable error
0x028     `CONFLICT_COUNT`         RO     clk     0            [15:0] writes that, when allocated, found the latest earlier write to their line still live
0x02C     `ACK_DROPPED`            RO     clk     0            [15:0] acks dropped
0x100     `STREAM_LIMIT[0..31]`    RW     hclk    0xFF         [7:0] most live writes of stream n, at 0x100 + 4n. A write of 0 stores 1 from release 1.3
========= ======================== ====== ======= ============ ================================================

Unused bits read 0. The four counters saturate at 0xFFFF.

The version in `ID[15:8]` is 1 in releases 1.0 to 1.2 and 2.0, and 2 from release 1.3 on. Every release is built with `TRACKER_ENTRIES` = 200 (0xC8), so `ID` reads 0x4B4801C8 in releases 1.0 to 1.2 and 2.0, and 0x4B4802C8 from release 1.3 on. A version of 2 tells software that a write of 0 to a stream limit is safe.

A write to `STREAM_LIMIT[n]` stores bits 7:0 of `ahb_hwdata` and ignores bits 31:8. From release 1.3 on, a value of 0 in bits 7:0 stores 1, and the register then reads 1. So 0x100 and 0xFFFFFF00 store 1, and 0x1FF stores 0xFF. Write 0xFF, the reset value, for no limit, because 255 lies above `TRACKER_ENTRIES`. In releases 1.0 to 1.2 and 2.0 a value of 0 is stored, which stops the slice as described in West header, so software must not write it while the agent can still send a header of stream n. In every release `hresetn` sets every limit to 0xFF.

A write to `CTRL`, `STREAM_LIMIT`, `ECC_INJECT` or `COUNT_CLEAR` reaches the `clk` domain within 32 `clk` cycles after its data phase ends. The `clk` domain copies the stored AHB registers, never the write data, both after a write and in the reload after `rst_n`. From release 1.3 on it therefore never holds a limit of 0 once both resets have been applied. After a `STREAM_LIMIT` write, a header of that stream allocated in this window may be judged against the old or the new limit, and a header that still waits when the new limit arrives is judged against the new one. A new limit never discards a live write. After `rst_n` alone the `clk` domain runs with limit 255 until it reloads the stored limits (see Resets). In releases 1.0 to 1.2 and 2.0 a stored 0 returns with the reload. Writes of that stream allocated under limit 255 complete normally, and the next header of it waits as at any limit of 0.

`ECC_INJECT` corrupts the next beat accepted at `w_beat` once the request has reached the `clk` domain. A single-bit request flips bit 0 of the beat's first 64-bit word after encoding, and a double-bit request flips bits 0 and 1. Setting both bits acts as a double-bit request. The single-bit error is corrected on the way east and counted, and the completion of that write has `corrected` set. The double-bit error is counted, the beat goes east with its poison bit set, and the completion has `uncorrected` set. A write of 0 requests nothing. It leaves in place a request that has reached the `clk` domain, and cancels one that still waits on the `hclk` side while the `clk` domain is in reset.

An `ECC_INJECT` or `COUNT_CLEAR` request that has not reached the `clk` domain when `rst_n` is asserted is either lost or applied after the reset, so software must repeat it after a `clk` reset. When an AHB access and a `clk` reset meet, the access either completes with its normal response before the reset reaches the handshake, or gets an ERROR response. It never waits for the end of the reset.

Test access port
----------------

The TAP follows IEEE Std 1149.1 (Test Access Port and Boundary-Scan Architecture), clause 6 for the state machine and clause 7 for the instruction register. The instruction register is 4 bits long and captures 0b0001. `tap_tdo` changes on the falling edge of `tck` and is low outside Shift-IR and Shift-DR. The slice has no output enable for it, so the chip's TAP multiplexing or pad must provide the inactive state that the standard asks for outside those states.

=========== ======= ================= ========================================================
Instruction Code    Data register     Function
=========== ======= ================= ========================================================
IDCODE      0001    32 bits           Selected after reset. Value 0x14B41001
TESTCFG     1000    2 bits            [0] test mode, [1] stagger on. Updated in Update-DR
BYPASS      1111    1 bit             Also selected by every unlisted code
=========== ======= ================= ========================================================

`TESTCFG` captures its current value in Capture-DR and shifts least significant bit first. Its outputs change in Update-DR and in Test-Logic-Reset, whether `trst_n` or `tap_tms` puts the TAP there. The tester must update it, assert `trst_n` or move the TAP to Test-Logic-Reset only while `clk` is stopped, because its outputs switch the group clock muxes. With test mode set, the `hclk` domain is clocked from `clk`. With test mode and stagger on and `scan_en` high, the four stagger groups get their clocks through delay lines (shift). With `scan_en` low, every group takes `clk` directly (capture). Functional operation needs `TESTCFG` at 0, which `trst_n` sets.

IDCODE's manufacturer field (bits 11 to 1) is 0 and must be set at chip integration.

Scan
----

There are 16 chains, four in each stagger group (chains 4g to 4g+3 in group g). Each chain starts at `scan_in[i]` and ends at `scan_out[i]`. Chains are stitched after synthesis, and the stagger group map lists every scan flop with its group and its chain. A chain holds the polarity of its scan flops' outputs, so a bit may come out inverted. The map gives each flop's polarity.

The tester must hold `clk` low for at least one skipped pulse (20 ns) before and after every change of `scan_en`. The group clocks change over while `clk` is stopped, and a change while it runs would give group 3 an extra or a lost edge.

Shift runs at 100 MHz on `clk`, with `TESTCFG` = 0b11 and `scan_en` high. Capture runs at 100 MHz with `TESTCFG` = 0b11 and `scan_en` low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two writes to one line
     - Issued east and committed by memory in arrival order
   * - Writes to different lines
     - East order is free
   * - Two writes of one stream
     - Completed in arrival order, possibly in one completion
   * - Writes of different streams
     - Completion order is free
   * - A write to a line whose last write is issued
     - The new write needs no wait and may be issued in the next pick
   * - A stream's last write completes as its next header is allocated
     - The new write becomes the only live write of the stream and completes normally
   * - An ack arrives as a younger write of its stream is allocated
     - The younger write does not wait for that ack
   * - Back-to-back headers
     - Always get different entries
   * - Ack for an entry that is free, not issued, already acked, or with a wrong check byte
     - Dropped and counted
   * - Ack during `clk` reset
     - Ignored, not counted
   * - AHB access to a `clk` register during reset
     - ERROR response
   * - AHB write and `clk` reset
     - The register keeps the written value, and the `clk` domain takes it after reset
   * - Header while its stream has at least as many live writes as its limit
     - Waits, and holds back later headers of every stream, until the stream's live writes fall below the limit. At a limit of 1 that is when its one live write completes
   * - Write of 0 to `STREAM_LIMIT[n]`
     - From release 1.3, acts as a limit of 1 once it reaches the `clk` domain. In releases 1.0 to 1.2 and 2.0, the next header of stream n waits, and the slice takes no more headers until software raises the limit
   * - Write of 0 to `STREAM_LIMIT[n]` while a header of stream n waits at the old limit
     - From release 1.3, the old limit still applies until the new one reaches the `clk` domain (within 32 `clk` cycles after the write's data phase ends), so a completion in that window can let the header in under the old limit. A header that still waits when the limit of 1 arrives is allocated once every live write of stream n has completed. In releases 1.0 to 1.2 and 2.0 it waits until software raises the limit
   * - AHB read of `STREAM_LIMIT[n]` right after a write to it
     - Returns the value that the write stored (1 after a write of 0 from release 1.3). The register is loaded at the end of the write's last wait state, before the bus takes the read's address phase, and the read data come from the register. Nothing is forwarded from `ahb_hwdata`
   * - Two AHB error injection requests before a beat
     - The second replaces the first
