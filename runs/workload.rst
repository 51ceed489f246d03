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

workload-5
----------

We broke down the 2,902 cycles in which the pair port of workload-4 is blocked, in an instrumented copy of the bench that reads the pair queue's and the feeders' signals.
Each blocked cycle, and each cycle in which a pair is buffered but the head does not leave, gets the first reason that applies in the order of the table.

.. list-table::
   :header-rows: 1

   * - Reason
     - Blocked cycles
     - Cycles without a decision
   * - head leaves in this cycle, ``pair_ready`` still low from the last count
     - 955
     - 0
   * - head looked up again after a push stall
     - 1,445
     - 1,445
   * - head looked up again after a hold
     - 6
     - 56
   * - head held, its ray still incoming
     - 4
     - 56
   * - push registers full, the pair in them waits for a full bank queue
     - 492
     - 715
   * - push registers full, the macro takes a refill for an empty head
     - 0
     - 730
   * - first lookup of a pair in an empty buffer
     - 0
     - 8
   * - total
     - 2,902
     - 3,010

The 955 cycles are not stalls of their own.
``pair_ready`` is registered from the count, so the first cycle after the buffer fills is blocked although its head leaves.
The repeated lookups only follow the push stalls, because the port looks up the pair behind the head while the head is decided.
The queues of banks 1 and 4 were full in 783 and 763 cycles, and those of the other banks in 0 to 306.

We then tried the port with the pair behind the head looked up on a second slot table port in every cycle, so that a head that stays has a fresh answer at once.
The repeated lookups went away, but the same cycles were then lost to the push registers:

.. code-block:: text

   FIGURE tests_per_cycle 11.249
   FIGURE tests_per_cycle_all_pairs 11.014

To find what any change at the port could give, we replaced the push registers, the macros and their arbitration in a copy of the RTL with an ideal model that takes every accepted pair at once and hands it to its head buffer in the next cycle.
With the 64 places of a bank queue and its two head buffer places it still blocks behind a full bank, and without a limit it never blocks.

.. list-table::
   :header-rows: 1

   * -
     - present RTL
     - second lookup
     - ideal queues, 66 pairs a bank
     - ideal queues, no limit
   * - tests a cycle
     - 11.237
     - 11.249
     - 11.306
     - 11.160
   * - tests a cycle, every pair sent
     - 11.005
     - 11.014
     - 11.176
     - 11.317
   * - cycles
     - 16,644
     - 16,630
     - 16,526
     - 16,682
   * - pairs sent
     - 13,345
     - 13,355
     - 13,529
     - 14,846
   * - pair port blocked
     - 2,902
     - 2,883
     - 2,588 (2,199 behind a full bank)
     - 132

Without a limit the port takes pairs sooner, before traversal learns of their rays' results, so it sends 1,500 more dead pairs and the figure falls.
No change at the pair port therefore reaches 12 tests a cycle within the bank queue size of the interface.

The feeders are the limit.
Over the 8 x 16,644 feeder cycles of workload-4 a feeder formed a step in 105,444 (79.2%).

.. list-table::
   :header-rows: 1

   * - Feeder cycle without a step
     - RTL
     - ideal queues, 66 pairs a bank
   * - no pair in the feeder or at its queue head
     - 10,682
     - 9,221
   * - step waits for alpha credits or the slot table's hold
     - 4,686
     - 5,578
   * - next pair waits for its ray constants
     - 4,136
     - 4,038
   * - strip row read in flight
     - 3,922
     - 3,958
   * - pair in the lookup or fetch stage only
     - 1,916
     - 1,762
   * - active pair, no row read launched
     - 993
     - 980
   * - next pair waits for its start
     - 815
     - 812
   * - pair at the queue head only
     - 408
     - 359
   * - dead step dropped
     - 150
     - 153

Even with no cycle without a pair, the feeders would need (133,152 - 10,682) / 8 = 15,309 cycles, which is 12.22 tests a cycle, against the 15,586 cycles that 12 allows.
The constants, the read latency and the credits together cost as many feeder cycles as the missing pairs, so the next work is inside the feeder.

Not checked here:

* The second lookup was not kept, so no function check, synthesis or timing was run on it.
* The ideal queues are a model for this measurement only and were not synthesized.
* Every figure comes from one seed of the workload case set, and the instrumented bench and the ideal model were built for this measurement and are not kept in the repository.

workload-6
----------

We then changed the feeder itself, in a copy of the RTL on ``a56f03d``, and measured each step on the workload run.
A monitor in the copy first repeated the counts of workload-5: 105,444 steps, 4,686 cycles of credits and hold, 3,922 of row reads in flight and 150 dead steps.
It also showed that the two-place store of ray constants held back the next conversion request in 39,718 feeder cycles, more than a full prefetch did (17,811), and that a feeder that runs dry after a burst of setup writes waits 8 to 9 cycles for a conversion grant, against about 3 otherwise.

.. list-table::
   :header-rows: 1

   * - Change in the feeder
     - ``tests_per_cycle``
   * - none (``a56f03d``)
     - 11.237
   * - a store place for each of the three prefetched pairs
     - 11.325
   * - and the slot table's hold stops only steps that can give a count event
     - 11.381
   * - and the first prefetched pair starts when its constants are one or two cycles away
     - 11.417
   * - the hold change alone
     - 11.208
   * - prefetch of 4 to 6 pairs with 3 to 6 constant sets (the slot table's late window raised too)
     - 11.399 to 11.627
   * - a pair FIFO of 2 to 16 places ahead of the slot lookup
     - 11.298 to 11.467
   * - all of the above at their largest, the header read yielding to strip reads and a faster lookup
     - 12.062

The three changes kept together reach 11.417 (11.422 over four bench seeds, which move the figure by about 0.02), and add 135 flops to each feeder and 5,820 cells (3.7%) to the synthesized top.
With them the feeders form a step in 80.5% of their cycles, and given a pair in every cycle they would need 15,015 cycles, which is 12.46 tests a cycle.
The rest is pair supply: over some windows one bank's share of the pairs exceeds a feeder's rate and fills its 64-place queue, which blocks the in-order pair port, and in 92.6% of those blocked cycles the full bank's feeder is forming a step.
Only the combination of every change at its largest reached 12, by 0.06, with several times the feeder's storage, so no change inside the feeder meets the goal.
The goal of 12 stays open.

Not checked here:

* The feeder changes were not kept: every bench run passed on the three kept together, but the mutant check's draw over the whole top fell from 27 to 24 of 30, below its bar, because three mutants outside the feeder had been caught only through the timing of two runs that the change shifts.
* No layout, equivalence or gate-level run was made on them, and their timing was read only after synthesis, before repair: the feeders' worst path went from -491 ps to -423 ps, where such figures move by up to 300 ps between runs.
* The monitor and the larger variants were built for this measurement only and are not in the repository.

workload-7
----------

The conversion unit reads the setup store once for every pair that it converts, and setup writes take the same port first, so we checked whether that one port caps the figure.
A counter on the store's enable and write inputs, in an instrumented copy of the bench on ``cb605ed``, gave these figures over the workload runs.

.. code-block:: text

   FIGURE tests_per_cycle 11.237
   PROBE cycles 16819 reads 11932 writes 2048 waiting 1881 request_cycles 40141
   FIGURE tests_per_cycle_all_pairs 11.005
   PROBE cycles 17175 reads 11949 writes 2048 waiting 1861 request_cycles 37853

The port is busy in 83.1% of the cycles of the ``workload`` run, and some feeder waits for a grant in 11.2% of them.
Each conversion yields 15.7 tests, so the port alone would allow 13.4 tests a cycle, and 12 needs it busy in 89.7% of the cycles.
A request waits 3.4 cycles on average, which the three prefetched pairs of a feeder mostly hide.
The store port is therefore close to its limit at the goal but does not set it, and the cause stays as workload-6 gives it.

Not checked here: the probe was built for this measurement only and is not in the repository, and only seed 1 was run.
