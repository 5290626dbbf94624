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
