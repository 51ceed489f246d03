Top placement (top-place-1, top-place-2)
========================================

The first synthesis of ``rtu_top`` with the eight tiles as black boxes gave 165,303 cells, 37,012 of them flops, against the plan's 30,000 cells of top logic.
Eight feeders, each with its own leaf grid conversion, were 113,000 of them.
We moved the conversion into one unit beside the setup store and shrank the arbiter and the alpha buffers, which brought the top to 139,141 cells.
The slot table, with 256 slots of state, two update ports and 19 lookups, is still about 51,000 cells on its own.

The floorplan derived from the scan-inserted netlist with a 15% buffer allowance is 612.9 x 306.5 um (2:1), with a spine of 174.7 um, channels of 5.2 to 5.7 um and 62.0% utilization by the plan's definition (62.2% placed).

top-place-1 placed 194,475 cells at a worst setup slack of -358 ps with 3,324 failing endpoints.
Synthesis had reported the clock out of reach by its layout estimate (575 ps) and relaxed every path, and the worst path was a 32-bit counter built as a chain of 26 OR gates::

    u_regs.tests_event[0] -> u_regs.test_count[31]   -358.2 ps, needs a period of 1067 ps

We rebuilt the counters byte by byte with registered all-ones flags, compared the slot table's lookups with the kill entries directly, registered one copy of the kill broadcast for each feeder, gated the port handshakes straight from the reset pin, and held ``scan_en`` to the shift period in the flow.
Synthesis then missed the clock by 82 ps and no longer relaxed the netlist.

.. list-table::
   :header-rows: 1

   * - 
     - top-place-1
     - top-place-2
   * - Synthesized cells (flops)
     - 138,523 (33,074)
     - 152,476 (35,364)
   * - Placed cells
     - 194,475
     - 207,352
   * - WNS at SS (ps)
     - -358.2
     - -215.2
   * - TNS (ps)
     - -361,521
     - -51,490
   * - Failing endpoints
     - 3,324
     - 1,146

The worst remaining paths are the slot table's count read (-215 ps, a 512-way read and an add in one cycle), the port handshakes from the reset pin on the south edge to the east and west ports (-213 ps), the conversion unit (-155 ps) and the pair queue's lookup (-151 ps).
The top is not within 5% of the period, and its hold, routing and sign-off are not run yet.
