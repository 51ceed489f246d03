Tile power grid and second sign-off (tile-route-2, tile-signoff-2)
==================================================================

The first whole sign-off of the tile failed on static IR drop, against the tile's share of 1.0%::

    ir/drop/VDD  fail  2.6924 % (at most 1), 18.8 mV at clkbuf_leaf_1__05274_ (43.74, 9.45)
    ir/drop/VSS  fail  2.6294 % (at most 1), 18.4 mV at clkbuf_leaf_1__05283_ (74.628, 9.72)

Sign-off feeds each supply net over its 36 pin shapes on M6, and these cover the whole length of the net's twelve M6 straps.
The M6 straps therefore carry no current along their length, and the whole drop builds up below M6.
In that grid the rails reached M5 only through M3 straps and M4 straps, both at a pitch of 10.8 um.
Each M3 strap collected 10.8 um of rail and carried it up to 5.4 um to the next M4 strap, and each of the 72 crossings of a net's M3 and M4 straps passed about 0.4 mA through a two-cut V3 array.

Diagnosis
---------

We solved the routed grid of tile-route-1 again at the instance power of the sign-off run, each time with one layer's resistance set to nearly zero.
The drop that disappears is that layer's share.
The first row is the unchanged grid, and it gives sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Average drop (mV)
     - Worst drop (mV)
   * - none
     - 10.8
     - 18.8
   * - M1 and M2 rails
     - 10.3
     - 12.9
   * - V1
     - 10.4
     - 15.2
   * - V2
     - 10.7
     - 18.2
   * - M3 straps
     - 8.2
     - 13.0
   * - V3
     - 7.3
     - 14.6
   * - M4 straps
     - 8.6
     - 15.9
   * - V4
     - 10.2
     - 18.1
   * - M5 straps
     - 9.8
     - 17.6

M3, V3 and M4 held about 8 of the 10.8 mV of average drop.
The worst points lie in the rows where the clock leaf buffers cluster, where the rails add their own share.
Denser M3 and M4 straps (2.7 and 5.4 um) had already cost routing in a trial, with 5 router violations.

Fix
---

The tile's grid now has no straps on M3 and M4.
Every rail joins each M5 strap that it crosses through a stacked via (V2, V3 and V4), so no cell is more than 2.7 um of rail from a tap.
M5 and M6 keep their pitch of 5.4 um.
On the routed tile of tile-route-1 this grid read 0.48% of drop, and 0.87% with the M5 straps at 10.8 um, which leaves too little margin, so the pitch stays at 5.4 um.

tile-route-2 rebuilt the tile from the power grid stage on, at 4 threads and with the tile RTL unchanged since ``aba794b``.
It routed with no router violation and no overflow after repair, at +17.9 ps of setup slack (SS) and +3.2 ps of hold slack (FF) by the flow's own timing.
Placement came out slightly different, and the clock tree grew from 307 to 486 buffers, which raised its insertion delay by about 26 ps.

The sign-off run tile-signoff-2 (23 min 52 s at 4 cores) passed 24 checks, failed drc and mutants, and left record open.
Its testbench items ran on the top RTL of commit ``df56a73``::

    ir/drop/VDD  pass  0.36129 % (at most 1), 2.53 mV at clkbuf_leaf_18_clk (48.33, 5.67)
    ir/drop/VSS  pass  0.448 % (at most 1), 3.14 mV at clkbuf_leaf_4__05276_ (47.196, 5.4)
    setup/func/SS  0.021893 ns, u_lane0.s9_piece[17]$_DFF_P_/QN to u_lane0.s10_hit$_DFF_P_/D
    hold/func/FF   0.001636 ns, scan_in[1] to in_meta[2]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * -
     - tile-signoff-1
     - tile-signoff-2
   * - Static drop, VDD
     - 2.69% (18.8 mV)
     - 0.36% (2.5 mV)
   * - Static drop, VSS
     - 2.63% (18.4 mV)
     - 0.45% (3.1 mV)
   * - Power on the workload (TT)
     - 21.2 mW
     - 25.7 mW
   * - Clock power
     - 3.3 mW
     - 4.7 mW
   * - Setup slack, SS
     - +27.0 ps
     - +21.9 ps
   * - Hold slack, FF
     - +4.0 ps
     - +1.6 ps
   * - Clock insertion delay, SS
     - 182 ps
     - 208 ps
   * - Placed cells, fill and taps aside
     - 36,314
     - 36,985
   * - Cell area
     - 5,369 um2
     - 5,460 um2
   * - Utilization
     - 69.0%
     - 70.2%
   * - Router violations
     - 0
     - 0
   * - Judged DRC markers
     - 0
     - 1

The power rose because the current RTL keeps the lanes busier on the workload (10.94 tests a cycle, against 9.39 before) and because of the larger clock tree.
The drop stays under half of the limit at that power.
The hold slack at FF is thin on the scan input ``scan_in[1]``, and the top's flat timing must be read against it.

Feed points
-----------

Sign-off feeds the tile along the whole length of its M6 pin straps.
At the top, the M7 straps (10.8 um pitch, 0.544 um wide) meet the tile's M6 straps only where they cross, so current also flows along the tile's M6, which neither the tile's figure nor the top's contains.
Fed only at such crossings, the new grid read 0.55% on VDD and 0.53% on VSS at the power of tile-signoff-1, against 0.48% fed along the straps, and the old grid read 2.76% against 2.69%.
About 0.07 points of the tile's drop are thus left out of both levels, which the tile's margin covers.

Open items
----------

* drc fails on one marker of a rule that stock blocks do not break::

      rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (109.27, 28.21)

  It lies on pin A2 of ``_57207_`` (AOI21x1), where the router reaches ``net1817`` with a short M1 segment and two 7 nm wide patches across the pin's V0.
  The deck runs on 36 of the die's 91 windows.
  Two more draws of windows found one more marker of the same rule, on pin A1 of ``_56070_`` (AO21x1) at (69.53, 56.30), where an M1 segment of ``_02235_`` runs across the pin's V0.
  The same three draws found none on the layout of tile-route-1.
  Both come from the router's pin access on M1 in the new placement.
  The first lies 0.05 um beside a stacked via of the grid, but the second lies 2 um from the nearest one.
  A trial that routed the same clock tree database with M2 as the lowest routing layer, so that pins are reached by vias alone, left 0 router violations at +17.3 ps of setup and +5.2 ps of hold slack (flow), and the deck found no judged marker in the same three draws.
* mutants fails with 23 of 30 caught (76.7%, at least 85%). The 20 control mutants pass at 70%.
  Survivors are stuck bits of lane stage registers (``s4_zhi``, ``s6_det_magnitude``, ``s7_piece``, ``s9_far``), a clock gate's test enable stuck at 1, and the tile's ``first_q`` stage flags and ``res_first``.
* record is open, since ``runs/signoff.csv`` holds no row for the tile yet.
