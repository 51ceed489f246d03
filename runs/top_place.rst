Top placement (top-place-1 to top-place-4)
==========================================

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

Closing the placed top (top-place-3, top-place-4)
-------------------------------------------------

We read the failing paths of top-place-2 group by group and changed the RTL where each began:

- The port handshakes are gated by three synchronizers of ``rst_n``, one beside each port edge, and these have no test bypass, whose mux had pulled the gates towards the south pins.
- Results leave through an output register and a spare beside the east pins, so ``result_data`` comes from registers there.
- The setup store's read data and address are registered beside the macro, the conversion takes 8 cycles, and each feeder keeps the conversion constants in a two-entry store.
- The slot table reads a count in two steps and adds and writes it in later cycles with a write bypass, the event queues' levels and pick flags are registers, and ``hold`` is one bit a feeder.
- The pair queue's SRAM inputs are registered beside the macros.
- Placement repair may move a cell on a failing path to SLVT (``keep_vt`` in ``flow/rtu_top.tcl``).
- The spine's flops outgrew 72 scan chains of 500, so the top has 80.

The scan ports keep a nominal 71 ps outside in functional mode, where they carry nothing, in place of 284 ps.

.. list-table::
   :header-rows: 1

   * -
     - top-place-2
     - top-place-3
     - top-place-4
   * - RTL
     - ``aba794b``
     - ``c3d6c3f``
     - ``930c970``
   * - Synthesized cells (flops)
     - 152,476 (35,364)
     - 152,302 (35,607)
     - 152,685 (35,711)
   * - Placed cells
     - 207,352
     - 208,409
     - 214,034
   * - SLVT share
     - 1.1%
     - 6.7%
     - 5.2%
   * - WNS at SS (ps)
     - -215.2
     - -30.8
     - -19.8
   * - TNS (ps)
     - -51,490
     - -5,047
     - -215.5
   * - Failing endpoints
     - 1,146
     - 421
     - 10

top-place-4 meets the placement target of -35 ps.
Placement moves by several tens of picoseconds between netlists that differ in a few lines, so single runs of this kind cannot rank small RTL changes: a trial of the merged RTL with a radix-2 divider in the setup unit placed at -153 ps, with the setup unit's segment length products and the feeders' ``hold`` registers in new places.
The worst groups of top-place-4 are the setup unit's divider and products and the slot table's lookups, each within a few picoseconds of the others.
