Kaersutite-HA design review
===========================

The plan was reviewed against the requirements by working concrete cases through it, step by step, in ordinary traffic, at the limits, across mode changes and against the budgets at each boundary and corner. Only faults that could be shown with a failing case are listed. Rows D1 to D9 come from the first pass. R1 and R2 come from a second pass over the corrected plan, and both hold for it. Every fix below is in the `design plan`_, and no requirement was relaxed.

.. _design plan: plan.rst

Bench runs are given as `+test=NAME`, the ordering models as `make model`, and sign-off checks by name.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - High
     - The free entry was chosen a cycle ahead from the valid vector alone. A header allocated in cycle n is not yet valid during n, so the header of cycle n+1 gets the same entry and overwrites it.
     - The choice also excludes the entry being allocated in the current cycle (plan, Ordering, rule 6).
     - `+test=full` with back-to-back headers and few free entries. Pipeline model.
   * - D2
     - High
     - The only live entry of a stream completes in the cycle in which the next header of that stream allocates. The new entry is linked behind the freed one, never becomes head, and the stream stops.
     - The new entry becomes both head and tail of the stream (rule 3).
     - Pipeline model. `+test=ordering` with the completion and the allocation in one cycle.
   * - D3
     - High
     - Completions went out one per entry. A late ack that releases ten committed writes of one stream gives the last completion after 13 cycles or more, against 8.
     - Completions are cumulative per stream. Each entry counts the older uncommitted writes of its stream, and every ack decrements the younger counts in parallel. Ready streams are served oldest first, and credits return as a count on `w_credit` (rules 4 and 5).
     - `+test=latency` (`ack_to_completion_cycles` goal). `+test=acks` with acks out of order within a stream and a late ack that releases a long run.
   * - D4
     - Medium
     - An entry is held for the round trip plus about 14 cycles. With 192 entries at R = 383 the slice takes about 2.07 cycles per line, against 2.0.
     - `TRACKER_ENTRIES` >= (R + 14)/2, so 200 to 224, and the sustained workload runs at R = 383 (plan, Tracker size).
     - `+test=workload` (`cycles_per_line` goal).
   * - D5
     - Medium
     - A successor waited for the last east beat of its predecessor, so writes to one line moved at one every 6 cycles (11.2 GB/s).
     - A successor may be picked right after its predecessor, and the pick order is the east order (rules 1 and 2).
     - `+test=ordering` with one line written every two cycles and the east order checked. `+test=workload`.
   * - D6
     - High
     - With each chain inside its group, the scan port registers sat in four groups spread over 3 to 6.5 ns. `scan_in` into group 3 failed hold by up to 2.7 ns at SS, `scan_out` from group 3 failed setup, and the port registers were far from their mean clock arrival.
     - Every port register is in group 0. Each chain has a head and a tail register in group 0, and the head feeds a group g chain through a data delay line of g steps plus about 0.7 ns (plan, Stagger groups and scan).
     - Sign-off `slack` and `clocks` in `shift` at SS and FF on every scan port. The project's stagger report of group edges and data delay margins. Scan shift simulation.
   * - D7
     - High
     - At SS the group 3 edge comes about 6.5 ns after the `clk` edge, after the 5 ns high phase. A change of `scan_en` while `clk` runs gives group 3 an extra or a lost edge, which no timing run can see.
     - `clk` is held low for at least one skipped pulse around every change of `scan_en`, as part of the test protocol.
     - TAP-driven scan shift simulation on the final netlist, with shift, capture and shift again.
   * - D8
     - Medium
     - `tap_tdo` is launched on the falling edge of `tck`. A 10 ns output delay against the rising edge leaves the slice no time, and the port fails by about 0.13 ns at SS.
     - The output delay is set against the falling edge, with the reason beside it in the constraints.
     - Sign-off `slack` on `tap_tdo` in every mode at SS and FF.
   * - D9
     - High
     - After `rst_n` alone in mid-traffic, acks still owed by memory arrive with tags that new entries now hold, and complete writes that memory has not committed.
     - `rst_n` discards every tracked write, and the memory controller's write path and the I/O agent's credit count are reset with it. Acks during reset are ignored, an ack for an entry that has not been sent east is dropped and counted, and the ack tag carries `seq[7:0]` as a check byte.
     - `+test=reset_mid` with `rst_n` alone in mid-traffic, the memory model reset with it, a stray ack after reset and an access in the first cycle after reset. `+test=reset_min`, `+test=reset_cross`. `+test=acks`.
   * - R1
     - High
     - An ack applied in the cycle that allocates a younger write of the same stream does not reach the new entry. Its count stays at 1 for ever, and the stream hangs.
     - The initial count excludes a write whose ack is applied in the allocation cycle (rule 4).
     - Pipeline model, and its variant without the exclusion, which shows the hang. `+test=acks` with the ack and the allocation in one cycle.
   * - R2
     - High
     - A beat with an uncorrectable error in the write buffer would be written to memory as good data.
     - Bit 90 of `e_req_hdr` marks a poisoned beat. It is set per beat on an uncorrectable error or when the header carried poison, and the controller stores the beat poisoned and still acks. Completion status bit 6 reports it.
     - `+test=ecc`.

The same passes found no fault in the floorplan area, the pin count of each edge, the search path under the SLVT cap, the hold buffer and SLVT shares, the IR budget or the cell count. These are measured at the first synthesis and the first placement. A later change to the architecture is reviewed in the same way.

Compact derivative
------------------

The derivative's sections of the floorplan and power chapters (Compact derivative) were reviewed against the requirements in the same way, before the layout that went to detailed routing and after the first placements and global routes, whose figures they quote. Rows C1 to C9 are the faults found. The run records named are in `runs/`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - High
     - The requirements start the slice at 62% utilization. At 62% the cells and SRAMs need a core of 41,435 um2, which rounds up to the slice's 534 rows and 43,463 um2 die, 11% over the derivative's bound of 39,116 um2. The section did not say that the derivative departs from it.
     - The section states the departure. The derivative starts at 69.4% by the slice's rule, and its outline is held by the die area goal of its own sign-off configuration. The departure stays listed as an open item.
     - Sign-off `goals` (die area) in runs `release_2_0` and `release_2_0_clean`. `make compact-check-floorplan` (utilization 55 to 75%).
   * - C2
     - Medium
     - The first global route left 59 edges over capacity, 3.3 times the slice's 18, at 81.7% density, and none of the three changes tried addressed the 10 vertical edges at the south-west corner. There the row strip beside the write buffer is 20.1 um wide against 28.2 um, and about 186 west beat pins lie below the top of the write buffer halo, against about 174.
     - Raising the lower half of the west edge so that its last pin sits at the middle of the edge (`RAISED_PIN_EDGES`, every pin's edge and order kept) was tried at global route: 4 edges at the corner instead of 12, but 18 in the centre instead of 11, so it was dropped. The derivative's layout, from release 1.0's routed netlist with the corrected pin rule, ends global routing with 40 edges, all horizontal in the centre band and each listed with its place, and detailed routing ends with no violation. The south-west corner is clear once the scan delay lines come with the netlist.
     - Runs `compact_floorplan` and `compact_route`.
   * - C3
     - Medium
     - "69.5% is the lowest utilization whose outline fits" is wrong: at 69.1% the height rounds up to 505 rows, and the die of 277.02 x 140.67 um (38,968 um2) fits.
     - The section says that the slice's rule rounds to an even number of rows, under which 69.5% is the lowest, and that 505 rows were not taken.
     - The derivation table, and the floorplan log of runs `release_2_0` and `release_2_0_clean`.
   * - C4
     - Medium
     - The layer usage quoted (M2 74% against 71%) rises by the die-wide factor, not by the 13% loss of band height, and the M4 column at the die's centre line lies west of the payload, in the full-height band, which shrank by only 7.9%.
     - The route record gives the usage inside the band and the place of every edge over capacity.
     - Run `compact_route`.
   * - C5
     - Medium
     - The hold buffer argument assumed its result ("under 7% if the routed layout matches the slice's 6.06%"), and the count row had no unit.
     - The row is labelled as a count, the estimate is derived from the counts and areas (5.8%), and the share is measured on the routed layout.
     - `make compact-check-hold` in runs `release_2_0` and `release_2_0_clean`.
   * - C6
     - Low
     - The expected drop rounded VSS down (2.03% at global route, plus the rise to the final layout and the Liberty SRAM power, gives about 2.15%), gave no source for the 0.1% of the Liberty power, did not say that the drop is taken at the workload's own power, and did not explain why VSS has fewer feed points than in the slice.
     - The section quotes about 2.15% VSS with its parts (release 1.2: 1.92% in sign-off against 1.82% with the budget), states the 3% / 1.25 basis, explains the feed point count by the pads' place over the strap pattern, and gives the shift workload's share.
     - Sign-off `ir` and `make compact-signoff-ir` in runs `release_2_0` and `release_2_0_clean`.
   * - C7
     - Low
     - The section placed 45 horizontal and 10 vertical edges of the 59 (47 and 12 by layer).
     - The route record lists every edge by layer and place.
     - Run `compact_route`.
   * - C8
     - Low
     - The 14 um rule for a strip of rows was applied without the SRAM halo. The payload-east layout left 14.2 um to the core edge, only 9.9 um of rows.
     - The section gives each strip outside the halo, and the macro placement script now stops when a strip of rows outside the halo is under 14 um. It stopped on the payload-east settings (`PAYLOAD_OFFSET_UM=72`, error FLW-0914).
     - The floorplan stage of every run.
   * - C9
     - Low
     - Slips: utilization 69.35% for 69.37%, the square root 135.950 for 135.948 um, and the payload strip given to the core edge without saying so.
     - Corrected.
     - The derivation table.

Stream limit change (release 1.3)
---------------------------------

Release 1.3 stores a write of 0 to `STREAM_LIMIT[n]` as 1 and reports version 2 in `ID[15:8]`. The changed sections of the interface specification and the integration guide, and the plan for the patch and the ECO, were reviewed against the requirements in the same way. Rows L1 to L15 are the faults found. Where a failing case rested on a fact of the RTL, that fact was checked in release 1.2's RTL, and the row says where it did not hold. The bench runs named are those of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - Medium
     - **Read right after a write of 0.** The text said that a limit reads 1 after a write of 0, but not from which access on. With a forward from `ahb_hwdata` the read would return 0, and without one possibly the old value. The RTL has no forward and needs none: every access has a wait state, and the limit is loaded at the end of the write's last wait state, before the bus takes the read's address phase. The read returns 1, and the gap was in the text only.
     - Interface, Where requests meet: a row for a read right after a write to the same limit, which returns the stored value.
     - `+test=limit_read`, also run in `+test=ahb`: a write immediately followed by a read of the same limit, with 0, 0x100, 0xFFFFFF00, 0x1FF and 0x101 on every stream.
   * - L2
     - High
     - **The bench may rely on a stored 0.** A test that writes 0 and expects 0 back, a stall, or the reload of a 0 after `rst_n` would fail on release 1.3, or pass without reaching the state it was written for, so that mutants in the hold-back logic survive.
     - The bench was searched for writes of 0 to a limit. Apart from writes presented while `hresetn` is low, which every release ignores, it writes limits only through `set_limit` with 1 to 255 and directly with values other than 0, so no test relies on a stored 0. The patch makes `set_limit` and the reference model store what the slice stores, and the `ID` checks expect version 2.
     - `make limit-bench` runs the whole regression on the patched RTL with the patched bench. Sign-off `mutants` of the release 1.3 configuration runs on the same RTL and bench.
   * - L3
     - High
     - **The ECO could break the scan chains.** Copying the whole fan-in of a changed scan flop from the new netlist would also copy its scan input, which follows synthesis order there and not the chain order of release 1.2's layout. Chains could split, merge or cross stagger groups, and every equivalence proof holds scan enable at 0, so none would see it.
     - The ECO replaces only the cones of the D pins of the 34 changed registers. The cone search compares only functional endpoints (D pins, macro and clock gate inputs, output ports). SI and SE are not in the synthesized netlist, so they stay as release 1.2's layout has them.
     - `make limit-shift-sim` (scan shift through every chain on the ECO netlist), `make limit-xcheck` (four-state outputs after reset), `make limit-stagger-map`, and sign-off `frozen` (clock tree).
   * - L4
     - Low
     - **Source of the `clk` copy not named.** If the transfer took its data from a capture of `ahb_hwdata`, a write of 0 would reach `cfg_stream_limit_q` as 0 and hang the stream while the register reads 1. In the RTL `cfg_stream_limit_q` is loaded from the stored registers on `transfer_load` and set to 255 by `rst_n`, so this does not happen, but the text did not say so.
     - Interface, AHB-Lite registers: the `clk` domain copies the stored registers, after a write and in the reload after `rst_n`, and from release 1.3 on never holds a limit of 0 once both resets have been applied.
     - An assertion in `+test=limit_zero` that no byte of the `clk` copy is 0 after both resets.
   * - L5
     - Medium
     - **Reload window after `rst_n`.** Stream 3 holds a stored 1. After `rst_n` alone the `clk` domain runs at limit 255 until it reloads, within 32 `clk` cycles, and with a header of stream 3 offered in every cycle the stream gets many writes live. West header said that more than the limit plus two can be outstanding only after the limit was lowered.
     - Interface, West header: the reload window after `rst_n` alone is given as the second case, and the next header then waits until the live writes fall below the limit in force.
     - `+test=limit_zero` (also in `+test=full`): `rst_n` alone with a stream at a written 0 and its headers offered, with the limit checked as a rule on allocation after the 32-cycle window.
   * - L6
     - Medium
     - **AHB access as the `hclk` domain leaves reset.** The domain stays in reset until the second `hclk` edge after `hresetn` rises, and the text did not say what a write or read then does. In the RTL `ahb_hreadyout` and `ahb_hresp` are low until that edge and the slave takes no address phase. A transfer that waits on `ahb_hready` is taken afterwards and completes normally, so a write of 0 stores 1. A transfer whose address phase the bus takes at those edges, with `ahb_hready` from another slave, ends with OKAY and no effect, and a read then returns the previous read data.
     - Interface, Resets, and the integration guide, Resets: both outcomes, and the rule that the bus must not address the slave at those two edges unless `ahb_hready` is the slave's own `ahb_hreadyout`. Closing the second case needs an RTL change to the address capture, which is outside this ECO.
     - A step in `+test=id_version` and `+test=limit_read` that writes 0 at each cycle offset after `hresetn` rises. The bench takes `ahb_hready` from `ahb_hreadyout`, so the ignored transfer is not simulated: open.
   * - L7
     - Medium
     - **Write of 0 while a header waits.** Stream 5 has limit 4, 4 live writes and a waiting header, and software writes 0. A completion before the new limit reaches the `clk` domain lets the header in under limit 4, not once every live write has completed as the table said. A check that the stream never has more than one live write also fails a correct design here.
     - Interface, Where requests meet: both rows on a write of 0 say that the new limit applies once it reaches the `clk` domain, within 32 `clk` cycles after the data phase, and that a header can be allocated under the old limit in that window.
     - `+test=limit_zero` (also in `+test=full`): a write of 0 while the stream has 4 live writes and a waiting header, checked as a rule on allocation after the 32-cycle window.
   * - L8
     - Medium
     - **Equivalence shows where the ECO differs, not how.** A wrong bit-0 cone (one that maps 0x100 to 0) also makes the proof against release 1.2's RTL fail on just the 34 points, so that check alone cannot reject it. An ECO that re-drove a net shared with `CTRL[0]` is caught only by a full proof on the final layout.
     - The equivalence checker proves the netlist of the final ECO database equal to the patched RTL. The same proof against release 1.2's RTL must fail, and only on points among the 34 endpoints that the cone search found changed. A constrained proof against release 1.2's RTL, with the write of 0 and the `ID` read excluded, was not made.
     - `make limit-equivalence` and `make limit-equivalence-old`. The constrained proof is open.
   * - L9
     - Medium
     - **ECO goals and integration claims not checked.** The plan named only func setup at SS as a goal. Hold at FF and in capture on the new paths from `ahb_hwdata[7:1]` to bit 0, and the AHB port budget, were left out. The routed database is filled, so a new cell has no free site, and no release 1.3 views backed the integration guide.
     - The release 1.3 sign-off configuration includes the slice's locked limits, so `slack` judges setup and hold in func, shift and capture at SS and FF, and the port budgets. Its `[frozen]` table keeps ports, pins, pin order, outline, placement, clock tree, and the supply layers M8 and M9 with the vias on either side of M8. Fill and decap cells in a window of ±4 um by ±1.2 um around each new cell give way, and the rows are filled again. `make handoff` builds release 1.3's views.
     - Sign-off `slack` and `frozen` of the release 1.3 configuration, and `make handoff`. A comparison of release 1.3's LEF pins and Liberty arcs with release 1.2's is not made: open.
   * - L10
     - Low
     - **Bits above 7:0.** A driver that writes 0x100 for no limit gets a limit of 1, and 0x1FF reads back 0xFF, against the text's "every other value is stored as written".
     - Interface, AHB-Lite registers, and the integration guide: bits 31:8 are ignored, 0x100 and 0xFFFFFF00 store 1, 0x1FF stores 0xFF, and 0xFF is the value for no limit.
     - `+test=limit_read` (also in `+test=ahb`), with the values of L1.
   * - L11
     - Low
     - **Drivers and throughput at limit 1.** A driver that polls a limit until it equals the value written loops for ever after a write of 0 on release 1.3. A stream at limit 1 with frequent headers makes each of them wait a commit round trip, with every later header behind it, far below one line every two cycles.
     - Integration guide: a write-then-verify loop compares against 1 after a write of 0, and the throughput figure holds only while no stream waits at its limit. The interface's Throughput section states the same condition.
     - Text only.
   * - L12
     - Low
     - **`ID` example.** "With `TRACKER_ENTRIES` = 200 the register reads 0x4B4801C8 and 0x4B4802C8" did not say which value belongs to which release, nor that 200 is the built value, while the requirements name 192 entries.
     - Interface, AHB-Lite registers: 0x4B4801C8 in releases 1.0 to 1.2 and 2.0 and 0x4B4802C8 from release 1.3, with `TRACKER_ENTRIES` = 200, the RTL's default and the built value.
     - Text only.
   * - L13
     - Low
     - **IDCODE.** The IDCODE stays 0x14B41001, so the TAP cannot tell a release 1.3 die from a release 1.2 die, and the text gave no reason.
     - Integration guide: the IDCODE stays because release 1.3 changes nothing else, the TAP included, and software tells the releases apart by `ID[15:8]`.
     - Text only.
   * - L14
     - Low
     - **A limit of 0 is unreachable.** From release 1.3 the comparison of a stream's live writes against a limit of 0 cannot be reached, so coverage can show a hole there and a mutant that differs only at a limit of 0 can survive.
     - The logic stays, because removing it would widen the ECO. A hole or survivor of that kind is unreachable, because the `hclk` register never stores 0 from release 1.3 on.
     - Sign-off `mutants` and `coverage` on the patched RTL. In the clean run of release 1.3 (run record Release 1.3: clean sign-off run) mutants caught 96.7% of all (93.3% by the own bench) and 100% of control, with only the known survivor 17, and coverage reached 99.2% of lines and 96.4% of branches; none of the 30 drawn mutants and none of the 10 uncovered points lies in the limit logic, so this run neither shows nor rules out such a survivor.
   * - L15
     - Low
     - **`CTRL` in the reload window.** Software sets `CTRL.INGRESS_EN` = 0 to drain, and `rst_n` alone is asserted. The `clk` copies of both enables reset to 1 (`cfg_ingress_en_q`, `cfg_issue_en_q`), so headers are taken and writes issued until the reload, within 32 `clk` cycles.
     - Interface, Resets, and the integration guide, Resets: in that window both enables are set whatever `CTRL` holds, and the I/O agent must hold its headers back if ingress is to stay stopped.
     - Text only.

The same review found no fault in the reset value of the limits, in writes of values other than 0, in byte or unaligned writes of 0 (ERROR, no change), in a write of 0 whose data phase meets `hresetn` (0xFF wins), in the clock gates of the limit registers, whose enables do not depend on the data, or in the `ECC_INJECT`, `COUNT_CLEAR` and counter paths.

Completion queue and configuration transfer (release 1.4)
---------------------------------------------------------

Release 1.4 repairs two faults of every earlier release: a ready completion could wait behind queue slots of streams that had nothing to complete, and `hresetn` could change the configuration transfer's held data while the `clk` side loaded it (rows Q1 and Q2, found after release 1.3). The changed sections of the interface specification and the plan (Ordered completion, Resets, Clocks and crossings) and the patched RTL were then reviewed against the requirements in the same way, with the failing cases worked by hand and, where the review built a bench of its own, in simulation. Rows Q3 to Q5 are the faults that review found, and row Q6 a shortfall of release 1.4's first layouts against full scan; row Q5 was first judged low and then shown, by the test `cpl_turns`, to miss the requirement, and release 1.4's ECO was then built again with an exact flag (commit 1b23a4d). The exact flag's same-cycle cases were worked by hand in the same way: a commit in its stream's pop cycle, two commits of one stream in consecutive cycles, a dropped ack between two commits of one stream, and an ack whose only older uncommitted write commits in the cycle of its check. Beyond row Q5 the review found no fault in the same-cycle cases of the completion queue (a commit in its stream's pop cycle, a commit of an older write in the cycle in which a younger one is checked, allocation in the commit cycle, the last entry completing while a new one allocates, two commits of one stream in consecutive cycles) or in `hresetn` alone in each cycle of a transfer.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - High
     - **Completion behind empty slots.** With `w_cpl_ready` low and a completion presented, 30 acks of writes that each still have an older unacked write of their stream queue 30 streams with nothing to complete; a stream acked after them with a run ready waits about 31 idle cycles once `w_cpl_ready` rises, far beyond 8 cycles plus the stalled cycles.
     - The queue takes a stream only on a commit that readies a run: one flagged at the ack stage as having no older uncommitted write (`commit_first`), or as having one while the commit of that cycle is of the same stream and readied a run (`commit_second`, `last_ready`, `last_stream`), also in the cycle in which that stream is popped. Interface, Ordered completion: the bound counts the cycles in which the channel is stalled or carries another completion.
     - `+test=cpl_stall` (also in `+test=backpressure`), at 200 and 224 entries; fails on release 1.3's RTL.
   * - Q2
     - High
     - **`hresetn` during a transfer.** A transfer toggles the request at an `hclk` edge, and `hresetn` is asserted before the next. At that edge the held registers take their reset values and the request returns to 0, while the `clk` side loads them up to 1.2 ns later, against a 952 ps bound on the data path: the `clk` configuration can take a mix of old and reset values, an injection can fire as the wrong kind and a clear reach only some counters. With an odd number of transfers since the last `hresetn`, the `clk` domain also takes the reset values while `hresetn` is low, and with an even number it does not.
     - `hresetn` leaves the request alone while the `clk` domain runs and clears the held registers only once the acknowledge is back. Interface, Resets, and plan, Clocks and crossings: the `clk` domain runs with the configuration it last loaded until the first transfer after the reset.
     - `+test=reset_hold` (also in `+test=reset_mid`) and the held-data check in `ha_csr.v`, which fires on release 1.3's RTL.
   * - Q3
     - Medium
     - **Cut transfer after both resets.** `rst_n` is low and a read of a counter starts a transfer. `hresetn` is asserted and `rst_n` released within about 0.5 ns of the toggle. The `hclk` side still sees the `clk` domain in reset for up to three `hclk` cycles and clears the request, so the `clk` side, already out of reset, loads the same transfer twice. A pending `ECC_INJECT` then corrupts two beats, or a `COUNT_CLEAR` clears twice.
     - None in release 1.4. The held data stay stable through both loads (two drain cycles), so the configuration is right. A blanking time after `rst_n` was tried, but it answered reads of `clk` registers right after `rst_n` with ERROR, which the interface specification and the bench forbid. Interface, Resets: a request in a transfer that meets both resets can take effect twice.
     - `+test=reset_cut` (also in `+test=reset_cross`) releases `rst_n` around such a cut and holds the held data still through its loads; it fails with the drain cycles taken out. The double effect itself has no bench check; the review showed it in a simulation of `ha_csr` alone.
   * - Q4
     - Low
     - **`hresetn` length after a cut.** The plan's derivation of the minimum length (a transfer of 3 `clk` and 3 `hclk` cycles, 7.9 ns) leaves out a request cut while a transfer is in flight, which with the drain cycles and a second handshake clears the held registers up to 9 `hclk` cycles after the toggle.
     - Plan, Resets: the derivation includes the cut; the registers clear before the `hclk` domain leaves reset on the second edge after `hresetn` rises, one cycle to spare.
     - Text only.
   * - Q5
     - High
     - **Empty turns after pops.** A stream is popped in the cycle in which an ack of a later write of it is applied while an older write of that stream is unacked. The commit queues the stream once more, and if it still has nothing ready at its turn, that turn costs a cycle in which nothing is presented. One such turn can stand in the queue for each stream: with 31 streams popped in consecutive cycles, each with such an ack, a write of the 32nd stream acked right after them completes 24 cycles after its bound, which misses the requirement's 8 cycles.
     - Release 1.4 from commit 1b23a4d: the flag is exact, as in row Q1, so the push in a pop cycle queues a stream only with a run ready. On release 1.3's layout, seven forms that compared the streams at the entries missed setup by 29 to 411 ps; the form of release 1.4 compares them between two registers of the commit stage (run record of the ECO). Interface, Ordered completion: the bound holds in every case.
     - `+test=cpl_turns` (also in `+test=backpressure`), at 200 and 224 entries; fails on release 1.3's RTL by 23 to 24 cycles and on the RTL of release 1.4's first ECO (commit d9f4cd2) by 24.
   * - Q6
     - High
     - **ECO registers outside the chains.** Release 1.4's functional ECO adds ten registers (`commit_first`, `commit_second`, `last_ready`, `last_stream[4:0]`, `drain_wait[1:0]`) as plain flops, and scan is swapped in and stitched only in release 1.0's flow. Their faults and those of the queue push and the transfer's drain that they feed can be neither set nor observed in capture, against the required full scan. The group map and the shift simulation follow only the chains that exist, so both passed.
     - Release 1.4's layout is the functional ECO's database after a scan ECO (`eco/scan_eco.tcl`), which swaps the ten for scan flops and puts each between the two nearest scan flops of its group, two in chain 0 and eight in chain 2. The group map's script fails on every flop outside the chains but the TAP's, `TESTCFG`'s and the reset synchronizers'. Release 1.3's ECO added no register.
     - `make repair-full-scan-before` (the check fails on the functional ECO's layout on exactly the ten), `make repair-stagger-map` and `make repair-shift-sim` on the final layout.
