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
