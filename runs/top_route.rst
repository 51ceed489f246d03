Top to GDS (top-route-1, top-route-2, top-eco-3)
================================================

The top's layout continues from placement with its own stages: the clock tree, global routing, detailed routing from M2 to M7, a repair stage on the routed database (``flow/eco.tcl``), and fill with the GDS merged with the tile's.

Clock tree
----------

The tree starts at the south-edge ``clk`` pin and reaches the eight tile pins earlier than the spine's flops by the tiles' own insertion delay, which the tree builder reads from the tile's Liberty view.
The SRAM clock pins are taken off before the tree is built and hung on the nearest register leaf afterwards, so that the SRAMs are clocked with the flops around them.
On the trial layout the tile pins were reached at 303 to 329 ps against a mean top flop latency of 526 ps at SS, so the tile flops landed within about 25 ps of the spine's.

Global routing
--------------

``repair_design`` on the global routes added about 25,000 buffers on nets into and over the tiles that no slew, load or fanout limit asked for.
We removed it from the top's global route stage, which gained 45 ps at routing and ran detailed routing 3.3 times faster with no electrical violation.
M1 wires in the routed top failed the routing layer rule of the floorplan check, so routing starts at M2, as in the tile.
The two pair queue SRAMs abutted, and the router left a spacing violation at their corner pins, so the upper one now sits 3.36 um higher.

Runs
----

top-route-1 is the RTL of ``c3d6c3f`` with the global route repair still in place, and top-route-2 the RTL of ``930c970`` with the final settings.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-1 WNS / TNS (ps)
     - top-route-2 WNS / TNS (ps)
   * - placement
     - -30.8 / -5,047
     - -19.8 / -216
   * - clock tree
     - -79.5 / -15,651
     - -68.4 / -8,124
   * - global route (overflow 0)
     - -134.6 / -44,883
     - -59.4 / -10,645
   * - detailed route
     - -116.5 / -22,487
     - -44.8 / -4,145
   * - repair stage
     - not run
     - -28.9 / -3,168

top-route-2 has 0 router DRC violations and 0 unrouted nets, hold +3.9 ps at FF after detailed routing and +7.6 ps after the repair stage, and 253,346 cells at 66% utilization.
Detailed routing took 1,853 s at 6 threads beside other runs.
The remaining setup misses (10 endpoints) are the feeders' bank SRAM address pins, the alpha unit's hit buffers and the setup unit's segment length products, each a wire across part of the spine::

    u_feeder3.u_bank.u_macro/addr_in[5]          -44.8 ps after detailed routing
    u_alpha.g_buffer[4].entry[245]/D             -28.9 ps after the repair stage

ECO rounds (top-eco-3)
----------------------

On top-route-2 the repair stage stopped at -31 ps after its first pass, with half of the core free and no cell moved to another threshold.
Its log gave the reason: the router priced each step's area against the period it gains, and steps on this database gained less than they cost.
The top's area is set by its macros and tiles, so the repair settings in ``tools/`` now price speed higher for the top's ECO, and the ECO may move a cell on a failing path to SLVT, as the top's placement does.
The stage also runs in rounds, each of which extracts the routed wires again before it repairs, so the second round sees the first one's resizing and hold buffers.
top-eco-3 is the same routed database (top-route-2) through the new ECO stage, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
   * - detailed route
     - -44.8
     - -4,145
     - +3.9
   * - after round 1
     - -14.8
     - -1,881
     - +7.6
   * - after round 2
     - -13.2
     - -753
     - +10.4

The router reports 0 DRC violations and 0 unrouted nets after each round, and the top has 254,132 cells (taps and macros included) at 66% utilization.
The worst ends are now the setup unit's segment length products (``u_setup.s9_product_high[35]``, -13.2 ps), a fill write data bit and the slot table's end event and pick registers.
On the worst path of the first round, five hold buffers of the clock tree stage sit at a register input whose clock arrives 62 ps earlier than its source's, so the clock tree's skew inside the spine is the next thing to improve, not the ECO.

Equivalence
-----------

The top's equivalence to its RTL with the checker in ``tools/`` ended without an answer in three runs of up to 1,600 s, with 25 points at ``u_regs.ahb_hrdata`` unpaired and about 780 registers without a partner, so CI proves the tile alone.
With both resets named and held for 8 cycles, the proof of the route-2 top's final netlist ended the same way at its 1,800 s budget, with 25 points at ``u_regs.ahb_hrdata`` undecided and 784 registers without a partner.
