Top closure: IR drop, test nets and growth (top-closure-0 to top-closure-2)
===========================================================================

The whole sign-off run top-signoff-2 left three classes open at the top: static IR drop, slew on the static test nets, and routed utilization over the plan's band.
We rebuilt the routed top of the frozen scripts first (top-closure-0, the same netlist and tile views as top-eco-3), and it reproduced top-eco-3: setup -13.2 ps and hold +10.4 ps after the ECO rounds, 254,132 cells.
top-closure-1 had the first grid below and was stopped at global routing.
top-closure-2 has every change of this record and was rebuilt from the power grid stage through detailed routing, where its grid failed.
The grid is therefore back to the frozen one in the scripts, and the other changes stand.
Both ran at 6 threads beside other runs.

Growth after placement
----------------------

The failing line was the floorplan check on the routed top::

    FAIL utilization 65.9% is outside 62% to 65%

We counted the cells that each stage adds by their name prefix and, for hold buffers, by the pins that they end at through buffers.
In top-closure-0 most of the growth after placement was hold buffers, 40,439 in all, and most of those ended at scan inputs.
The rest was the global route stage's setup repair, which resized 38,541 cells for 1,672 um2.

.. list-table:: Cells added after placement
   :header-rows: 1

   * - Kind
     - Tree stage, closure-0
     - Global route, closure-0
     - ECO, closure-0
     - Tree stage, closure-2
     - Global route, closure-2
   * - clock buffers
     - 1,670
     - 0
     - 0
     - 1,358
     - 0
   * - port buffers
     - 649
     - 0
     - 0
     - 652
     - 0
   * - setup and electrical repair (new cells, resized area)
     - 2,740, +622 um2
     - 2,244, +1,672 um2
     - 0, +9 um2
     - 1,308, +295 um2
     - 2,294, +1,628 um2
   * - hold buffers ending at scan inputs (SI)
     - 11,741
     - 7,536
     - 5,124
     - 430
     - 530
   * - hold buffers ending at D pins and their logic
     - 3,235
     - 9,048
     - 651
     - 1,026
     - 1,499
   * - hold buffers ending at SRAM pins
     - 2,372
     - 433
     - 299
     - 1,325
     - 765
   * - hold cells in all (their area)
     - 17,348 (1,429 um2)
     - 17,017 (1,445 um2)
     - 6,074 (447 um2)
     - 2,781 (225 um2)
     - 2,794 (191 um2)

A hold buffer that ends at a scan input and at another pin counts as a scan one, and one that ends at an SRAM and at logic as an SRAM one.

Three causes showed up:

* The chains were stitched by location before the clock tree, so many links joined flops under different leaves of the tree: 6,212 of 35,701 scan inputs were under the 10 ps hold margin at FF right after the tree.
  A link inside one leaf meets hold unaided, with 16 ps of median slack.
* The clock tree is balanced on placement estimates, which read the tree's long spine wires short.
  With global routes the leaves arrive 33 to 137 ps later (69 ps median), unevenly, so the global route stage found 1,943 functional D pins under zero hold that had met it after the tree, and padded them again.
* Hold repair had only buffers to work with, because the kit's delay cells are barred with its other fractional drives, and it padded every end to 10 ps above the 8 ps of uncertainty in the constraints.

The fixes, all in the top's own scripts:

* The clock tree stage deals the core flops out to their chains again once the tree is built, leaf by leaf from west to east, in the same chain lengths and with the same ports and last flops, and each chain still climbs the west half of its strip and comes down the east half.
  The chains now step between leaves 2,119 times in all.
* Hold repair may use the delay cells (HB1 to HB4), which give more delay for their area than a buffer.
* The hold margin is 5 ps.
  Sign-off read the routed top's hold within 0.4 ps of the router in top-signoff-2, and flat timing across both levels 1.8 ps below sign-off, so 5 ps still covers both.

We judged each step at global routing, from the same placed database of top-closure-0 where possible:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers, tree stage
     - Hold buffers, global route stage
     - Utilization after global route
     - Setup WNS / TNS at global route (ps)
   * - top-closure-0
     - 17,348
     - 17,017
     - 65.7%
     - -59.3 / -9,599
   * - chains by leaf
     - 6,835
     - 13,484
     - 65.0%
     - -71.6 / -24,526
   * - chains by leaf, delay cells, 5 ps margin, test net repair
     - 2,543
     - 3,220
     - 63.7%
     - -18.8 / -755
   * - top-closure-2 (also M5 straps at 2.7 um)
     - 2,781
     - 2,794
     - 64.2%
     - -66.1 / -19,665

Setup at global routing moves by tens of ps between placements of the same netlist, so the last column says little about any one change.
The third row is the scripts as they now stand, with the frozen grid: 219,633 standard cells at 63.7% by the floorplan check, and 8.3% of the die over what detailed routing can fill, against 8.4% in top-closure-0.

With all three changes the top gained 5,575 hold cells after placement, against 40,439, and had 220,466 standard cells at 64.1% after global routing by the floorplan check's own count, against 248,037 at 65.6% in top-closure-0.
What is left of the growth is mostly the global route stage's setup repair, which still resized about 44,000 cells for 1,628 um2.

Setup ends behind hold cells
----------------------------

At global routing we listed the setup paths that miss and summed the delay of hold cells along each.
In top-closure-0, 155 of 1,246 failing ends would meet without their hold cells, and in top-closure-2, 173 of 1,423.
Nearly all are port paths: ``fill_valid`` into ``u_fill.wr_data`` (87), ``ray_valid`` into ``u_ray_in`` (36), and ``u_fill.wr_data`` into the leaf banks of feeders 6 and 7 (32).
Their hold cells sit on the D pin that the short path from ``fill_data`` shares with the long path from ``fill_valid``.
Of the hold cells on these paths, 272 of 293 were added by the global route stage itself, not by the tree stage.
This was not mended, so setup still loses to hold repair on those port paths.

Slew on the test nets
---------------------

Sign-off's line in top-signoff-2::

    slew/func/SS: 8 pins over; worst _249037_/A2 0.4942 ns (at most 0.32)

The constraints hold ``test_mode`` low in the flow, so ``repair_design`` never saw its net or the inverted copy that one ``INVx1`` drives to the reset synchronizers' bypass muxes.
``scan_en`` is left free in the flow and had its buffer tree already.
A new check (``make check-test-nets-top``, ``checks/test_nets.tcl``) follows both ports through buffers and inverters, lifts their constants, and holds every pin to the slew and load limits at SS.
On top-closure-0 after the ECO rounds it fails on the same eight pins::

    _249037_/A2      limit 320.0 value 525.5 slack -205.5
    _177400_/Y       limit 320.0 value 513.2 slack -193.2
    FAIL 8 slew or capacitance misses on the test nets

The top's placement stage now has its own script (``flow/top_place.tcl``), which lifts the constant on ``test_mode`` for ``repair_design`` and reads the constraints again before timing repair.
Repair put four buffers on the port's net and three behind the inverter.
On top-closure-2 the check passes on the placed database and at global routing (2,672 nets and 42,131 pins at global routing, estimated wires).

The tile has no ``test_mode`` port, and its flow leaves ``scan_en`` free, so its tree was built by the ordinary repair.
The check passes on the routed tile (``build/rtu_tile/final``, 276 nets, 5,867 pins, extracted), so the tile was not changed.

Static IR drop
--------------

Sign-off's lines in top-signoff-2::

    drop/VDD: 3.1856 % (at most 1.5), 22.3 mV at clkbuf_10_0_0_clk (14.04, 168.75)
    drop/VSS: 2.2703 % (at most 1.5), 15.9 mV at clkbuf_leaf_144_clk (82.674, 106.92)

The budget of the top is now 1.7%.
The tile's drop came down when its rails were tapped densely into M5 by stacked vias, and the top already used stacked vias from M2 to M5, but at 10.8 um.
We judged grids on the placed and globally routed top of top-closure-0, with the grid stripped and built anew in a scratch session and the drop computed by the router's own static analysis, fed on the M9 straps.
That analysis gets its power from default switching activity, not from the workload, so its figures are larger than sign-off's and only the ratios count.

.. list-table:: Worst drop on VDD by region, router's analysis at global routing (mV)
   :header-rows: 1

   * - Grid
     - West end
     - West edge strip
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - East end
     - Wire length at global route
   * - M5, M6 and M7 at 10.8 um (as frozen)
     - 104.9
     - 54.7
     - 72.7
     - 25.3
     - 23.9
     - 22.6
     - 16.6
     - 3,269,122 um
   * - M5 at 5.4 um
     - 65.8
     - 24.2
     - 43.6
     - 15.2
     - 13.8
     - 11.4
     - 8.5
     - not tried
   * - M5 and M6 at 5.4 um
     - 48.7
     - 15.2
     - 30.7
     - 10.7
     - 8.0
     - 8.2
     - 6.5
     - 3,303,921 um
   * - M5 at 5.4 um, M6 at 5.4 um and 0.16 um wide
     - 56.1
     - 18.1
     - 34.7
     - 12.3
     - 9.4
     - 9.5
     - 7.3
     - 3,282,417 um
   * - M5 at 2.7 um
     - 47.8
     - 11.8
     - 28.3
     - 11.1
     - 9.1
     - 9.0
     - 5.0
     - 3,284,720 um

The west edge strip is the cells within 20 um of the west edge, where sign-off found its worst point.
The west end's own worst point lies over the setup unit's adders north of the setup store, which the default activity overrates: sign-off does not name it.

top-closure-1 took the grid with M5 and M6 at 5.4 um (M6 0.16 um wide).
Its placement had to spread the logic for the horizontal tracks that the M6 straps took: the placed wire grew from 2,286,980 um to 2,395,103 um, and setup at global routing fell to -65.5 ps with TNS -21.7 ns.
We stopped it there and took M5 at 2.7 um with M6 and M7 as before (top-closure-2), which left placement unchanged (2,286,138 um).
On the layout of top-closure-2 at global routing the same analysis reads 2.3 to 4.8 times less drop than on top-closure-0:

.. list-table:: Worst drop by region, router's analysis at global routing (mV)
   :header-rows: 1

   * - Region
     - VDD, closure-0
     - VDD, closure-2
     - VSS, closure-0
     - VSS, closure-2
   * - west end
     - 104.9
     - 45.5
     - 103.2
     - 46.1
   * - west edge strip
     - 54.7
     - 11.4
     - 23.5
     - 10.3
   * - column 0
     - 72.7
     - 32.9
     - 68.1
     - 32.0
   * - column 1
     - 25.3
     - 10.1
     - 23.3
     - 8.8
   * - column 2
     - 23.9
     - 9.3
     - 23.5
     - 8.8
   * - column 3
     - 22.6
     - 8.1
     - 22.3
     - 7.6
   * - east end
     - 16.6
     - 6.1
     - 8.3
     - 6.7

Detailed routing did not accept the denser straps.
Each M5 strap lands a stack of vias on every rail of its net, and four times as many stacks take that many more M3 and M4 tracks.
top-closure-0 went from 56,089 router violations after the first round to 0 after the 25th, in 3,160 s, while top-closure-2 went from 91,322 to 1,619 after the 12th and then stalled::

    [WARNING DRT-9910] 1705 violations are left after 13 rounds; this call does not close the route.

Of the 1,641 markers in its report, 1,593 lie between x 250 and 350 um and y 150 and 250 um, the spine's centre around the arbiter and slot table, which global routing had already named its tightest area (127% of what detailed routing can fill).
Most are end-of-line keep-outs, shorts and spacing on M4, M6 and M2, and 303 involve VDD or VSS.
We took the grid out of the scripts again and stopped the ECO stage of top-closure-2.
The next grid to try is M5 at 5.4 um, which halves the via stacks of this one and cut the estimated drop by 1.6 to 2.3 times, or dense M5 outside the spine's centre only.
Neither has been routed.

Routed result of top-closure-2
------------------------------

top-closure-2 was measured on its detailed route, before the ECO stage, with the M5 grid and its router violations.
The growth, test net and hold figures do not depend on the grid; setup does, through the placement and the routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-closure-0
     - top-closure-2
   * - standard cells, routed (before ECO)
     - 248,037
     - 220,466
   * - utilization, routed (floorplan check)
     - 65.6%, 65.9% after the ECO (FAIL)
     - 64.1% (PASS)
   * - hold cells after placement
     - 40,439 with the ECO
     - 5,575 before the ECO
   * - hold at FF after detailed routing
     - +3.9 ps (margin 10 ps)
     - +7.3 ps (margin 5 ps)
   * - setup at SS after detailed routing, WNS / TNS
     - -44.8 ps / -4,145 ps
     - -60.9 ps / -9,389 ps
   * - router violations
     - 0
     - 1,705
   * - test nets at SS, extracted (check-test-nets-top)
     - FAIL, 8 pins, worst 525.5 ps
     - PASS
   * - scan shift at global routing (check-scan-shift-top)
     - not run
     - PASS, 176 of 176 chains, longest 452 flops

Not checked
-----------

* Sign-off's ir check could not be run here.
  On top-closure-0 it stopped after 2,187 s, once the workload's power was computed, because it takes the tiles' power from the tile's own sign-off report (``build/signoff/rtu_tile/report.json``), which no build here had::

      error run: macro.report: there is no file build/signoff/rtu_tile/report.json

  Every drop figure above is therefore the router's estimate, and ``rtu_top:ir`` remains open.
* Sign-off's electrical check was not run on a layout with these changes.
* The frozen grid has not been routed with the other changes, so neither routed utilization, setup nor router violations are known for the scripts as they now stand.
  We expect detailed routing there to be no harder than in top-closure-0, which had 28,000 more cells on the same grid.
* The ECO stage, the final database, GDS and flat timing were not run on top-closure-2, so hold after the ECO, the last setup and the cells that the ECO adds are unknown.
* Setup lost to hold repair on the port paths above is not mended.
* Hold repair in the shared ECO script still has only buffers, and the tile was not rebuilt.

Closure layout (top-closure-3)
------------------------------

top-closure-3 is the top of commit ``35a008c``, built from synthesis to GDS at 8 threads: the scripts above with M5 at 5.4 um, the three RTL changes after the freeze (``top_rtl_1.rst`` to ``top_rtl_3.rst``), and the ECO stage with a setup margin.
Sign-off's extraction read the routed top of top-signoff-2 8 ps slower than the router's own, so the ECO stage now repairs setup to 10 ps above zero.
The same margin in the tree and global route stages made global routing worse (-34.6 ps and TNS -1,244 ps, against -8.7 ps and -48 ps without it, on otherwise equal scripts), so it stands in the ECO stage alone.
Its first build left 2,031 nets open: the second ECO round changed no cell, but repair had dropped the wires of the nets it tried, and the script only rerouted nets with a changed cell or pin.
The ECO stage now also reroutes every net that had wires before the round and has none after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-closure-0 (as top-eco-3)
     - top-closure-3
   * - synthesized cells
     - 152,685
     - 156,094
   * - placed cells, setup at placement
     - 214,034, -19.8 ps
     - 209,917, -2.8 ps
   * - global route, setup WNS / TNS, hold
     - -59.3 / -9,599 ps, not read
     - -29.4 / -903 ps, +9.0 ps
   * - detailed route, setup WNS / TNS, hold
     - -44.8 / -4,145 ps, +3.9 ps
     - -9.2 / -116 ps, +4.6 ps
   * - detailed route run time, 8 threads
     - 3,160 s
     - 173 s
   * - after the ECO rounds (router)
     - -13.2 / -753 ps, hold +10.4 ps
     - -6.1 / -102 ps, hold +10.1 ps
   * - standard cells, routed
     - 254,132
     - 217,751
   * - routed utilization (check-floorplan-top)
     - 65.9% (FAIL)
     - 63.3% (PASS)
   * - feeder registers over 32 sinks (check-fanout-top)
     - 30, at most 49 (FAIL)
     - 0, at most 32 (PASS)
   * - test nets (check-test-nets-top)
     - 8 pins over, 525.5 ps (FAIL)
     - PASS
   * - die
     - 609.660 x 304.830 um
     - 611.280 x 305.640 um (186,832 um2, goal 197,000)

The die grew with the synthesized area of the RTL changes, because the floorplan sizes the core from it.
Routing took a twentieth of the time, because the top has 36,000 fewer cells and the spine's centre is no longer packed with hold buffers.

The grid of top-closure-3 (M5 at 5.4 um) was then judged by sign-off's own drop analysis in top-signoff-3: 1.681% on VDD and 1.672% on VSS against 1.7%, both at the west pair queue SRAM, with the west end at 7.5 mV and the worst clock buffer no longer the worst point (``runs/top_signoff_3.rst``).
