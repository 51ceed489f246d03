Setup, slot table and feeder paths after freeze (top-rtl-2)
===========================================================

With the fill port fixed in top-rtl-1, the router's own timing of the routed top after its ECO stage at SS (top-eco-3, the layout that top-signoff-2 signed off) still missed setup at five register groups.
Sign-off reads the same paths about 8 ps slower than the router, so each group needs about 25 to 30 ps more slack in its logic, beyond its miss, before the next layout run.
The changes below are in the RTL of the commit that adds this record, which was synthesized and run through the function checks.
No layout stage was run on it.

The lines that called for them, from the router's endpoint report (required, arrival and slack in ps)::

    u_setup.s9_product_high[35]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1192.4 1205.5  -13.2 (VIOLATED)
    u_setup.s9_product_high[34]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1193.0 1206.0  -13.0 (VIOLATED)
    u_setup.s9_product_low[34]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1193.7 1206.2  -12.6 (VIOLATED)
    u_setup.s9_product_low[28]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1199.0 1211.5  -12.5 (VIOLATED)
    u_setup.s9_product_high[32]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1192.7 1203.8  -11.1 (VIOLATED)
    u_slot_table.g_queue[9].g_end_event.epoch_copy$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1228.0 1238.0  -10.0 (VIOLATED)
    u_slot_table.pick_slot[2]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L) 1200.9 1209.3   -8.4 (VIOLATED)
    u_slot_table.lookup_gen[2]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1192.0 1198.9   -6.9 (VIOLATED)
    u_feeder6.prefetch_row[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1214.9 1221.2   -6.3 (VIOLATED)

Sign-off's own timing of the same layout had not finished at SS when this change was made, so the worst paths' cells were read from the router's path report and from synthesis.

Segment length product
----------------------

The worst path ran from ``u_setup.divide_divisor[158]`` (the divisor copy of the last divide step) through the 24 x 12 multiplier into ``s9_product_high``, with seven levels of partial product selection and full adders after a divisor bit that also fed the divide pipeline::

    563.0 ^ u_setup.divide_divisor[158]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    630.9 ^ u_setup.divide_divisor[158]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    ...
   1205.5 ^ u_setup.s9_product_high[35]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
           -13.2   slack (VIOLATED)

Both operands of the product are only copied along the divide pipeline, so the product can start a stage earlier.
``SETUP_LATENCY`` stays at 10:

* Stage 8 registers four 30-bit partial products ``s8_partial``, the tmax significand times each 6-bit part of the divisor.
  Their divisor is a register of its own, ``product_divisor``, loaded beside the last divide step's divisor, so the divide step's subtractors keep their load.
* Stage 9 adds them in pairs into the two half products ``s9_product_low`` and ``s9_product_high``, one 30-bit addition each.
* Stage 10 is unchanged.

The divide pipeline no longer carries the tmax significand and divisor past its last step, so 48 copy registers are gone and 144 are added.

Slot table event pick
---------------------

``epoch_copy`` and ``pick_slot`` both end the event pick: the round robin over the 18 event queues, with the older epoch's additions first.
Its grant sets each queue's pop, and the pop then chose the next head epoch, while the grant also gathered the head data into ``pick_slot``.

* ``epoch_copy`` now takes its two next values (the entry behind the head, or the value it keeps) from registers, and the pop only selects between them.
* The pick gathers the head data for each of its four possible grants (two choices, each either above the round-robin mask or the lowest of all) beside the prefix logic, and the choice selects among the four data words at the end.
  The grant no longer drives the 12-bit data mux of every queue.

Feeder prefetch entries
-----------------------

``prefetch_row`` and the other fields of a prefetched pair were written at ``grant_index``, the count of valid entries after the start, found with an adder after ``prefetch_taken``.
That adder and its decode sat between the start, itself one of the feeder's deepest signals, and the 31 flops of each entry.
Because valid entries form a run from entry 0, the first free entry is found from the registers for both cases (``free_kept``, ``free_shifted``), and ``prefetch_taken`` and the grant now steer only the last muxes.
The valid, dead and loaded flags are unchanged.

Slot lookups
------------

``lookup_gen`` was not changed.
Its path is the 128-way read of ``slot_gen`` selected by the feeder's lookup slot, which top-rtl-1 already split into two halves from two registers.
A lookup must be answered in the next cycle, so a shorter read needs the slot a cycle earlier, or pre-decoded, from the feeders and the arbiter, which changes the interface between the units.
It stays a miss of 6.9 ps until a layout run measures it.

Synthesis estimate
------------------

Synthesis times by ideal clocks and wires by fan-out before any repair, so its slacks lie far below the router's, and only the change in a group is of use.
Both netlists were synthesized with the project's settings at four threads, and each row gives the worst endpoint of the group from a timing report to that group's registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Before (ps)
     - After (ps)
   * - ``u_setup.s9_product_high``
     - -384.2
     - -223.9
   * - ``u_setup.s9_product_low``
     - -339.7
     - -264.4
   * - ``u_setup.s8_partial`` (new)
     -
     - -322.6
   * - ``u_setup.record`` (stage 10)
     - -256.6
     - -273.3
   * - ``u_setup.divide_*``
     - -387.8
     - -312.3
   * - ``u_slot_table.g_queue[*].g_end_event.epoch_copy``, from ``epoch`` through the pick
     - -263.3
     - -260.3
   * - ``u_slot_table.pick_slot``
     - -207.0
     - -199.3
   * - ``u_slot_table.lookup_gen`` (not changed)
     - -238.9
     - -297.0
   * - ``u_feeder*.prefetch_row`` and ``prefetch_rows``
     - -322.3
     - -270.9

The worst register of the product is now in stage 8, 62 ps better than stage 9 was before.
Of its path, 370 ps lie in the unbuffered net of one ``divide_mant_t`` bit with 33 sinks (24 partial product gates), which placement buffers.
The divide steps gain from the divisor load that they no longer share.
The pick paths gain little in this estimate: ``pick_slot`` 7.7 ps and ``epoch_copy`` 3.0 ps.
Synthesis again builds ``epoch_copy`` as an enabled register, so the pop still drives both the enable and the data mux.
The worst ``epoch_copy`` path of the whole group now starts at ``epoch_tag`` (-269.6), whose 116 sinks synthesis leaves unbuffered.
``lookup_gen`` and ``lookup_live`` (-259.4 before, -394.6 after) are the same RTL in both netlists and moved because synthesis shared the lookup decode differently, with 53 sinks on one OR gate after the change.
That shows how far a group can move in this estimate without a change, so none of these figures stands for the routed slack.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Before
     - After
   * - cells
     - 156,359
     - 156,212
   * - registers
     - 36,355
     - 36,451
   * - area (um2)
     - 41,691.9
     - 41,731.8

Function checks
---------------

``signoff run signoff/rtu_top.toml -j 4 --only lock,design,bench,coverage,mutants``, beside other runs on the machine:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (top-rtl-1)
     - After
   * - bench
     - 11 of 11 runs (before the all-pairs run was added)
     - 12 of 12 runs, 191 s
   * - workload
     - 11.237 tests a cycle (11.005 with every pair sent), workload-4
     - 11.237 tests a cycle (11.005 with every pair sent)
   * - lines
     - 99.376%
     - 99.38% (2,245 of 2,259)
   * - branches
     - 97.46%
     - 97.51% (743 of 762)
   * - mutants, all
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 14 of 20

``make check-reset-x`` passed.

Not checked
-----------

* No layout stage was run, so none of the five groups has a routed slack yet. ``signoff/pending`` keeps the row of ``rtu_top:slack`` until a routed run clears it.
* ``lookup_gen`` was not changed and stays a miss of 6.9 ps at the router.
* The slot table's two changes gain too little in synthesis to promise the 25 to 30 ps that ``epoch_copy`` and ``pick_slot`` need. A shorter pick needs a change to its round robin, which is not made here.
* The new fields of the feeder rely on the valid prefetch entries forming a run from entry 0, as the flags already do. No assertion holds this.
* Equivalence, gate-level simulation and the tile's checks were not run. The tile's RTL is unchanged.
