Breda-RTU verification
======================

The top-level testbench ``tb/rtu_tb.sv`` drives every port of ``rtu_top`` and checks what comes out against cases that the reference model in ``model/`` computes.
The model is written from the specification alone and is bit-exact.
Each bench run reads one case set from ``tests/cases/`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.
A second testbench, ``tb/rtu_tile_tb.sv``, drives one tile alone and checks every output of its interface (see Tile bench below).

Case sets
---------

A case set ``NAME`` is a group of files that ``$readmemh`` reads, written by ``model/gen_cases.py``.
Every file holds one hexadecimal word per line, without comments.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``NAME.count.hex``
     - 32 bits
     - word 0 fills, 1 rays, 2 pairs, 3 hits, 4 phases, 5 the exact ``TESTS`` figure or 0xFFFFFFFF, 6 the lowest ``TESTS`` figure, 7 the highest
   * - ``NAME.fill.hex``
     - 160 bits
     - ``{phase[7:0], 13'b0, addr[10:0], data[127:0]}``
   * - ``NAME.ray.hex``
     - 264 bits
     - ``{phase[7:0], ray_data[255:0]}``
   * - ``NAME.pair.hex``
     - 48 bits
     - ``{ray[15:0], pair_data[31:0]}``, where ``ray`` is the line of the pair's ray in ``NAME.ray.hex``
   * - ``NAME.expect.hex``
     - 8 bits
     - one line per ray: bit 0 clear allowed, bit 1 opaque hit allowed, bit 2 accepted alpha test allowed
   * - ``NAME.hit.hex``
     - 120 bits
     - every hit of a valid non-opaque triangle that the model finds: ``{ray[15:0], tag[15:0], det[27:0], v[27:0], u[27:0]}``
   * - ``NAME.window.hex``
     - 72 bits
     - one line per phase with a ``TESTS`` window: ``{phase[7:0], lowest[31:0], highest[31:0]}``, often empty

Fills, rays and pairs are in the order in which they are sent.
Phases run one after another from 0.
A phase starts when every result of the phase before has been received: its fills are sent first, and its rays and pairs follow as soon as the last fill is accepted.
A ray is sent only after the result of the previous ray in its slot has been received, and a pair only after the transfer of its ray.
The generator orders the files so that these rules never stall the traffic for good.
The exact ``TESTS`` figure is given only for a case in which no ray can end before its last pair is decided.
Only the pairs up to a ray's END count here, because the pair port drops the pairs after it.
The lowest figure counts the valid triangles of the pairs of rays whose only allowed outcome is clear, and the highest counts every valid triangle of every pair.

A phase with a ``TESTS`` window runs alone.
The bench reads ``TESTS`` before its first fill and again after its last result, and the difference must lie in the window's range.
Each ray of such a phase takes one of two forms.
In the first it has one pair and no non-opaque hit.
Its lowest figure counts the valid triangles up to the strip row of its first opaque hit, and its highest adds the rows of the 16 steps that may still leave the feeder after that row's step.
The 16 steps follow from the latency table of the specification, where a step leaves the feeder output register in cycle 3 and the kill reaches every feeder in cycle 19.
In the second it has pairs in one bank whose non-opaque triangles are all hits with tags that the shader answers only after the ray's result, and other pairs, one of which ends it.
A tile has 32 alpha queue credits, and a hit keeps its credit until its answer or until its request is dropped after the ray's end, so the held bank counts at most the rows up to its 32nd non-opaque triangle while the ray lives.
The highest figure adds every valid triangle of the other pairs, and the lowest counts those up to the row that ends the ray.
``model/check_model.py`` derives every other file again from the fills, rays and pairs, but it does not read the window file.

Part of ``arith`` (the clean rays along the axes and the random strips about rays that end inside the leaf) is placed in bank 0 alone, because the tile's sign-off configuration watches ``u_tile0`` only.

The last phase of ``arith`` holds four rays whose shear quotient lies next to the boundary between the last radix-4 digits 1 and 2, once for ``sx`` and once for ``sy``, below and above it.
The remainder before the last step is within 64 of twice the divisor there, and this digit decides the rounding.
The rays' non-opaque triangles lie far from the middle plane, so that a shear constant one unit off changes ``U``, ``V`` and ``det`` of their alpha requests.

The last two phases of ``rewrite`` first read two leaves of every bank one after the other, so that each way of a feeder's leaf cache holds one of their headers.
The fills of the second phase then move both headers and keep the strip rows, and each ray of that phase has a different outcome on the moved header than on the old one.

Bench shader
------------

The bench's shader accepts a request when bit 0 of the triangle tag is set.
It answers after a random delay, in any order, unless the run asks for a fixed delay.
A request whose tag has bit 15 set is answered only after 600 cycles, which lets a test hold one request while its slot is reused.
A request whose tag has bits 15 and 14 both set is answered after exactly the number of cycles in tag bits 13:8, which places an accept in a chosen cycle.
A request whose tag has bits 15 to 13 at 101 is answered the number of cycles in tag bits 12:4 after the transfer of its ray, or at once if that cycle has passed.
This places an accept in a chosen cycle as well, and the time that the request spends in the alpha queue does not move it.
A request whose tag has bits 15 to 12 at 1001 is answered only after the result of its ray has been taken, after a random delay.
In ``alpha_flood`` the shader takes no request for stretches of 100 to 300 cycles, and ``result_ready`` follows the same stretches, so that the result port's buffers fill as well.

Workload runs
-------------

The ``workload`` run measures the sustained throughput on the ``workload`` case set.
It prints ``FIGURE tests_per_cycle``, which is ``TESTS`` read over AHB divided by the cycles from the first pair to the last result.
Its traversal side stops a ray as the interface's section Traversal after a result describes, so a pair is not sent when its ray's result was taken 12 or more cycles before the pair would be offered.
A pair already on the port is completed as usual.
The ``workload_all_pairs`` run sends every pair of the same case set and prints ``FIGURE tests_per_cycle_all_pairs``, so both figures stay in the records.
Both runs print how many pairs were sent, how many of those came after their ray's result, and how many were not sent.
Every other run sends every pair, which keeps the port's drops of pairs of ended rays under test.

Dropping these pairs changes no expected outcome, because a pair is dropped only after its ray's result has been taken and checked.
A clear result needs the ray's END, which rides on its last pair, so a ray that ends clear loses no pair and the case's lowest ``TESTS`` figure still holds.
The bench still checks that every ray of the case gives its result.
A copy of the bench whose traversal side also dropped the middle pairs of rays without a result failed the workload run at the first such ray, with ``result slot 112 gen 0 tag ea6d (ray line 112): outcome clear, allowed clear 0 opaque 1 alpha 0``.

Alpha rate
----------

The ``alpha_flood`` run ends with a pass on the case set ``alpha_rate``, which measures how fast the non-opaque hits of one tile reach the shader.
Bank 5 holds a leaf of 31 strip rows whose 60 triangles are all valid and non-opaque.
Six rays, in slots 0 to 5, each have one pair of that leaf and hit all 60 triangles, and the other seven banks stay idle.
In this pass ``shader_req_ready`` stays high and the shader answers every request one cycle after it, with a reject, since every tag has bits 15 and 0 clear.
The rate is the number of requests less one over the cycles from the first request to the last.
It must be at least 0.2 a cycle, and the pass must send one request for each of the case's 360 hits.
The Throughput section of the derivations gives 0.21 a cycle for a leaf of non-opaque hits, and the bound leaves room for the row 0 step and the change of pair after each 30 steps.
The pass takes about 2,000 ``clk`` cycles, and the design reaches 0.211 a cycle.

Checks
------

* Every ray gives exactly one result, with its slot, gen and tag, and an outcome that ``NAME.expect.hex`` allows.
* Every alpha request names a ray in flight and equals one of that ray's entries in ``NAME.hit.hex`` in tag, ``U``, ``V`` and ``det``, and no entry is requested twice.
* ``STATUS`` and ``PAIR_ERRORS`` are zero at the end of a run that sends no protocol error, and ``TESTS`` lies in the case's range (or equals the exact figure).
* A result or an alpha request that was offered stays on the port unchanged until it is taken.
* A ray whose result is clear had an alpha request for every one of its entries in ``NAME.hit.hex``, because each hit on a triangle that is not opaque goes to the shader.
* No ready or valid output is high at a clock edge while the core reset is asserted, from the first edge on, since they must fall as soon as ``rst_n`` falls, nor at an edge that samples what was driven within two ``clk`` periods of its release.
* ``TESTS`` counted in a phase with a window lies in the window's range.
* ``ahb_hreadyout`` and ``ahb_hresp`` change only at rising edges of ``hclk``, from the end of the power-up reset on.
* In ``arith``, directed rays come first, right after the power-up reset while every slot is free.
  256 rays, one for each slot in a scattered order, are offered in every cycle with the pair port idle, and the port must take them in 256 cycles.
  A bare END for each must then give its clear result with the ray's tag.
  Next, a ray of slot 40 is sent while the ray before it in that slot is live and has no END, followed by rays for the free slots 41 to 43.
  Exactly three rays, the waiting one and two behind it, must be taken, which fills the holding buffer, and ``ray_ready`` must be low 48 cycles later.
  After the END of the ray ahead, the waiting rays must be taken and, after their own ENDs, give their results.
  The case then starts at the next gen of each slot.
* In the runs that send protocol errors, ``STATUS``, ``PAIR_ERRORS`` and ``CONTROL`` follow the register table. The last of these tests sends 16 error pairs of two slots that hold different gens, alternately and 0 to 7 idle cycles apart, and ``PAIR_ERRORS`` must count all 16. Each pair would be dropped without an error under the other slot's gen, so a slot check that decides a pair with the lookup of the pair before it changes the count.

Assertions
----------

``rtu_top`` ends with assertions that fail the bench run in which they fire.
They read the signals of the latency table and of the spine signal table of the specification, the feeders' kill and ``hold`` inputs, and the read data of the bank wrappers.
A window that crosses a core reset is not judged.
Mutant runs simulate the RTL without its assertions, so only the bench's own checks count there.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Requirement
   * - step to decision
     - ``ar_valid`` equals ``step_valid`` of ``DECISION_DELAY`` cycles before, and each decision carries the slot, gen and ``last`` flag of that step
   * - bank read to feeder output
     - a step with triangles finds its strip row on its bank's read data 2 to 7 cycles before it leaves the feeder output register
   * - kill broadcast
     - the kill inputs of every feeder equal ``kill_valid``, ``kill_slot`` and ``kill_gen`` in every cycle
   * - no step after a kill
     - no feeder output register holds a step of a ray that the kill broadcast named 1 to ``KILL_WATCH`` (24) cycles before
   * - no bank read after a result
     - no leaf row is read for a ray whose result is done
   * - fill to bank write
     - every bank write is the fill taken at the port ``FILL_LATENCY - 1`` cycles before, to that bank, with its row and data, and no other write reaches a bank
   * - one kill a ray
     - no ray is named twice in one decision (in ``rtu_arbiter``)

``DECISION_DELAY`` is ``TILE_LATENCY + 3`` (15) cycles, from the feeder output register through the tile and the hop and align registers to the decision register.
This path has no back-pressure.
The read limit of 23 cycles leaves 8 cycles from the bank read to the feeder output register, and because the read data appear one cycle after the read, the row must be on the bank output 2 to 7 cycles before its step leaves.
Together the two assertions hold every uncontended strip row to 23 cycles from its bank read to its decision.

The row is recognized by its triangle fields (tags, valid and opaque flags), which the step carries unchanged in ``step_meta``.
Row 0 carries no triangles and may come from the leaf cache, so it is not timed.
A step is not timed either when it or the step before it has a non-opaque valid triangle, when ``hold`` was high in the last six cycles, or when any kill was broadcast in the last five.
These are the waits that the specification allows in the feeder: for alpha credits, for a hold, and behind a row that waited or that a kill removed.
How many steps are timed depends on the run: ``workload`` times about 12,000 steps, ``nohit`` about 300, and ``alpha_flood`` none, because every leaf row of that case holds a non-opaque triangle.

Note that the RTL reads a strip row four cycles before its step leaves the feeder, one cycle more than the latency table shows, because the row passes through the feeder's read data queue.
The decision therefore comes 19 cycles after the read.

The kill vector is checked in two ways.
The first assertion holds every feeder's copy of the broadcast to the cycle in which the decision register is loaded.
The second checks the effect, that a feeder issues no step of a named ray from the cycle after the broadcast on.
``KILL_WATCH`` is one cycle longer than the read limit, so it covers every row that was read before the kill.

Four-state reset check
----------------------

``checks/rtu_reset_x_tb.sv`` runs ``rtu_top`` in the simulator in four states, with every register and memory unknown at the start.
Every control input is idle from time 0, and every data input stays unknown throughout.
The bench applies the power-up reset (both resets), then the core reset alone, the fabric reset alone and both again, each for 10 ns.
After each release it reads ``ID`` over AHB and watches for 64 ``clk`` cycles.
From the first release on, the six valid and ready outputs of the core ports and ``scan_out`` must be known at every ``clk`` edge, and ``ahb_hreadyout`` and ``ahb_hresp`` at every ``hclk`` edge.
An unknown sample is an error, the run ends with ``RESET X FAIL``, and ``make check-reset-x`` fails (``tools/sim.mk``).
``RESET_X_SOURCES`` points the check at another copy of ``rtl/``.

Tile bench
----------

The tile bench drives ``rtu_tile`` at its pins from the case set ``tile`` and checks its results in every cycle.
It exists because ``rtu_arbiter`` does not read ``res_first``, so no run of the top-level bench can see that output.
``model/gen_cases.py`` writes the case set with the tile model of ``model/rtu_model.py``, and ``model/check_model.py`` derives every result again with its own fraction arithmetic.
The ray constants and vertices are picked at the tile's pins, not converted from rays.
The tile's sign-off configuration names it as an extra bench, which its coverage and mutant checks run once from a start of zeros and once with every register random at the start.
Its bench check runs the top-level testbench only.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``tile.count.hex``
     - 32 bits
     - word 0 cycles, 1 steps
   * - ``tile.step.hex``
     - 248 bits
     - one line a cycle: ``{3'b0, reset, step_valid, step_first, step_va, step_vb, step_meta, ray_ox, ray_oy, ray_sx, ray_sy, ray_zlo, ray_zhi, ray_degenerate}``, where ``reset`` holds ``rst_n`` low for the cycle
   * - ``tile.result.hex``
     - 256 bits
     - one line a step: ``{pair[15:0], row[7:0], mask[7:0], 6'b0, res_first, res_meta, res_hit, res_u, res_v, res_det}``, where mask bits ``3t`` to ``3t + 2`` mark ``U``, ``V`` and ``det`` of triangle ``t`` as checked

The bench changes its inputs and reads the outputs on the falling edge of ``clk``.
It drives the following:

* ``rst_n`` low for 8 cycles at the start, the core reset's least length, and twice more in traffic: once with 10 steps in the pipeline, and once in the middle of a pair, whose remaining rows are not sent.
  A row 0 step follows each release in the first cycle.
* 246 pairs of 1 to 8 steps, each a row 0 step with ``step_first`` and its ray constants followed by its strip rows.
  Steps come back to back or 1 to 3 or 12 to 19 cycles apart, and pairs follow each other the same way or in the next cycle.
  19 pairs have no step marked ``last``, as a pair that a kill stops.
* Random values on every step and ray input in the cycles without a step, with ``step_first`` random there, and random ray constants with every strip row, which the tile must not read.
* Strips about the ray in the sheared plane, either a zigzag that passes it once or a star that turns about it by more than a right angle from vertex to vertex, so that most of its triangles hold the ray and the depth and flags decide.
  Triangles get every combination of their valid and opaque bits, and random tags, slots and gens.
* 42 row 0 steps with random ``step_meta``, 36 of them with a valid bit set, which must still give no hits.
* Degenerate rays, each on a strip that the same constants without the degenerate bit hit.
* Ray constants at their range ends: ``ray_ox`` and ``ray_oy`` at both ends of 24 bits and where a vertex at the box's edge just saturates or just does not, ``ray_sx`` and ``ray_sy`` at -1024 and 1024 with ``vz`` at -2048 and 2048, and ``ray_zlo`` and ``ray_zhi`` at both ends of 24 bits.
* Flat strips whose segment ends exactly at their depth or one unit short of it, on either side.
* 20 pairs of random vertices and constants, mostly misses with saturated vertices.

It checks the following:

* ``res_valid`` is high exactly ``TILE_LATENCY`` (12) cycles after each step and low in every other cycle, from the cycle after the first reset edge on.
* A reset edge clears the steps in the pipeline, so a step whose result is due after it gives none.
  The specification states only that the reset is synchronous and clears every core register, and the bench reads this as the loss of these results.
* For each result, ``res_first``, ``res_meta`` and ``res_hit`` are compared with the model.
* ``U``, ``V`` and ``det`` of a triangle are compared only where the specification defines them: a valid triangle of a strip row without a saturated vertex, whose value fits the 28-bit field.
  The fields of a row 0 step, of a triangle whose valid bit is clear or that has a saturated vertex, and every output while ``res_valid`` is low are not checked.
* At the end, every step has given its result or was cleared by a reset.

A run ends with a line such as ``results 1029, dropped by resets 17, hits 292, U, V and det fields 2466`` and takes about 0.03 s for its 3,143 cycles.
The RTL also gives the formula's ``U``, ``V`` and ``det`` for every triangle of the case set whose valid bit is clear and whose vertices do not saturate, but the bench does not hold it to that.

Access at the first edge after a fabric reset
---------------------------------------------

The bench is the only slave on its bus, so ``ahb_hready`` follows ``ahb_hreadyout``, except in one part of ``reset_min``.
After the pass with the fabric reset alone, that part applies three more fabric resets of the least length, each released 0.1 ns after a rising edge of ``hclk``.
At the next edge the bench completes an address phase to the block while another slave owns the data phase of that edge, so ``ahb_hready`` is high whatever the block drives.
The three transfers are an IDLE, which must end with a zero-wait OKAY, a read of ``ID``, which must return ``0x52545501`` with OKAY, and a write of 1 to ``CONTROL`` after a pass, after which ``PAIR_ERRORS``, ``TESTS`` and ``RESULTS`` must read zero.

Checks seen to fail
-------------------

Each check below was run on a copy of the RTL with one fault put in on purpose, and failed there.
Without the fault, the same RTL passes each of these runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault in the copy
     - Run
     - First failure
   * - step to decision
     - six more registers between the tile results and the arbiter's hop register
     - ``nohit``
     - ``decisions 00000000, steps 15 cycles before 00001000``
   * - bank read to feeder output
     - the head of the feeder's read data queue waits five more cycles before its step is formed
     - ``nohit``
     - ``feeder 2: step of slot 110 gen 0 leaves more than 8 cycles after its bank read``
   * - fill to bank write
     - one more register stage in the fill unit, so that fills are written a cycle late
     - ``rewrite``
     - ``bank 0: write differs from the fill of address 000 taken 2 cycles before (taken 1)``
   * - kill broadcast
     - the feeders' copies of the broadcast loaded from the decision register, one cycle late
     - ``lasthit``
     - ``feeder 0 kill inputs differ from the decision register``
   * - no step after a kill
     - the feeder output register no longer compares its step with the broadcast
     - ``workload``
     - ``feeder 5: step of slot 111 gen 0 1 cycles after its kill``
   * - alpha request asked a second time
     - a taken request leaves its alpha queue entry pending, so it is read and requested again
     - ``arith``
     - ``alpha request slot 22 gen 0 tag 019a (ray line 22) asked a second time``
   * - result withdrawn
     - the result port's buffer drops its head without ``result_ready``
     - ``random``
     - ``result withdrawn or changed before it was taken``
   * - alpha request withdrawn
     - the request register follows the queue read while ``shader_req_ready`` is low
     - ``random``
     - ``alpha request withdrawn or changed before it was taken``
   * - outputs low from the first reset edge
     - ``shader_rsp_ready`` not gated by the east port's reset synchronizer
     - ``reset_traffic``
     - ``core reset edge 1 low, 0 high: not low: shader_rsp_ready``
   * - four-state reset
     - the reset of the holding buffer's ``ray_ready`` register removed
     - ``make check-reset-x``
     - ``power-up reset: unknown core output: ray_ready x``
   * - outputs low for two cycles after the release
     - the first stage of the core reset synchronizer never reset (top mutant 15)
     - ``rewrite``
     - ``core reset edge 0 low, 3 high: not low: ray_ready pair_ready fill_ready shader_rsp_ready``
   * - clear result with every hit requested
     - bit 17 of lane 1's ``s9_far`` register stuck at 0 (tile mutant 3)
     - ``arith``
     - ``result slot 9 gen 0 tag 00c0 (ray line 9): clear without the alpha request for tag 00ba U fffc000 V fe03800 det fc00000``
   * - ``TESTS`` window
     - feeder 3's stream contexts compare the gen of every kill entry inverted, so a killed ray's pair goes on issuing steps
     - ``review2``
     - ``TESTS counts 284 in phase 33, outside the case's range 16 to 272``
   * - ``TESTS`` window, kill from another tile
     - the gen compare of kill entry 6 inverted in feeder 3's stream context 1 (top mutant 104)
     - ``review2``
     - ``TESTS counts 38 in phase 39, outside the case's range 2 to 34``
   * - one ray a cycle for free slots
     - a holding buffer of two entries, in which each ray stays three cycles
     - ``arith``
     - ``ray port takes 256 rays for free slots in 383 cycles with ray_valid high in every cycle, expected one a cycle (256)``
   * - rays held behind a busy head
     - the head of the holding buffer leaves without waiting for ``free_ok``, in a simulation without assertions
     - ``arith``
     - ``ray port takes 4 rays, a busy head and those behind it, and ray_ready is 1 after 48 cycles, expected 3 rays and 0``
   * - spaced error pairs
     - the pair port decides a pair that arrives as the head leaves with the lookup of that head (top mutant 5)
     - ``arith``
     - ``PAIR_ERRORS after 16 error pairs of slots 0 and 4 reads 0000000f, expected 00000010``
   * - allowed outcome, moved headers of ``rewrite``
     - way 1 of feeder 6's leaf cache hits on its row while it is not valid (top mutant 23)
     - ``rewrite``
     - ``result slot 73 gen 0 tag 9001 (ray line 329): outcome clear, allowed clear 0 opaque 1 alpha 0``
   * - alpha rate
     - the alpha queue's pick looks at the 16 windows in a fixed turn, one a cycle, whether they hold pending entries or not
     - ``alpha_flood``
     - ``alpha rate: the requests of one tile reach the shader at 0.062 a cycle, below 0.2``
   * - alpha rate
     - with the pick above mended, the hit buffer gives a hit to the queue only after its decision and a tile's buffer at most one every other cycle, and the feeder counts the alpha unit's buffer credits a cycle after their register
     - ``alpha_flood``
     - ``alpha rate: the requests of one tile reach the shader at 0.168 a cycle, below 0.2``
   * - alpha request values, shear quotients of ``arith``
     - bit 6 of ``4 * r`` held at 1 in the last step of the ``sy`` division (top mutant 20)
     - ``arith``
     - ``alpha request slot 2 gen 3 tag 0bd0 U ffff970 V ffff970 det fffe6b0 (ray line 215) matches no model hit, first is tag 0bd0 U ffff9c0 V ffff9c0 det fffe700``
   * - allowed outcome, more than 64 outstanding pairs
     - bit 6 of slot 163's count lost where a pair acceptance writes it (top mutant 22)
     - ``review2``
     - ``result slot 163 gen 0 tag a0c2 (ray line 44): outcome clear, allowed clear 0 opaque 1 alpha 0``
   * - every ray gives its result, pair alone at the port during setup
     - clock of slot 154's gen gate inverted, so the gen changes half a cycle before the slot becomes live (top mutant 8), with phase 7 of ``review2`` moved to slots 155 and 189 in the copy
     - ``review2``
     - ``no transfer on any port for 30000 cycles``, with the ray of slot 154 in phase 29 still in flight
   * - allowed outcome, accept and opaque hit of slots 112 and 120 in one decision
     - bit 3 of the accept's slot inverted where the arbiter compares it with the tile entries (top mutant 7)
     - ``review2``
     - ``result slot 112 gen 1 tag f5b1 (ray line 157): outcome clear, allowed clear 0 opaque 0 alpha 1``
   * - tile bench, ``res_first``
     - ``first_q`` of stage 6 inverted (tile mutant 101), and likewise of stages 8 and 10 (96 and 103)
     - ``tile``
     - ``step 0 (pair 0 row 0, presented in cycle 8): res_first 0, expected 1``
   * - tile bench, ``res_first``
     - ``first_q`` of stage 9 stuck at 1 (tile mutant 91)
     - ``tile``
     - ``step 1 (pair 0 row 1, presented in cycle 12): res_first 1, expected 0``
   * - tile bench, ``res_first``
     - ``res_first`` stuck at 0 (tile mutant 92)
     - ``tile``
     - ``step 0 (pair 0 row 0, presented in cycle 8): res_first 0, expected 1``
   * - tile bench, ``res_valid`` 12 cycles after the step
     - ``res_valid`` loaded from stage 9 instead of stage 10
     - ``tile``
     - ``res_valid 1 with no step presented 12 cycles before``
   * - tile bench, ray constants read only with a row 0 step
     - the tile's ray constant registers loaded on ``step_first`` alone, without ``step_valid``
     - ``tile``
     - ``step 4 (pair 0 row 4, presented in cycle 31): res_hit 00, expected 10``
   * - tile bench, reset in traffic
     - the stage valid bits no longer reset
     - ``tile``
     - ``res_valid 1 with no step presented 12 cycles before``, in the second cycle after the release of the first reset in traffic
   * - tile bench, ``res_meta``
     - the ``last`` bit of ``res_meta`` inverted
     - ``tile``
     - ``step 0 (pair 0 row 0, presented in cycle 8): res_meta 040000000145, expected 000000000145``

Coverage and mutants
--------------------

Coverage and mutants run with ``signoff run CONFIG --only coverage`` and ``--only mutants`` for both configurations, on the RTL and the bench as they stand (top-function-3 and tile-function-4).
At the tile they also run the tile bench.
Coverage passes with a wide margin, and both mutant draws meet their bars at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Tile
   * - lines
     - 99.5 %
     - 100 % (225 of 225)
   * - branches
     - 97.9 %
     - 100 % (16 of 16)
   * - mutants caught, all (bar 26 of 30)
     - 29 of 30
     - 28 of 30
   * - mutants caught, control (bar 14 of 20)
     - 15 of 20
     - 19 of 20 (14 of 20 by the top-level testbench alone on release 1.0, not measured again)

Sign-off counts an extra bench except at a release, where the tile's control draw rests on the top-level testbench alone, which caught exactly 14 of 20 on release 1.0.
The tile bench catches tile mutants 91, 92, 96, 101 and 103 in its run ``test=tile``.

A mutant counts as caught when a bench run fails or does not end in its time.
On a loaded machine a slow bench run can end that way under a mutant that changes nothing at the ports: in one such run, four of the top's survivors counted as caught, and run again alone they passed.
In the runs of the table every mutant but one was judged by a bench run that ended.
Top mutant 109, a queue's filled flag inverted in the reset, stops the ``rewrite`` run before it prints anything, and its time limit ends it.

The one exclusion is the scan bypass of ``rtu_reset_sync``, because ``test_mode`` is high only in scan test.
The other coverage misses are real.
The slot table's three spare result entries are never used in the bench, because the port's own output register and spare take every result unless ``result_ready`` stays low, and two rare shifts of the zlen conversion in ``rtu_setup`` are not reached either.

The mutants are drawn from the text of each expression, so an edit of a unit draws its mutants again.
The survivors of the current draws change nothing that the block's ports show, or only a delay that the specification does not bound:

* The tile's ``res_first`` and the ``first`` flags of its stages (top mutant 25 in ``u_tile5``).
  ``rtu_arbiter`` does not read ``res_first``, because a row 0 result has both valid bits clear, so the flag reaches no port of the block.
  A stage's flag also enables the lane's constant registers of the next stage.
  Held high, it only makes them load the constants of the step's own pair again, and inverted, it leaves the row 0 step with the constants of the pair before, which that step does not use.
  The tile bench catches these faults in the tile's own draw (tile mutants 91, 92, 96, 101 and 103), but the top's configuration does not run it.
* A clock gate that opens in every cycle (tile mutants 2 and 105, a data gate's test enable and a constant gate's enable held high).
  Its registers then reload what they hold, the values of the last step or the constants of the last pair that passed the stage before.
* The clamp of ``zhi`` with bit 4 of 1048575 inverted (tile mutant 22).
  A ray with ``zhi`` from 1048560 to 1048574 is allowed, and the clamp then gives 1048575 instead.
  For a hit, ``256 * T / det`` lies between 256 times the least and the greatest ``vz`` of the triangle, at most 1048320 even for the largest 13-bit ``vz`` at the tile's pins, so the far comparison gives the same answer.
* The gen compare of the slot table's ``END`` write (top mutant 105).
  The ``END`` of a pair is written six cycles after the lookup that found its ray live.
  The next ray of the slot is set up only after that ray has ended, sent its result and passed the 10 cycles of setup, so the compare never fails.
* The wrap of the read pointer of the slot table's queue for dropped alpha requests at 16 instead of 0 (top mutant 90).
  Mutant runs simulate the RTL as the synthesis front end reads it, and its clean-up removes the undefined inputs of the read multiplexer, which a read beyond the queue's 8 entries would select.
  We expect the read to use the pointer's low 3 bits only, so that the pointer's run from 16 to 31 reads entries 0 to 7 twice in the order of the writes and changes nothing.
  A copy of the RTL with this change fails ``random`` and ``alpha_flood`` in our simulator at the ninth drop, where the read goes past the queue.
* Delays: the push priority of the pair queue's second macro held (top mutant 94), the alpha unit's read turn held at its reset value (92), and feeder 7's next pair started a cycle late after a one-row pair served from the leaf cache (108).
  The specification states no throughput of the pair port, no order or latency of alpha requests and no gap between the pairs of a feeder, so no check of the bench can be written from it for these.

A wrong bit in a feeder's copy of the kill broadcast is still caught only by the assertions, as the table above shows, and mutant runs leave the assertions out.
The later phases of ``review2`` make an accepted alpha test and an opaque hit meet in one decision, send slots 154 and 188 through every bank and then once more each in a phase of its own, and end with nine window phases.
The meeting is tried twice.
In the first twelve trials the shader answers a fixed number of cycles after the request, and the opaque hit moves one row later from trial to trial.
The alpha queue reads a request when its scan of the queue reaches the entry, so the cycle of the request, and with it the trial that meets, depends on all traffic since the reset.
In the nine trials after them the shader answers 101 to 109 cycles after the transfer of the accept's ray.
The accept is decided 7 cycles after the cycle that its tag gives, and the opaque hit of the ray sent right after it 112 cycles after the same transfer, so the middle trial meets, and a change of up to 4 cycles in either path still leaves a trial that does.
The windows catch a feeder's kill compare that fails.
The first window phase holds a ray in each bank that a hit in its own tile kills in its first strip row.
The eight after it each hold a ray with 36 held alpha tests in bank 3 and six pairs of empty rows before an opaque cover in another bank, or an accept answered 300 cycles after the ray's transfer, so that the kill comes from each other entry of the broadcast after feeder 3 has stopped on its credits.
Every other one of these rays sends a pair without triangles to bank 3 first, so that the stopped pair alternates between feeder 3's two stream contexts, and each kill entry is tried in one of them only.
Phase 1 of ``review2`` also holds more than 64 outstanding pairs of slot 163 in bank 3, while a ray of slot 171 holds feeder 3 for 600 cycles on alpha credits.

After its own case, ``review2`` runs the case set ``after_end``, in which every ray sends a pair with an opaque cover that it hits after its END.
The pair port must drop that pair, so every ray must end clear, ``TESTS`` must equal the case's exact figure, which counts the pairs up to each END only, and ``STATUS`` and ``PAIR_ERRORS`` must stay at zero.
Between the END and the pair come 0 to 6 empty pairs of a filler ray, so that the pair's lookup falls in each cycle in which the END is still on its way to the slot table, and in the first cycle after it is written.
Two rays send a bare END with the pair right behind it or one pair later, where an accepted pair reaches its feeder before the ray ends clear and is tested.
The others send END on a pair that they miss and stay live until it ends, so that a pair accepted after the END would end them with an opaque hit.

Run time
--------

Sign-off aims at 40 s for all bench runs together, because gate-level simulation and mutants repeat them.
In sign-off's bench check of top-function-3 (``signoff run signoff/rtu_top.toml -j 4 --only lock,design,bench,coverage,mutants``, on a machine loaded by layout runs) the runs took 35.1 s in all, against 63 s before the cuts below.
The simulator runs at about 3,000 to 3,800 ``clk`` cycles a second on the whole block, so the time follows the cycles that each run simulates.
The two runs of the tile bench take about 0.03 s each and are not in the table, because sign-off's bench check does not run them.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - ``arith``
     - 2.1
   * - ``random``
     - 3.2
   * - ``reuse``
     - 1.6
   * - ``lasthit``
     - 0.9
   * - ``rewrite``
     - 0.7
   * - ``alpha_flood``
     - 2.9
   * - ``nohit``
     - 1.0
   * - ``review2``
     - 3.6
   * - ``workload``
     - 4.9
   * - ``workload_all_pairs``
     - 5.2
   * - ``reset_traffic``
     - 3.1
   * - ``reset_min``
     - 6.0

The cuts take out cycles that repeated what another part of the bench already tested, idle stretches and queues longer than their test needs.
Every check stays, and every mutant of both draws at both levels is judged as before, caught by the same run.
Coverage at the top rose by one branch, a cycle in which the slot table's result register must hold its result (``out_free`` low).

* ``reset_min`` ran ``lasthit`` five times and loaded its 1,786 fill rows each time.
  Its passes now follow the power-up reset, then the fabric reset alone, the core reset alone, the resets across a register crossing and both resets together.
  The last pass also serves as the traffic after the resets across the crossing, so the separate pass that followed them is gone.
  Only a core reset asks for the leaves again, so a pass that follows another without one leaves out the fills of rows that still hold their data.
  The pass with the fabric reset alone then sends only the 86 fills of the rows that the case's second phase rewrites, and the core reset's pass sends only 43 before its reset.
  Before each reset across the crossing the error pairs settle for 8 cycles instead of 32, and after a fabric reset ``ID`` is read once, by the access in the first cycle after the release.
  The resets themselves are unchanged: both at the least length from a random start, each alone and both together in traffic, and all three in each of 25 cycles of a register transfer.
* ``alpha_flood`` sends 32 rays instead of 48, and the shader's stretches without ready last 100 to 300 cycles instead of 600 to 1,000.
  In a copy of the bench that reads the feeders' alpha credits, every feeder still ran out of credits in 10 of the 26 shorter stretches and some feeder in 23, against 14 and 31 of the 34 stretches before.
* ``reuse`` holds leaves of 12 triangles instead of 60 in bank 3.
  The 48 slots are still used six times each, with the same pairs waiting in bank 3's queue, and only each waiting pair is shorter.
* ``random`` has two phases instead of three, and the third only drew new clusters and rays of the same kind.
  ``reset_traffic`` runs the same case, and its core reset now comes after a sixth of the results instead of a third, because the case starts again from its beginning after it.
* In the first phase of ``review2`` the killed pair of slot 9 waits behind 30 pairs of 20 triangles in bank 5 instead of 60 pairs of 60.
  It still holds back the result of the slot's third ray, for about 1,200 cycles instead of 7,200.
  A held alpha request (tag bit 15) is answered after 600 cycles instead of 2000.
  The events of the phase that holds them come in the same order as before, and only the answers and what waits for them come 1,400 cycles sooner.
  Slot 163's 71 pairs are all taken about 590 cycles before the first answer to slot 171 lets feeder 3 go on, and the run still catches top mutant 22.
  The window phases with a kill from another tile hold six pairs of empty rows in the killing bank instead of seven.
  Feeder 3 still stops on its credits before the kill in each of them (``TESTS`` counts 34), while five pairs are the least that do so and four let the kill come first.

``alpha_flood`` and ``reuse`` gave 7 s each, and ``reset_min``, ``reset_traffic``, ``review2`` and ``random`` 2 to 3.3 s each.
The tile's sign-off runs the same runs but ``workload_all_pairs``, and they took 31 s there, against 56 s before.
The two workload runs together take 11 s, and their case set and runs are unchanged.
