Tile to GDS and first sign-off (tile-route-1, tile-signoff-1)
=============================================================

The tile went from placement through the clock tree, global and detailed routing on M1 to M6, fill, the GDS merge and the one-corner views.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - 7_place
     - +31.3
     -
     -
     -
     - 33,274
     - 64.6%
   * - 8_cts
     - +19.9
     - +10.0
     -
     -
     - 36,619
     - 68.6%
   * - 9_global_route
     - +20.3
     - +10.1
     - 0
     -
     - 37,246
     - 69.0%
   * - 10_route
     - +21.9
     - +4.2
     -
     - 0
     - 37,246
     - 69.0%

The tree reached the flops in 162 to 222 ps with the 5% derates, against the plan's 250 ps inside the tile.
Hold repair added about 3,100 buffers, mostly on scan links.

The whole sign-off run (9 min 46 s) passed 21 checks, among them slack, clocks, electrical, sdc, constrained, routing, drc, lvs, equiv, rtl, structure and power::

    setup_slack_func_SS_ns 0.027    hold_slack_func_FF_ns 0.004
    clock_latency_ns 0.182          clock_skew_ns 0.012
    utilisation_pct 69.0            router_violations 0
    ir/drop/VDD  fail  2.6924 % (at most 1), 18.8 mV at clkbuf_leaf_1__05274_ (43.74, 9.45)

It failed on the static drop (2.69% against the tile's 1.0% share) and on the record of figures.
The bench, coverage, mutant and gate-level items failed with it because the spine RTL did not yet pass every bench run, and they pass on the function run of this commit.
The drop is spread over the middle of the tile, fed from the 36 M6 pin shapes, so the grid needs denser M5 and M6 straps; that change is not made yet.
The sign-off run was made before the last script edits, which rebuilt a byte-identical final DEF and views.

A first try at the drop made the M3 straps four times as dense (2.7 um pitch) and the M4 straps twice (5.4 um), in a scratch copy.
Routing then left 5 DRC violations after 3 overflowing gcell edges, and the setup slack fell to +7.5 ps, so the change was not kept and the drop was not measured on it.
