Port, ray store and setup paths after freeze (top-rtl-3)
========================================================

Sign-off's timing of the routed top at SS in functional mode, on the layout of commit ``d836a37``, listed four more register groups with failing setup beside those that top-rtl-1 and top-rtl-2 fixed.
The changes below are in the RTL of the commit that adds this record, which was synthesized and run through the function checks.
No layout stage was run on it.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ps)
     - Start
   * - ``u_ray_in.free_slot[0..7]``
     - -6.0 to -12.6
     - ``ray_valid`` port
   * - ``u_pair_queue.lk_slot[0..3]``
     - -5.6 to -12.5
     - ``pair_valid`` port
   * - ``u_ray_in.tag_rd_data[14]``
     - -15.6
     - ray store read data (``rd_out[248]``)
   * - ``u_setup.c2_zlen[43..46]``
     - -2.5 to -4.9
     - ``u_setup.c1_zlen_shift[0]``

The dispatcher and traversal ports leave 425 ps after their input delay of 284 ps, and the wire from the west edge takes much of it, so a port input must only steer the last mux before its register.

Dispatcher port
---------------

``free_slot`` names the buffered ray whose slot the slot table checks in the next cycle.
Its next value was chosen by ``present_second_next``, which compared ``count_next`` with two, and ``count_next`` added the take, so ``ray_valid`` went through the adder, the compare and two levels of slot muxes.
Both next values are now formed from registers, one for a ray taken at this edge (``free_slot_taken``) and one without (``free_slot_kept``), and the take selects between them at the end.
``present_second_next`` is formed in the same way.
The case split is exact in two-bit arithmetic, so the buffer behaves as before in every cycle.

In synthesis, the path from ``ray_valid`` to ``free_slot`` went from eleven cells to four::

    before  ray_valid -> AND2 -> INV -> NOR2 -> AOI21 -> XOR2 -> AND2 -> AND3 -> XNOR2 -> INV -> AO22 -> AO332 -> free_slot[0]   -57.1
    after   ray_valid -> AND2 -> INV -> AO32 -> AO332 -> free_slot[0]                                                        +105.2

Pair port
---------

``lk_slot`` already took its next value from four candidates formed from registers (``look_choice[consumed][taken]``).
The take does not enter ``count_next``, ``present_second_next`` or the ``asked_*`` registers on the way to ``lk_slot``, and ``consumed`` is formed from registers and the slot table's answer, without port inputs.
The failing path (``pair_valid`` through the take's AND2, then AO332, AO332 and AO221) comes from synthesis, which merges the four-way choice into AND-OR cells behind the take.
We now select with ``pair_valid`` last and fold ``pair_ready`` into the value that it selects (``look_ready``), so that the RTL no longer asks for the take at this mux.

In synthesis, the path from ``pair_valid`` to ``lk_slot`` lost one cell and gained 57 ps, although synthesis again formed the take with an AND before the last mux::

    before  pair_valid -> INV -> OR2 -> INV -> OAI22 -> AO332 -> AO221 -> lk_slot[3]   +98.8
    after   pair_valid -> AND2 -> INV -> AO32 -> AO332 -> AO221 -> lk_slot[4]          +156.2

Tag read
--------

Between the ray store's read data and ``tag_rd_data`` sat only the register's enable mux, driven by ``tag_pending`` with 32 sinks.
The slot table reads ``tag_rd_data`` only in the cycle after a tag read's data arrives (into ``carry_data[0]``), so the register now loads the macro output in every cycle and ``tag_pending`` is removed.
This takes one mux level off the path. Whether that covers the miss of 15.6 ps is known only after a layout run.

Segment length
--------------

Stage 2 of the conversion shifted the 48-bit ``zlen`` significand by ``c1_zlen_shift`` and then added its rounding bit, a 47-bit increment after a six-level shifter, while stage 3 only copied the result to ``c3_zlen``.
Stage 2 now registers the shifted value and the rounding bit (``c2_zlen_round``) apart, both are copied to stage 3, and the bit enters as the carry into ``zhi_sum`` of stage 4, which already adds ``c3_zlen`` to the low bound.
No latency changes, and the sum is exactly the same.
We first placed the increment in stage 3, but synthesis built it there as a 51-bit ripple chain of OR gates (-271.1 ps at ``c3_zlen[50]``).

Synthesis estimate
------------------

Synthesis times by ideal clocks and wires by fan-out before any repair, so its slacks lie far below the router's, and only the change in a group is of use.
Both netlists were synthesized with the project's settings at four threads, and each row gives the worst endpoint of the group from a timing report to that group's registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Before (ps)
     - After (ps)
   * - ``u_ray_in.free_slot``, from ``ray_valid``
     - -57.1
     - +105.2
   * - ``u_ray_in.free_slot``, worst of all
     - -57.1
     - +40.4
   * - ``u_pair_queue.lk_slot``, from ``pair_valid``
     - +98.8
     - +156.2
   * - ``u_pair_queue.lk_slot``, worst of all (from ``read_pointer`` through ``consumed``)
     - -219.3
     - -209.1
   * - ``u_ray_in.tag_rd_data``
     - +297.2
     - +432.9
   * - ``u_setup.c2_zlen`` and ``c2_zlen_round``
     - -267.3
     - -167.6
   * - ``u_setup.c3_zlen``
     - +599.4
     - +599.4
   * - ``u_setup.c4_zhi`` (now with the carry)
     - -236.1
     - -189.0

Synthesis shows no miss at ``tag_rd_data`` in either netlist, and its worst path before started at ``tag_pending``, so this estimate says nothing about the path from the macro.
``c4_zhi`` did not lose slack to the carry, and its worst path starts at ``c3_zlen[8]``, not at the rounding bit.
The worst ``lk_slot`` path of the whole group runs from the buffer's read pointer through ``consumed``, and lies inside the unit, so the port's budget does not apply to it.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Before
     - After
   * - cells
     - 156,212
     - 156,094
   * - registers
     - 36,451
     - 36,452
   * - area (um2)
     - 41,731.8
     - 41,793.3

Two rounding registers are added and ``tag_pending`` is removed.

Function checks
---------------

``signoff run signoff/rtu_top.toml -j 4 --only lock,design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (top-rtl-2)
     - After
   * - bench
     - 12 of 12 runs
     - 12 of 12 runs, 242 s
   * - workload
     - 11.237 tests a cycle (11.005 with every pair sent)
     - 11.237 tests a cycle (11.005 with every pair sent)
   * - lines
     - 99.38% (2,245 of 2,259)
     - 99.336% (2,243 of 2,258)
   * - branches
     - 97.51% (743 of 762)
     - 97.389% (746 of 766)
   * - mutants, all
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 14 of 20

``make check-reset-x`` passed.

The new uncovered line and branch is ``free_slot_kept`` when it names the entry behind the head (``rtu_ray_in.sv`` line 95).
That happens when a head with two entries buffered is refused by the slot table (``free_ok`` low) and then asked about again.
The old code reached the same case through a branch that other cases also covered, so the hole was there before and the bench never refuses a head while a second ray waits.

Not checked
-----------

* No layout stage was run, so none of the four groups has a routed slack yet. ``signoff/pending`` keeps the row of ``rtu_top:slack`` until a routed run clears it.
* The bench has no case of a refused head with a second ray buffered, so the new ``free_slot_kept`` branch for it is unchecked in simulation.
* ``tag_rd_data`` now follows the macro output in every cycle. Its value is defined only in the cycle in which the slot table reads it, and no assertion holds that.
* Equivalence, gate-level simulation and the tile's checks were not run. The tile's RTL is unchanged.
