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
       The ray port has a three-entry holding buffer and the fill port a skid buffer.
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

Changes after the RTL freeze
----------------------------

We reviewed the RTL changes made after the freeze at ``c2d4674``, up to ``e2b9c82``, against the specification's requirements, the plan and the interface document.
We read the changes to ``rtl/``, the plan and the interface document over that range, and the run records top-rtl-1, top-rtl-2 and top-rtl-3.

Each restructured unit was also run beside its frozen version in the simulator, on one thread, with the same random inputs, and every output was compared in every cycle.
The ray port and the pair port got a core reset in mid-run, the feeder ran with fills and kills but only opaque triangles, and the slot table took random events in both halves of the slot range.
These benches are not part of the repository.
No bench run of the top, synthesis or layout was run for this review.

.. list-table::
   :header-rows: 1
   :widths: 22 14 48 16

   * - Unit
     - Cycles
     - Cases reached
     - Mismatches
   * - ``rtu_ray_in``
     - 200,000
     - 80,543 rays left the buffer, 23,015 cycles on line 95, 59,590 tag reads
     - 0
   * - ``rtu_pair_queue``
     - 200,000
     - 122,242 pairs taken, 26,732 accepted
     - 0
   * - ``rtu_setup``
     - 100,000
     - 33,334 records, 60,001 conversions, 17,617 rounding carries
     - 0
   * - ``rtu_feeder``
     - 150,000
     - 103,691 steps, 35,703 cycles with three prefetched pairs, 846 grants in a cycle in which entry 0 left
     - 0
   * - ``rtu_slot_table``
     - 100,000
     - 89,902 event picks
     - 0

We found no change that alters behaviour at the ports.
Handshakes, ``SETUP_LATENCY`` (10), the lookup and kill rules and the order of fills against bank reads are as before, so the interface document needs no change.
The fill port is the only change that is not cycle-exact, and it stays inside ``FILL_LATENCY``.
The open points below are all of low severity.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Change and case
     - Severity
     - Fix
     - Test
   * - Fill port registered first (``rtu_fill.sv``).
       A fill taken in cycle 0 is now written in cycle 2 instead of 1, and its feeder's leaf cache is cleared at the end of cycle 2.
       A pair for the rewritten leaf taken in cycle 1 is looked up in cycle 2, reaches its bank queue head in cycle 5 and its feeder's fetch stage in cycle 9, where it first reads the bank or the cache.
       The ordering therefore holds with six cycles to spare.
     - none
     - No change is needed.
       We suggest an assertion that a pair's first bank read or cache hit comes at least ``FILL_LATENCY`` cycles after its transfer, and a sentence in the plan with the minimum of 8 cycles, so that a later shortcut in the pair path cannot break the order unnoticed.
     - ``rewrite`` with that assertion, and a directed case with a pair in the cycle after the last fill of a cached leaf
   * - Fill port and core reset.
       A fill taken in the cycle before ``rst_n`` falls is no longer written, because the reset clears ``wr_valid`` before the write.
       The frozen RTL wrote it.
     - none
     - No change is needed, because a core reset may lose leaf rows and the L1 side must reload the leaves it needs.
       The new assertion in ``rtu_top`` is guarded over the same cycles.
     - ``resets``
   * - Feeder slot copies and the slot table's read by halves (``rtu_feeder.sv``, ``rtu_slot_table.sv``).
       ``look_slot``, ``look_high_slot`` and ``look_match_slot`` load ``bq_data`` with one enable and one reset value, and the fetch, prefetch and context copies load with their originals in the same cycles.
       A kill in any cycle therefore meets the same slot as before, and the table reads the same entry.
     - none
     - No change is needed.
       The copies are equal only because the RTL loads them together, so we suggest assertions that each copy equals its original while its stage is valid.
     - co-simulation above, which checked the copies in every cycle
   * - Valid prefetch entries found from registers (``rtu_feeder.sv``).
       For the valid patterns 000, 001, 011 and 111, ``free_kept`` and ``free_shifted`` name the same entry as ``grant_index``.
       The flags are still written at ``grant_index``, a count, while the fields now go to the first free entry.
       Both agree only while valid entries form a run from entry 0, and no assertion holds that (top-rtl-2).
     - low
     - Add an assertion that ``prefetch_valid`` is one of the four patterns and that the loaded entries form a run within it.
     - bench runs with the assertion
   * - Setup products split a stage earlier (``rtu_setup.sv``).
       ``product_divisor`` loads from ``divide_divisor[4]``, so it equals ``divide_divisor[5]`` in every cycle, and ``s8_partial`` lines up with the last divide step.
       Each partial product is below 2\ :sup:`30` and each half below 2\ :sup:`36`, so nothing is cut.
       The pipeline has no stalls, and ``SETUP_LATENCY`` stays at 10.
     - none
     - No change is needed.
     - co-simulation above
   * - Rounding carry of ``zlen`` moved to stage 4 (``rtu_setup.sv``).
       The shifted value without its increment plus ``c3_zlen_round`` as the carry into ``zhi_sum`` is the same sum, because the rounded value fits in 51 bits and ``c3_zlen`` feeds nothing else.
       The carry is zero outside the right-shift case.
     - none
     - No change is needed.
     - co-simulation above
   * - Event pick and ``epoch_copy`` (``rtu_slot_table.sv``).
       On a pop ``epoch_copy`` takes the same value as before, and without one it keeps its value or loads ``arriving[0]`` exactly as the old enable did.
       The four data words are those of the four possible grants, and the final select uses the same choice as the grant.
       With no candidate every word is zero, as the old OR was.
     - none
     - No change is needed.
     - co-simulation above
   * - Late select at the ray port (``rtu_ray_in.sv``).
       We checked the record's argument case by case.
       With a take, ``count`` cannot be 2 because ``ray_ready`` is low then, so ``count_next == 2`` exactly when ``count_kept == 1``, and without a take the two are equal.
       In each of the four cases of the take and ``present_second_taken``, ``free_slot_taken`` names the entry that ``head_slot_next`` or ``second_slot_next`` named before.
     - none
     - No change is needed.
     - co-simulation above
   * - Uncovered line ``rtu_ray_in.sv:95``.
       The ray for slot 5 at the head is refused because pairs of slot 5 from two generations back are still queued, and a ray for slot 9 waits behind it.
       The answer for slot 5 comes while slot 9 is presented, slot 5 is presented again, and in the next cycle slot 9 is presented from ``free_slot_kept``.
       When slot 5 leaves, the answer for slot 9 moves up with it.
       The change matches the frozen RTL in this case, but neither version was ever run through it at the top.
     - low
     - Add a directed phase to ``reuse``.
     - a slot reused while pairs of two generations back wait behind a hold, with a ray of another slot right behind it.
       Both rays must leave in order with correct results, and line 95 must be covered.
   * - Late select at the pair port (``rtu_pair_queue.sv``).
       ``lk_slot`` takes ``look_choice[consumed][1]`` only when ``pair_valid`` and ``pair_ready`` are both high, which is the take, and ``look_choice[consumed][0]`` otherwise.
       The record's argument holds.
       With an unknown ``pair_valid`` (or ``ray_valid`` in the ray port) the ``if`` now picks the kept slot in simulation, but ``count`` and the ready still turn unknown, so the four-state check still sees it.
     - none
     - No change is needed.
     - co-simulation above
   * - Ray tag register loaded in every cycle (``rtu_ray_in.sv``).
       A tag read granted in cycle t is on the macro output in t + 1 and in ``tag_rd_data`` in t + 2, where the slot table samples it into ``carry_data[0]`` as before.
       Reads in back-to-back cycles and a store write in t + 1 still give the right tag.
       The memory model drives its output unknown in every cycle without an access, so ``tag_rd_data`` is unknown in most cycles of a four-state run.
       The unknown reaches ``carry_data`` and the slot table's result register, but not ``result_data`` at the port, which loads only with a result.
     - low
     - Add an assertion in the slot table that ``tag_rd_data`` is known whenever ``tag_stage_valid[1]`` is high, and state in the plan's signal table that the tag is valid only in that cycle.
     - bench runs with the assertion, and the four-state check with ``result_data`` watched while ``result_valid`` is high
   * - Latency table of the plan.
       The table still ends with the decision register in cycle 18, while the text below it, the verification notes and the assertions in ``rtu_top`` put the decision at cycle 19 because of the feeder's read data queue.
       A reader who takes the kill bound from the table is one cycle off.
     - low
     - Add the queue head as its own row, renumber the later rows and state the cycle in which the feeders see the broadcast.
     - step to decision and bank read to feeder output assertions, unchanged
   * - RTL freeze section of the plan.
       It names ``c2d4674`` as the frozen RTL and ``930c970`` as the source of both layouts, while ``rtl/`` now carries three later commits.
       They were synthesized and run through the bench, coverage and mutants, but no layout, equivalence or gate-level simulation covers them.
     - low
     - List the three commits and their records in that section, and keep the slack rows in ``signoff/pending`` until a routed run of this RTL and the equivalence check of its netlist pass.
     - next routed top with its equivalence check
