Bench run time (top-function-2, tile-function-3)
================================================

The top-level bench took 62.9 s of runs in top-function-1 against the 40 s that sign-off aims at, and the gate-level and mutant checks repeat every run.
Most of the cycles repeated what another part of the bench had already tested: ``reset_min`` loaded the 1,786 fill rows of ``lasthit`` in each of its five passes, ``alpha_flood`` spent most of its time with the shader's ready low, ``reuse`` streamed 60-triangle leaves in bank 3 to keep pairs waiting, and ``random`` ran a third phase of the same kind as the first two.

Fix
---

The bench and the case generator now leave out those cycles, and no check was removed (``doc/verification.rst``, Run time, lists each cut):

* ``reset_min`` sends a fill only where the row no longer holds its data, which only a core reset clears, and drops the pass that repeated the traffic after the resets across a register crossing. Every reset is still applied at its least length, alone, together, in traffic and in each of 25 cycles of a register transfer.
* ``alpha_flood`` has 32 rays and shader stretches of 100 to 300 cycles instead of 48 rays and 600 to 1,000 cycles, and every feeder still runs out of alpha credits in 10 of the 26 stretches.
* ``reuse`` uses 12-triangle leaves in bank 3, ``random`` two phases, ``reset_traffic`` an earlier core reset, and ``review2`` shorter queues ahead of its killed pair and held alpha answers after 600 cycles instead of 2,000.

The RTL, the workload case set and the workload runs are unchanged.

Runs
----

Both runs used ``signoff run CONFIG -j 4 --only lock,design,bench,coverage,mutants`` on the content of ``84bff36``.

.. code-block:: text

   rtu_top   bench     16 of 16 items passed, rtl_simulation_s 36.92
   rtu_top   lines     99.336 % (at least 90), 2243 of 2258 covered
   rtu_top   branches  97.52 % (at least 90), 747 of 766 covered
   rtu_top   all       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   rtu_top   control   75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   rtu_tile  all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   rtu_tile  control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * -
     - top-function-1, tile-function-2
     - top-function-2, tile-function-3
   * - bench cycles, all runs
     - 219,765
     - 140,408
   * - bench time at the top
     - 62.9 s
     - 36.9 s
   * - bench time in the tile's sign-off
     - 56.2 s
     - 31.0 s
   * - top branches covered
     - 746 of 766
     - 747 of 766
   * - mutant verdicts
     -
     - the same in number, draw, verdict and catching run, at both levels
   * - ``tests_per_cycle``, ``tests_per_cycle_all_pairs``, ``cycles``
     - 11.237, 11.005, 16,644
     - 11.237, 11.005, 16,644

Sign-off's gate-level check then ran the shortened bench on the synthesized and final netlists of both levels (``signoff run CONFIG --only lock,design,gatesim``, on ``c2ffb91``), in less time than with the longer bench (``runs/bench_survivors.rst``).

.. code-block:: text

   rtu_top   PASS  gatesim      24 of 24 items passed, 877 s
   rtu_tile  PASS  gatesim      22 of 22 items passed, 398 s

Not checked here:

* Every figure comes from one run on a machine with other jobs, and the seconds of unchanged runs moved by up to 0.6 s with the load.
* The mutants first caught by a changed run were also run again one by one on the changed bench before these runs, and all were caught.
