Lane stage slacks of the routed tile (tile-signoff-5)
=====================================================

The stage check timed the routed tile of the hand-off build at SS in the functional mode, on the router's extraction with propagated clocks.
``make views`` keeps its report as ``build/views/lane_stages.rpt``, headed by the database that it timed.
The closing run's ``make views`` timed a rebuilt database with the same SHA-256 and gave the same figures (``closing_signoff.rst``).
Every stage of both lanes has registers and a constrained path, and the worst setup slacks of the ten stages spread over 7.4 ps against the limit of 100 ps::

    database build/rtu_tile/final.odb written 2026-12-24 03:25 UTC, sha256 d82c215d5905527c
    stage   registers   slack ps  worst endpoint
    s3            344       17.3  u_lane0.s3_u_high[18]$_DFF_P_/D
    s4            402       24.7  u_lane0.s4_v[27]$_DFF_P_/D
    s8            476       17.3  u_lane1.s8_near[25]$_DFF_P_/D
    spread 7.4 ps (limit 100 ps)
    PASS stage balance check

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Worst setup slack (ps)
   * - s1
     - 324
     - 18.9
   * - s2
     - 482
     - 21.1
   * - s3
     - 344
     - 17.3
   * - s4
     - 402
     - 24.7
   * - s5
     - 484
     - 21.7
   * - s6
     - 514
     - 17.8
   * - s7
     - 520
     - 20.5
   * - s8
     - 476
     - 17.3
   * - s9
     - 434
     - 21.3
   * - s10
     - 170
     - 17.9

.. list-table::
   :header-rows: 1

   * - Run
     - Worst stage
     - Best stage
     - Spread
   * - tile-route-3
     -
     -
     - 5.2 ps
   * - tile-signoff-5
     - 17.3 ps (s3, s8)
     - 24.7 ps (s4)
     - 7.4 ps

The spread stays far inside its limit, with s4 the easiest stage and s3 and s8 the hardest. The tile was rebuilt from the same scripts and RTL as tile-route-3, and we have not traced why that run read 5.2 ps.
The figures rest on the router's extraction, which read an earlier tile 1 to 2 ps worse than sign-off's. This layout passed its whole sign-off in tile-signoff-5, with +20.4 ps of setup at SS.
