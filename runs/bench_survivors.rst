Bench against the mutant survivors (top-function-1, tile-function-1, tile-function-2)
=====================================================================================

The closing run's mutant draws met their bars with little to spare: 27 of 30 and 14 of 20 at the top, 28 of 30 and 14 of 20 in the tile.
Nine of the top's drawn mutants survived, and three more (top mutants 5, 8 and 22) were caught only because the timing of other traffic happened to expose them: a feeder change in workload-6 moved that timing and the three survived.
We went through every survivor of both draws with the specification and asked whether any sequence at the block's ports shows it.

Fix
---

The bench gained checks and directed phases written from the specification (``doc/verification.rst`` lists each with the fault that it was seen to catch):

* ``arith``: rays whose shear quotient lies next to the boundary between the last two radix-4 digits, so that one unit of ``sx`` or ``sy`` moves their alpha requests' ``U``, ``V`` and ``det``, and 16 error pairs of two slots with different gens, 0 to 7 cycles apart, which ``PAIR_ERRORS`` must count.
* ``rewrite``: two phases that fill both ways of every feeder's leaf cache and then move both headers.
* ``review2``: a slot with more than 64 outstanding pairs held behind 32 alpha tests, slots 154 and 188 alone at the port during setup, a shader answer timed from the ray's transfer so that an accept and an opaque hit meet in one decision whatever came before, and nine phases with a ``TESTS`` window, which bound the steps that a feeder may issue after a kill.

The RTL is unchanged, and the sign-off configurations are unchanged.

Runs
----

Both runs used ``signoff run CONFIG -j 4 --only lock,design,bench,coverage,mutants`` on the content of ``b763525``, beside other jobs.

.. code-block:: text

   rtu_top   lines     99.336 % (at least 90), 2243 of 2258 covered
   rtu_top   branches  97.389 % (at least 90), 746 of 766 covered
   rtu_top   all       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   rtu_top   control   75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   rtu_tile  all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   rtu_tile  control   70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * -
     - top-signoff-7
     - top-function-1 and tile-function-1
   * - top mutants, all
     - 27 of 30
     - 29 of 30 (20, 23 now caught)
   * - top mutants, control
     - 14 of 20
     - 15 of 20 (103 now caught)
   * - top mutants caught only through timing
     - 5, 7, 8, 22
     - none known
   * - tile mutants
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20
   * - coverage at the top
     - 99.336% lines, 97.389% branches
     - the same
   * - bench time at the top
     - 63.5 s
     - 62.9 s (2 s more cycles, on a less loaded machine)

Top mutant 7 (the arbiter's compare of an accept's slot with the tile entries) was caught in the closing run too, but only by ``review2`` trials whose meeting depended on the traffic since reset, and it survived the first round of these changes. It now has trials timed from the ray's transfer.

Tile bench
----------

Five of the tile's survivors change only ``res_first``, which the arbiter does not read, so the top-level bench cannot see them.
A testbench of the tile alone (``tb/rtu_tile_tb.sv``, with the case set ``tile`` from the tile model) now drives its step and ray pins and checks ``res_valid``, ``res_first``, ``res_meta``, ``res_hit`` and the defined ``U``, ``V`` and ``det`` in every cycle.
The tile's sign-off configuration names it as an extra bench, which sign-off runs in its coverage and mutant checks but not in its bench check, and does not count at a release.
tile-function-2 ran the same command on the content of ``c6a983a``.

.. code-block:: text

   rtu_tile  all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   rtu_tile  control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   control: 70.0% by the design's own bench alone, which is what binds at a release

Tile mutants 91, 92, 96, 101 and 103 are now caught by the tile bench, and the top-level bench's own figures are those of tile-function-1.
Each tile bench run takes about 0.03 s.

Gate-level runs
---------------

Sign-off's gate-level check then ran the new top-level bench on the synthesized and the final netlists of both levels (``signoff run CONFIG --only lock,design,gatesim``, on ``5c9c9ba``, whose layouts equal the closing run's).

.. code-block:: text

   rtu_top   PASS  gatesim      24 of 24 items passed, 1311 s
   rtu_tile  PASS  gatesim      22 of 22 items passed, 657 s

What is left
------------

The survivors that remain change nothing at the block's ports, or only a delay that the specification does not bound: the tile's ``res_first`` and the stage ``first`` flags behind it at the top (top 25, caught in the tile's own draw by the tile bench), clock gates that open in every cycle (tile 2 and 105), the ``zhi`` clamp constant (tile 22), the slot table's ``END`` gen compare (top 104), the read pointer wrap of a queue that the front end of the mutant runs trims (top 90), and three delays (top 92, 93 and 107).
``doc/verification.rst`` gives the reason for each.

Not checked here:

* The mutant 7 trials meet within 4 cycles of the measured timing. A larger change of the pipeline's timing loses the catch but gives no false failure.
* Each kill entry of the ``TESTS`` windows is tried in one of feeder 3's two stream contexts only.
* ``model/check_model.py`` does not read the new window files.
* The tile bench was not run on the netlists.
* The rest of sign-off was not run with the new benches.
