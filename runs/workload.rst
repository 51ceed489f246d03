Workload throughput (workload-1, workload-2)
============================================

The workload run (2,048 rays, 15,520 pairs, 159 leaves of 8 to 32 triangles) printed 9.375 tests a cycle on the first integrated RTL, against the goal of 12.
We counted, per feeder, the cycles in which a step was issued and the reasons for the others, in an instrumented copy of the RTL.

.. list-table::
   :header-rows: 1

   * - 
     - workload-1
     - workload-2
   * - tests a cycle
     - 9.375
     - 10.941
   * - cycles
     - 20,042
     - 17,102
   * - pair port busy / ready low
     - 77.4% / 20.8%
     - 90.7% / 7.4%
   * - feeder issuing a step
     - 66.0%
     - 77.0%
   * - feeder idle, bank queue empty
     - 15.9%
     - 9.8%
   * - feeder idle, gap before a pair
     - 9.2%
     - 4.5%
   * - leaf cache hits
     - 0.89
     - 0.89

The pair port lost a cycle whenever a push met a refill of the same queue macro, so pushes now go ahead of refills of a bank whose head is still full, and each macro has a spare push register.
A feeder asked for its next pair's conversion too late for short leaves, so it now keeps two prefetched pairs whose constants come back in grant order.

The figure is still short of 12.
A quarter of the pairs sent belong to rays that an earlier hit has already ended, against the one in twelve that the derivation assumes, so the pair port carries them for nothing.
Sending a ray's pairs closer together cut that to 17% but gained nothing, because the slot table's hold then stopped every feeder 8% of the time: the hold is one signal for all feeders, raised when any single event queue fills.

workload-3
----------

The final RTL (``930c970``) gives 11.005 tests a cycle.
A hold bit for each feeder recovered little, because feeders were held for only 0.2 to 1% of the time once each had its own bit.
The pair port is now the limit: it is blocked in 7.1% of cycles, mostly while the head pair waits for its slot lookup (674 cycles) or its push register is full (610 cycles), and the two pair queue SRAMs are busy about two thirds of the time.
The workload has more dead pairs per ray than the 2.6 that the throughput derivation assumes, and by the port's own count it could reach at most about 12.06 tests a cycle.
The goal of 12 is not met.

workload-4
----------

The bench's traversal side used to send every pair of a ray, also long after the ray's result had come back.
Traversal in any-hit mode stops a ray once it learns of the ray's result, so the interface now states that rule with a delay of 12 cycles (Traversal after a result).
The workload run applies it: a pair whose ray had its result taken 12 or more cycles before the pair would be offered is not sent.
The case set is unchanged, so the rays, leaves, pairs and their order are those of workload-3, and every ray's outcome is still checked.
The earlier behaviour stays as a second run on the same case, ``workload_all_pairs``, which prints ``FIGURE tests_per_cycle_all_pairs``.
Both runs use the frozen RTL of ``c2d4674``.

.. code-block:: text

   pairs: 13345 sent, 85 of them after their ray's result, 2175 not sent
   FIGURE tests_per_cycle 11.237
   pairs: 15520 sent, 2586 of them after their ray's result, 0 not sent
   FIGURE tests_per_cycle_all_pairs 11.005

.. list-table::
   :header-rows: 1

   * -
     - every pair sent
     - any-hit traversal
   * - tests a cycle
     - 11.005
     - 11.237
   * - cycles
     - 17,001
     - 16,644
   * - ``TESTS``
     - 187,102
     - 187,032
   * - pairs sent
     - 15,520
     - 13,345
   * - pairs sent after their ray's result
     - 2,586
     - 85
   * - pair port blocked (valid high, ready low)
     - 1,168 cycles (6.9%)
     - 2,902 cycles (17.4%)

Dropping 14% of the pairs gained only 2.1%.
The dropped pairs never reached a tile, since the block drops a dead pair at pop, so ``TESTS`` hardly moved, and the port cycles that they freed turned into blocked cycles.
We counted the reasons in an instrumented copy of the bench that reads the pair queue's signals.
In 1,451 of the 2,902 blocked cycles the head pair was waiting for its slot lookup and in 492 for its push register, and we did not break down the other 955.
Meanwhile each bank's queue and head buffer were empty in 9% to 21% of the cycles, since pairs enter one at a time behind the head pair, whatever their bank.
The limit is now the pair queue's slot lookup and its head-of-line blocking, which is RTL work, so the goal of 12 is still not met.

The second workload run costs about 6 s.
In sign-off's bench check the runs took 64 s in all against 60 s before the change, both on a machine loaded by other jobs, and 62 s in the function check below, where ``workload_all_pairs`` took 6.3 s.
The time per run is in the verification document.

The function check with coverage and mutants passed (``signoff run signoff/rtu_top.toml -j 3 --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 296 s
   lines     99.369 % (at least 90), 2205 of 2219 covered
   branches  97.432 % (at least 90), 721 of 740 covered
   PASS  mutants      2 of 2 items passed, 1675 s
   all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control   70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The scores equal those before the change, and the ``workload`` run caught two of the mutants.
One mutant, a lost reset of ``u_ray_in.ray_acc_valid``, counted as caught in ``rewrite`` by the run's CPU time limit.
Run again alone, it fails on the bench's watchdog (``no transfer on any port for 30000 cycles``).

Not checked here:

* the tile's sign-off, whose ``workload`` run is now the any-hit one and gives the tile's power, and which runs no ``workload_all_pairs``,
* gate-level simulation of the new run,
* ``runs/signoff.csv``, which still holds 11.005 for ``bench_tests_per_cycle`` until the next recording run.
