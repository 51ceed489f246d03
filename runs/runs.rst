Runs
====

Every run below was made on this machine at 4 to 8 threads, except workload-4 at 3. The tile runs and top-place-1 and top-place-2 use the RTL of commit ``aba794b``, and the later top runs the commit that their record names; tile-route-3, tile-signoff-3, top-place-4, top-route-2, top-eco-3, top-signoff-2 and workload-3 use ``930c970``. tile-signoff-5 uses ``d836a37``, whose tile is that of ``930c970``, workload-4 ``f9be69a``, top-closure-3 and top-signoff-3 ``35a008c``, top-closure-4 and top-signoff-4 ``83e3cbb``, top-closure-5 and top-signoff-5 ``579e864``, tile-signoff-6 ``cd1dbc1``, and workload-5 the RTL of ``cd1dbc1``. Workload-4 uses the frozen RTL of ``c2d4674``. top-repair-11, tile-signoff-8, top-signoff-9 and top-signoff-10 use ``cb08412``, and tile-signoff-9 and top-signoff-11 ``3fabea1``, whose RTL, constraints, scripts and layouts are those of ``cb08412``.
Slacks are the flow's own at SS for setup and FF for hold, except for sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - tile-place-1
     - rtu_tile
     - placement
     - +31.3
     - 0
     - not timed
     - not routed
     - not routed
     - 33,274
     - ``tile_place_1.rst``
   * - tile-route-1
     - rtu_tile
     - GDS and views
     - +21.9
     - 0
     - +4.2
     - 0
     - 0
     - 37,246
     - ``tile_route_1.rst``
   * - tile-signoff-1
     - rtu_tile
     - whole sign-off
     - +27.0
     - 0
     - +4.0
     - 0
     - 0
     - 37,246
     - ``tile_route_1.rst``
   * - tile-route-2
     - rtu_tile
     - GDS and views
     - +17.9
     - 0
     - +3.2
     - 0
     - 0
     - 37,917
     - ``tile_signoff_2.rst``
   * - tile-signoff-2
     - rtu_tile
     - whole sign-off
     - +21.9
     - 0
     - +1.6
     - 0
     - 0 router, 1 deck
     - 37,917
     - ``tile_signoff_2.rst``
   * - top-place-1
     - rtu_top
     - placement
     - -358.2
     - -361,521
     - not timed
     - not routed
     - not routed
     - 194,475
     - ``top_place.rst``
   * - top-place-2
     - rtu_top
     - placement
     - -215.2
     - -51,490
     - not timed
     - not routed
     - not routed
     - 207,352
     - ``top_place.rst``
   * - tile-route-3
     - rtu_tile
     - GDS and views
     - +17.9
     - 0
     - +8.9
     - 0
     - 0
     - 37,917
     - ``tile_signoff_2.rst``
   * - tile-signoff-3
     - rtu_tile
     - whole sign-off
     - +20.4
     - 0
     - +4.8
     - 0
     - 0 router, 0 deck
     - 37,917
     - ``signoff.csv``
   * - top-place-3
     - rtu_top
     - placement
     - -30.8
     - -5,047
     - not timed
     - not routed
     - not routed
     - 208,409
     - ``top_place.rst``
   * - top-place-4
     - rtu_top
     - placement
     - -19.8
     - -216
     - not timed
     - not routed
     - not routed
     - 214,034
     - ``top_place.rst``
   * - top-route-1
     - rtu_top
     - detailed route
     - -116.5
     - -22,487
     - -0.1
     - 0
     - 0
     - 254,391
     - ``top_route.rst``
   * - top-route-2
     - rtu_top
     - GDS
     - -28.9
     - -3,168
     - +7.6
     - 0
     - 0
     - 253,346
     - ``top_route.rst``
   * - tile-signoff-4
     - rtu_tile
     - whole sign-off, SIGNOFF PASS
     - +20.4
     - 0
     - +4.8
     - 0
     - 0
     - 37,917
     - ``top_signoff.rst``
   * - tile-signoff-5
     - rtu_tile
     - whole sign-off on the shared-out limits, SIGNOFF PASS
     - +20.4
     - 0
     - +4.8
     - 0
     - 0
     - 37,917
     - ``tile_signoff_5.rst``
   * - top-eco-3
     - rtu_top
     - GDS after two ECO rounds
     - -13.2
     - -753
     - +10.4
     - 0
     - 0
     - 254,132
     - ``top_route.rst``
   * - top-signoff-2
     - rtu_top
     - whole sign-off of top-eco-3
     - -21.6
     - -1,682
     - +10.0
     - 0
     - 0 router, 0 deck on 379 of 1,891 windows
     - 254,132
     - ``top_signoff.rst``
   * - top-closure-3
     - rtu_top
     - GDS after two ECO rounds
     - -6.1
     - -102
     - +10.1
     - 0
     - 0
     - 217,751
     - ``top_closure.rst``
   * - top-signoff-3
     - rtu_top
     - every sign-off check but the deck DRC, on top-closure-3
     - -8.9
     - -164
     - +7.8
     - 0
     - 0 router, deck not run
     - 217,751
     - ``top_signoff_3.rst``
   * - top-closure-4
     - rtu_top
     - GDS after two ECO rounds
     - +10.0
     - 0
     - +5.8
     - 0
     - 0
     - 218,192
     - ``top_closure_4.rst``
   * - top-closure-5
     - rtu_top
     - GDS after the port ECO stage on top-closure-4
     - +10.2
     - 0
     - +10.0
     - 0
     - 0
     - 218,535
     - ``top_closure_5.rst``
   * - top-signoff-5
     - rtu_top
     - whole sign-off of top-closure-5, recorded; its clock, SDC and exception audit timed out
     - +4.5
     - 0
     - +9.8
     - 0
     - 0 router, 0 deck on 385 of 1,922 windows
     - 218,535
     - ``top_signoff_5.rst``
   * - top-signoff-6
     - rtu_top
     - whole sign-off of top-closure-5 again at patience 6, recorded; SIGNOFF OPEN, only the throughput goal open
     - +4.5
     - 0
     - +9.8
     - 0
     - 0 router, 0 deck on 385 of 1,922 windows
     - 218,535
     - ``top_signoff_6.rst``
   * - tile-signoff-6
     - rtu_tile
     - whole sign-off of the tile of tile-signoff-5, recorded
     - +20.4
     - 0
     - +4.8
     - 0
     - 0
     - 37,917
     - ``top_signoff_4.rst``
   * - top-signoff-4
     - rtu_top
     - whole sign-off of top-closure-4, recorded
     - +4.9
     - 0
     - +9.8
     - 0
     - 0 router, 0 deck on 385 of 1,922 windows
     - 218,192
     - ``top_signoff_4.rst``
   * - tile-signoff-7
     - rtu_tile
     - ``make signoff`` after a rebuild into an empty build folder, recorded; SIGNOFF PASS
     - +20.4
     - 0
     - +4.8
     - 0
     - 0
     - 37,917
     - ``closing_signoff.rst``
   * - top-signoff-7
     - rtu_top
     - ``make signoff`` after a rebuild into an empty build folder, recorded; SIGNOFF OPEN, only the throughput goal open
     - +4.5
     - 0
     - +9.8
     - 0
     - 0 router, 0 deck on 385 of 1,922 windows
     - 218,535
     - ``closing_signoff.rst``
   * - workload-4
     - bench
     - RTL
     - 11.237 tests a cycle (11.005 with every pair sent)
     -
     -
     -
     -
     -
     - ``workload.rst``
   * - workload-5
     - bench
     - RTL, instrumented
     - 11.249 with a second slot lookup at the pair port, 11.306 with ideal bank queues
     -
     -
     -
     -
     -
     - ``workload.rst``
   * - workload-6
     - bench
     - RTL, changed feeder
     - 11.417 with three feeder changes, 12.062 with every change at its largest
     -
     -
     -
     -
     -
     - ``workload.rst``
   * - top-function-1
     - rtu_top
     - function checks on ``b763525``
     - mutants 29 of 30 and 15 of 20, coverage 99.3% and 97.4%
     -
     -
     -
     -
     -
     - ``bench_survivors.rst``
   * - tile-function-1
     - rtu_tile
     - function checks on ``b763525``
     - mutants 28 of 30 and 14 of 20, coverage 100%
     -
     -
     -
     -
     -
     - ``bench_survivors.rst``
   * - tile-function-2
     - rtu_tile
     - function checks on ``c6a983a``, with the tile bench
     - mutants 28 of 30 and 19 of 20 (14 of 20 by the top-level bench alone), coverage 100%
     -
     -
     -
     -
     -
     - ``bench_survivors.rst``
   * - top-function-2
     - rtu_top
     - function checks on ``84bff36``
     - bench 36.9 s (was 62.9 s), mutants 29 of 30 and 15 of 20, coverage 99.3% and 97.5%
     -
     -
     -
     -
     -
     - ``bench_time.rst``
   * - tile-function-3
     - rtu_tile
     - function checks on ``84bff36``
     - bench 31.0 s (was 56.2 s), mutants 28 of 30 and 19 of 20, coverage 100%
     -
     -
     -
     -
     -
     - ``bench_time.rst``
   * - workload-7
     - bench
     - RTL of ``cb605ed``, store probe
     - 11.237, setup store port busy 83.1% of cycles (89.7% needed at 12)
     -
     -
     -
     -
     -
     - ``workload.rst``
   * - top-function-3
     - rtu_top
     - function checks on ``4e47566``
     - bench 35.1 s, mutants 29 of 30 and 15 of 20, coverage 99.5% and 97.9%, workload 11.547
     - 
     - 
     - 
     - 
     - 
     - ``repairs_1_0.rst``
   * - tile-function-4
     - rtu_tile
     - function checks on ``4e47566``, with the tile bench
     - bench 33.6 s, mutants 28 of 30 and 19 of 20, coverage 100%
     - 
     - 
     - 
     - 
     - 
     - ``repairs_1_0.rst``
   * - top-repair-1
     - rtu_top
     - ECO stages, RTL of ``39dbee8``
     - +7.8
     - 0
     - +9.4
     - 0
     - 0
     - 
     - ``repairs_1_0.rst``
   * - top-repair-2
     - rtu_top
     - detailed route stopped, RTL of ``b347547``
     - -39.2 at global route
     - -4,732
     - 
     - 
     - 
     - 
     - ``repairs_1_0.rst``
   * - top-repair-3
     - rtu_top
     - ECO stages, RTL of ``9784ae6``
     - +1.6
     - 0
     - +10.4
     - 0
     - 0
     - 
     - ``repairs_1_0.rst``
   * - top-repair-4
     - rtu_top
     - ECO stages, RTL of ``b56f991``
     - -63.1
     - -5,396
     - +10.2
     - 0
     - 0
     - 
     - ``repairs_1_0.rst``
   * - top-repair-5
     - rtu_top
     - ECO stages, RTL of ``4e47566``, later leaves for every result capture register
     - -51.5
     - -6,529
     - +9.7
     - 0
     - 0
     - 213,740 routed
     - ``repairs_1_0.rst``
   * - top-repair-6
     - rtu_top
     - ECO stages, as top-repair-5 with synthesis at high effort
     - -66.0
     - -17,802
     - +9.4
     - 0
     - 0
     - 156,823 synthesized
     - ``repairs_1_0.rst``
   * - top-repair-7
     - rtu_top
     - detailed route stopped, as top-repair-5 with threshold swaps in two more repairs
     - -95.0
     - -33,962
     - 
     - 
     - 
     - 
     - ``repairs_1_0.rst``
   * - top-repair-8
     - rtu_top
     - ECO stages, as top-repair-5 with skew on purpose in the clock tree
     - -77.5
     - -2,739
     - +8.2
     - 0
     - 0
     - 
     - ``repairs_1_0.rst``
   * - top-repair-9
     - rtu_top
     - GDS and views, ``2b83726``: skew on purpose, later leaves for result_data alone
     - -26.0
     - -3,939
     - +8.3
     - 0
     - 0
     - 
     - ``repairs_1_0.rst``
   * - top-repair-10
     - rtu_top
     - ECO stages, top-repair-9 with synthesis at high effort, fanout check failed
     - -35.0
     - -1,170
     - +9.5
     - 0
     - 0
     - 156,823 synthesized
     - ``repairs_1_0.rst``
   * - top-repair-11
     - rtu_top
     - GDS and views, ``cb08412``: ``rst_n`` asynchronous in synthesis
     - +5.8
     - 0
     - +8.9
     - 0
     - 0
     - 222,455 routed
     - ``repairs_1_0.rst``
   * - top-signoff-8
     - rtu_top
     - sign-off's slack and crossings checks on top-repair-9
     - -23.9
     - -2,361
     - +8.1
     - 0
     - 0
     -
     - ``repairs_1_0.rst``
   * - tile-signoff-8
     - rtu_tile
     - ``make signoff`` on ``cb08412``, recorded; SIGNOFF PASS
     - +20.4
     - 0
     - +4.8
     - 0
     - 0
     - 37,917
     - ``repairs_1_0.rst``
   * - top-signoff-9
     - rtu_top
     - ``make signoff`` on ``cb08412`` (top-repair-11), recorded; SIGNOFF FAIL, only on the two setup rows of the pending list, which nothing failed
     - +6.0
     - 0
     - +8.8
     - 0
     - 0 router, 0 deck on 385 of 1,922 windows
     - 222,455
     - ``repairs_1_0.rst``
   * - top-signoff-10
     - rtu_top
     - sign-off's slack check alone on top-repair-11 with those rows removed; PASS
     - +6.0
     - 0
     - +8.8
     - 
     - 
     - 
     - ``repairs_1_0.rst``
   * - tile-signoff-9
     - rtu_tile
     - ``make signoff`` on ``3fabea1``, recorded; SIGNOFF PASS
     - +20.4
     - 0
     - +4.8
     - 0
     - 0
     - 37,917
     - ``repairs_1_0.rst``
   * - top-signoff-11
     - rtu_top
     - ``make signoff`` on ``3fabea1`` (top-repair-11) with the current pending list, recorded; SIGNOFF OPEN, the throughput goal alone open
     - +6.0
     - 0
     - +8.8
     - 0
     - 0 router, 0 deck on 385 of 1,922 windows
     - 222,455
     - ``repairs_1_0.rst``
   * - top-rtl-1
     - rtu_top
     - synthesis and function checks
     - not timed
     -
     -
     -
     -
     - 156,359 synthesized
     - ``top_rtl_1.rst``
   * - top-closure-0
     - rtu_top
     - GDS (frozen scripts, as top-eco-3)
     - -13.2
     - -753
     - +10.4
     - 0
     - 0
     - 254,132
     - ``top_closure.rst``
   * - top-closure-1
     - rtu_top
     - global route (M5 and M6 straps at 5.4 um)
     - -65.5
     - -21,652
     - +7.9
     - 0
     - not routed
     - 216,926
     - ``top_closure.rst``
   * - top-closure-2
     - rtu_top
     - detailed route (M5 straps at 2.7 um), ECO stopped
     - -60.9
     - -9,389
     - +7.3
     - 0
     - 1,705 router
     - 220,487
     - ``top_closure.rst``
   * - top-rtl-2
     - rtu_top
     - synthesis and function checks
     - not timed
     -
     -
     -
     -
     - 156,212 synthesized
     - ``top_rtl_2.rst``
   * - top-rtl-3
     - rtu_top
     - synthesis and function checks
     - not timed
     -
     -
     -
     -
     - 156,094 synthesized
     - ``top_rtl_3.rst``
   * - workload-3
     - bench
     - RTL
     - 11.005 tests a cycle
     -
     -
     -
     -
     -
     - ``workload.rst``
   * - workload-1
     - bench
     - RTL
     - 9.375 tests a cycle
     -
     -
     -
     -
     -
     - ``workload.rst``
   * - workload-2
     - bench
     - RTL
     - 10.941 tests a cycle
     -
     -
     -
     -
     -
     - ``workload.rst``
