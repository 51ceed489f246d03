Breda-RTU design review
=======================

The plan was worked through case by case before design work began, and every fault below was shown with a failing case.
Each fix is part of the plan and the specification, and the last column names the bench run or script that covers it.

Faults of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Slot 7 ends on an opaque hit while one of its pairs waits 20 deep in bank 3 and its END has not arrived.
       The next ray for slot 7 holds ``ray_ready`` low for about 200 cycles, and no other ray enters meanwhile.
       With half the rays occluded the ray port admits about 0.01 rays a cycle.
     - high
     - Rays are named by slot and 2-bit gen.
       Pairs, ENDs and alpha responses of an ended ray are dropped by gen.
       A slot is refused only while pairs or alpha tests of the ray two gens back are outstanding.
     - reuse, workload
   * - END of slot 5 is accepted, its last step leaves the feeder in cycle 203 and the pair count reaches zero, so a clear result leaves in cycle 204.
       The arbiter decides an opaque hit on that step in cycle 217.
       A non-opaque hit on the last step slips through the same gap between the pair and alpha counts.
     - high
     - A pair stays outstanding until its last step is decided.
       A non-opaque hit moves from the pair count to the alpha count in one update.
     - lasthit
   * - A feeder's cached header of bank 3 row 40 survives a legal rewrite of that leaf, and the next ray is converted with the old anchor.
       A prefetched pair of a killed ray, or an active pair of a ray ended by an alpha accept, still streams rows after the result.
     - high
     - A fill write invalidates its bank's leaf cache, including a header read in flight.
       The kill broadcast is compared with the active and prefetched pairs and checked again at pair start, and accepted alpha tests join the broadcast.
     - rewrite, and the top's assertion in every run that no leaf row is read for a ray after its result
   * - Two tiles report non-opaque hits in one cycle into the single-port alpha queue, or a stalled shader lets the queue fill.
       A hit is lost, which gives a wrong answer or a slot that never frees.
     - high
     - Alpha credits are taken at the feeder for each non-opaque triangle.
       Per-tile hit buffers merge into one queue write a cycle, and the sustained limit is stated as 0.5 hits a cycle.
     - alpha_flood
   * - ``ray_ready`` computed from the offered slot leaves 120 ps between the two 284 ps port budgets for a 256-entry lookup 260 um away.
       ``fill_ready`` computed from the target bank has a negative budget.
     - high
     - Every ready is driven by a register.
       The ray port has a two-entry holding buffer and the fill port a skid buffer.
     - signoff timing of the port paths, random at one ray and one fill a cycle
   * - The clock trunk reaches the tile pins and the spine flops at the same time.
       Spine flops then see about 250 ps and tile flops about 500 ps, a skew of 250 ps and about 130 ps of hold violation on every feeder-to-tile bit.
     - high
     - The trunk reaches the tile pins earlier by the tile's own insertion delay, taken from the tile's timing model.
     - insertion delay and skew script, flat timing, from the first routed top
   * - At 3 pairs a ray the setup store needs 1.0 to 1.07 accesses a cycle.
       Separate END markers and dead pairs cap the pair port at 10.7 tests a cycle, and at 80% every bank is read in every cycle with no room for fills.
     - medium
     - Two-entry leaf cache of header and row 0, setup record kept across a ray's consecutive pairs, END as a flag on the last pair, stated workload parameters and a derivation that counts every cost.
     - workload (``FIGURE tests_per_cycle`` at least 12), and the throughput derivation
   * - A ray has an opaque hit in bank 1 and an accepted non-opaque hit in bank 6, and either may end it.
       Steps issued before the kill reaches the feeders are still tested.
       An untimed model predicts neither the outcome kind nor the test count.
     - medium
     - The bench checks each ray's occluded or clear answer and accepts either outcome kind where both exist.
       It checks ``TESTS`` exactly only in a run without hits, and the counter counts steps of rays live at issue.
     - nohit, workload, random
   * - An AHB read of a core counter during ``rst_n`` waits for a handshake that never answers.
       After the reset a toggle handshake replays the last write.
     - medium
     - A synchronized copy of the core reset in the fabric domain ends every core-domain access at once with ERROR.
       Either reset clears both halves of every crossing, and the minimum reset lengths cover the synchronizers on both clocks.
     - resets
   * - An origin four leaf widths back with a shear constant that rounds to 1.0 gives a sheared coordinate of 8198 where 8188 is exact.
       It wraps in 14 bits and turns a clear miss into a false opaque hit.
     - medium
     - The origin is moved to the leaf's middle plane before rounding, the sheared scale keeps every ray that meets the box in range, and a saturated vertex gives no hit in the RTL and the model alike.
     - arith (far origins, shear of plus and minus one, vertices at the box corners)
   * - The top's units need about 15,000 flops, about 5,500 um2 as scan flops, against 4,200 um2 allowed for all top cells, so the outline lands above 62%.
     - medium
     - The outline is derived from a scan-inserted trial netlist of the top.
     - utilization script on the placed and routed top
   * - Swapping 2,800 to 5,000 tile flops to scan flops adds 200 to 365 um2 and places the tile at 70.6 to 72.6%.
       The resized tile row no longer fits the planned die.
     - medium
     - Tile and die are derived from scan-inserted netlists with a buffer allowance, and utilization is judged on the routed design.
     - utilization and channel width scripts on the routed tile and top

Further cases from the specification
------------------------------------

These cases came up while the plan was turned into the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - Failing case
     - Fix
     - Covered by
     - Outcome
   * - Pairs of a ray still in the holding buffer or the setup pipeline would be dropped as protocol errors.
     - The pair port holds such a pair (``pq_lk_incoming``) until its ray is live.
     - review2
     - handled, the review2 run passes
   * - Alpha credits alone do not protect the per-tile hit buffers, which overflow when several lanes of one tile hit in a row.
     - A buffer credit is also taken at the feeder for each non-opaque triangle.
     - alpha_flood, review2
     - handled, the review2 run passes
   * - A late shader response could end a newer ray of the slot once the 2-bit gen wraps.
     - Alpha counts are kept for the current and the previous ray, and a ray enters its slot only when no alpha test of the ray two gens back is outstanding.
     - review2
     - handled, the review2 run passes
   * - A feeder could read a leaf row before a fill accepted ahead of its pair is written.
     - Fills are written within 3 cycles and ahead of any feeder read of their bank.
     - review2
     - handled, the review2 run passes
   * - A feeder could reuse a kept setup record when the same slot and gen come back.
     - The feeder keeps no setup record. Every pair's ray constants come from the shared conversion unit, which reads the slot's current record when the pair starts.
     - review2
     - handled, the review2 run passes
   * - Count events from 18 sources could overflow the slot table's queues in a burst, and a lost event leaves a slot that never frees.
     - The slot table raises ``hold``, which stops the feeders' steps and pops and the alpha unit's reads, with queues deep enough for the events in flight.
     - arith, alpha_flood
     - handled, both runs pass
   * - An alpha request waiting at the port could be sent after its ray had ended, yet a presented request may not be withdrawn.
     - A request is checked against the slot table and the kill broadcast straight before it is presented, and goes back to pending when the port is busy.
     - alpha_flood
     - handled, the run passes
