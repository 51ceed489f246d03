Breda-RTU integration notes
===========================

``rtu_top`` is the any-hit shadow tester of one ray-tracing core, and the chip places 96 copies of it, one for each core.
It is a hard block on ASAP7 at 1.41 GHz with eight ``rtu_tile`` instances and 13 SRAMs, its signals on M1 to M7 and its supply mesh on M8 and M9.
The ports, formats and registers are specified in ``interface.rst`` and the clocking and floorplan in ``plan.rst``.

Figures that come from a layout name their run, as |top run| for the top and |tile run| for the tile of the hand-off build, and they will change with the next layout.
Figures from sign-off come from the whole sign-off of the repaired design (top-signoff-11 and tile-signoff-9, ``make signoff``), whose layouts are those of |top run| and |tile run|.
The tile's layout is that of release 1.0, and the top's is that of the repaired RTL.
The block is not signed off, and its open misses are listed at the end.

Outline
-------

The block is a rectangle of 612.900 x 306.450 um (187,823 um2) with its origin in the lower left corner and the core 1.08 um inside the die on every side.
The abstract is written for orientation R0, in which the L1 fill port faces north and the clock enters from the south.
A mirrored copy (MX, MY or R180) keeps every pin on the mirrored edge, and the chip's supply straps must then meet the mirrored strap positions given below.

Inside, four tiles stand along each long edge, R0 in the north row and MX in the south row, so that every tile faces the central spine.
The spine (174.69 um high) holds the 13 SRAMs in one row, with the two pair queues stacked, and the feeders, slot table, arbiter, alpha queue and register block above and below them.
The chip must not route over the block on M1 to M9, because the abstract obstructs every one of these layers over the whole outline.

Pins
----

Every signal pin lies on the die edge that faces its partner.
Pins on the west and east edges are on M4 and M6, and pins on the north and south edges are on M7.
The pin order within each edge is chosen by the pin placer and comes from the routed layout, so ``build/views/rtu_top_pins.txt`` gives the position of every pin for the layout that is handed over.

.. list-table:: Signal pins by edge (|top run|)
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
     - Ports
   * - west
     - 292
     - M4 (178), M6 (114)
     - 107.532 to 214.672
     - ``ray_*``, ``pair_*``
   * - east
     - 198
     - M4 (121), M6 (77)
     - 65.936 to 216.464
     - ``shader_*``, ``result_*``
   * - north
     - 141
     - M7
     - 226.576 to 333.200
     - ``fill_*``
   * - south
     - 444
     - M7
     - 1.040 to 611.856
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Positions are measured along the edge from the lower left corner, in y on the west and east edges and in x on the north and south edges.
The pin placer interleaves the bits of a bus to shorten the wires inside, so the bit order along an edge is not the index order.

.. list-table:: Port groups along each edge (|top run|)
   :header-rows: 1

   * - Edge
     - Ports, in order of their first pin
     - Span (um)
   * - west
     - ``pair_data``, ``pair_valid``, ``pair_ready``, ``ray_data``, ``ray_ready``, ``ray_valid``
     - ``pair_data`` 107.532 to 115.884 with its two handshakes at 114.3 and 115.1, ``ray_data`` 130.192 to 214.672 with its handshakes at 169.2 and 179.2
   * - east
     - ``shader_rsp_data``, ``shader_req_data``, ``result_data``, the six handshakes
     - ``shader_rsp_data`` 65.936 to 216.464 around the rest, ``shader_req_data`` 115.216 to 194.796, ``result_data`` 143.632 to 149.484, the handshakes 149.9 to 158.4
   * - north
     - ``fill_data``, ``fill_valid``, ``fill_ready``, ``fill_addr``
     - ``fill_data`` 226.576 to 308.368, handshakes at 272.8 and 273.2, ``fill_addr`` 314.768 to 333.200
   * - south
     - ``scan_in``, ``scan_out``, the AHB ports, ``scan_en``, ``rst_n``, ``test_mode``, ``clk``, ``hclk``, ``hresetn``
     - ``clk`` at 306.448 (the middle of the edge), AHB 246.544 to 366.224 with ``scan_en``, ``rst_n``, ``test_mode``, ``hclk`` and ``hresetn`` among them, ``scan_in`` 1.040 to 611.856 and ``scan_out`` 145.936 to 545.936 on both sides

Supply
------

``VDD`` and ``VSS`` are the block's only supplies, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).
Their pins are the straps of the top mesh:

.. list-table:: Supply pins (|top run|)
   :header-rows: 1

   * - Layer
     - Direction
     - Straps a net
     - Width, pitch (um)
     - First ``VSS`` and ``VDD`` strap (um)
     - Extent (um)
   * - M9
     - vertical
     - 29 ``VSS``, 28 ``VDD``
     - 1.6, 21.6
     - x = 5.68 and 8.88
     - y = 1.071 to 305.379
   * - M8
     - horizontal
     - 14
     - 1.6, 21.6
     - y = 5.68 and 8.88
     - x = 5.68 to 612.080 (``VSS``), 7.296 to 601.840 (``VDD``)

Every strap of a net follows the first at the pitch, and the chip's grid lands on the M9 straps from above.
Below the mesh, M7 straps at a 10.8 um pitch reach the tiles' M6 supply pins and the spine's M6 straps (10.8 um) and M5 straps (5.4 um), and M5 straps at 2.16 um cover each SRAM's M4 supply stripes.

Static IR drop
~~~~~~~~~~~~~~

The 2.5% rail budget of the requirements is shared between the levels as 0.8% inside the tile and 1.7% in the top's own grid, because their drops add.
Sign-off feeds each supply over its M9 pin shapes and counts each SRAM at the power that the requirements give, because the SRAMs have only typical views.
Every drop figure below is therefore an estimate.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - tile
     - 0.8%
     - 0.37% (2.6 mV)
     - 0.46% (3.2 mV)
     - tile-signoff-9 (0.36% and 0.45% on release 1.0, tile-signoff-5)
   * - top
     - 1.7%
     - 1.69% (11.8 mV at the pair queue SRAM of the west spine)
     - 1.68% (11.7 mV at the same SRAM)
     - top-signoff-11 (1.68% and 1.67% on release 1.0, top-signoff-3 to top-signoff-7)

.. list-table:: SRAM power assumed
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_256x128`` (leaf banks, alpha queue)
     - 9
     - 3 mW
     - 27 mW
   * - ``fakeram7_256x256`` (ray and setup stores)
     - 2
     - 5 mW
     - 10 mW
   * - ``fakeram7_256x32`` (pair queues)
     - 2
     - 1.5 mW
     - 3 mW

The whole block drew 421.1 mW at TT on the sustained workload in top-signoff-11, with the SRAMs at these figures and each tile at its own run's 26.9 mW (an estimate, since the SRAMs have only typical views).
The top's drop is inside its share, with little to spare.
Sign-off fed each supply along the whole length of every M9 strap, so a chip grid that feeds the straps at fewer points adds a drop of its own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Reaches
   * - ``clk``
     - 1.41 GHz (709 ps), 100 MHz in scan shift
     - every core flop of the top and of the eight tiles, and the SRAMs
   * - ``hclk``
     - 400 MHz (2.5 ns), 100 MHz in scan shift
     - the AHB half of the register block

``clk`` enters at the middle of the south edge on M7.
A trunk runs north to the spine centre and then along the spine to the eight tile clock pins and the spine's own register groups, and each tile has its own tree behind its pin.
Insertion delay is measured from the ``clk`` pin to every flop of both levels, midway between the early and the late arrival, and must stay within 640 ps so that the chip can balance the block against its neighbouring SM blocks.
Skew is measured across the whole block, with a limit of 120 ps.

.. list-table:: ``clk`` at SS, ``make check-clock-tree``
   :header-rows: 1

   * - Layout
     - Parasitics
     - Insertion delay
     - Earliest flop
     - Skew
   * - top-eco-3
     - sign-off's extraction (top-signoff-2, tile-signoff-3)
     - 572.3 ps
     - 520.5 ps
     - 51.8 ps
   * - top-closure-4
     - sign-off's extraction (top-signoff-4, tile-signoff-6)
     - 598.6 ps (a fill capture flop)
     - 536.9 ps (a tile flop)
     - 61.6 ps
   * - top-closure-5 (release 1.0)
     - sign-off's extraction (top-signoff-5 to -7, tile-signoff-6 and -7)
     - 590.8 ps (a slot table flop)
     - 536.8 ps (a tile flop)
     - 54.1 ps
   * - |top run|
     - sign-off's extraction (top-signoff-11, tile-signoff-9)
     - 500.4 ps (a feeder flop)
     - 431.6 ps (a tile flop)
     - 68.8 ps

In |top run| the tiles' flops arrive at 431.6 to 483.0 ps and the top's own flops at 437.0 to 500.4 ps (``make check-clock-tree``).
The top's tree may spend up to 35 ps of skew on data paths within a skew limit of 70 ps, and the ``result_data`` registers hang behind one more buffer on their leaves, so that the path from ``result_ready`` through their enables meets its input budget.
Sign-off holds port registers within 35.45 ps of the mean arrival of the registers, from which the port budgets count, and in top-signoff-11 they lie within 30.7 ps of it at SS (``u_fill.capture_addr[4]``, 490.3 ps against the mean 459.6 ps), 25.7 ps at TT and 22.9 ps at FF.
The timing models carry the tree as their clock tree paths without the driving cell of the ``clk`` port, which this check counts, and their latest figure at SS reads 470.3 ps against the check's 500.4 ps (table under Views); how much of that gap the driving cell makes was not measured on this layout.

``hclk`` is asynchronous to ``clk`` and has a small tree of its own in the register block, with an insertion delay of 80 to 85 ps at SS in the model of |top run|.
Every signal between the two domains passes a two-flop synchronizer or is held under a synchronized four-phase handshake, so the chip need not relate the two clocks in phase or frequency.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, which sign-off finds on the built tree.
An input budget is the time the outside may take after the clock edge before the block's pin, and an output budget the time the outside needs after the pin before its next edge.
Each port is driven by a ``BUFx4_ASAP7_75t_L`` and loads an output with 10 fF, and the clock uncertainty is 21 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, max
     - Outside, min
   * - dispatcher and traversal, west
     - ``ray_*``, ``pair_*``
     - ``clk``
     - 284 ps
     - 0
   * - L1 fill, north
     - ``fill_*``
     - ``clk``
     - 355 ps
     - 0
   * - shader and results, east
     - ``shader_*``, ``result_*``
     - ``clk``
     - 320 ps
     - 0
   * - AHB-Lite, south
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250 ps
     - 0
   * - scan ends, functional mode
     - ``scan_in``, ``scan_out``
     - ``clk``, and ``hclk`` for the last chain
     - 71 ps
     - 0
   * - every port, scan shift
     - all
     - ``clk`` and ``hclk`` at 10 ns
     - 2,500 ps
     - 0

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``scan_en`` held at 0
     - func
     - functional timing leaves the scan inputs of the flops off
   * - ``test_mode`` held at 0
     - func
     - the core reset synchronizer is not bypassed in functional operation
   * - ``scan_en`` and ``test_mode`` held at 1
     - shift
     - scan shift with the core reset synchronizer bypassed
   * - ``set_max_delay -ignore_clock_latency`` of one core period from ``rst_n``, and no hold check
     - func
     - ``rst_n`` is asynchronous and only clears its synchronizers, whose second stage takes up a removal violation
   * - ``set_max_delay -ignore_clock_latency`` of one core period between ``clk`` and ``hclk`` both ways, and no hold check
     - func, shift
     - every crossing passes a two-flop synchronizer or a synchronized handshake, so its wire only has to settle within one core period, and hold between asynchronous clocks has no meaning
   * - a nominal 71 ps outside budget on ``scan_in`` and ``scan_out``
     - func
     - the chain ends carry nothing in functional mode, because ``scan_en`` holds the scan inputs off and nothing outside samples ``scan_out``
   * - SRAM cell delays derated by 10%, twice the cells' 5%
     - func, shift
     - the SRAM macros have only a typical view

In scan shift ``rst_n`` is an ordinary input with the shift budget, because ``test_mode`` bypasses its synchronizer.
``hresetn`` is timed as a bus input in every mode.

Resets
------

Both resets are active low and may be asserted at any time.
``rst_n`` is released through synchronizers inside the block, and ``hresetn`` must be released synchronously to ``hclk``, after a rising edge and within the budget of the bus inputs, as on an AHB-Lite bus.
Each must stay low for at least 8 cycles of ``clk`` and 4 cycles of ``hclk``, whichever is longer (10 ns at the nominal clocks).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Alone
   * - ``rst_n``
     - the core domain, all eight tiles and both halves of the register crossing
     - ends every ray without a result, clears the slot table (every slot back to gen 3, ended) and empties every queue, so the outside must start again with generation 0 and reload its leaves. ``ray_ready``, ``pair_ready``, ``fill_ready``, ``shader_rsp_ready``, ``result_valid`` and ``shader_req_valid`` fall at once and rise no earlier than the third rising edge of ``clk`` after the release.
   * - ``hresetn``
     - the fabric domain and both halves of the register crossing
     - leaves the core running and abandons a core-domain access in flight, and no AHB transfer is taken while it is low (``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the first ``hclk`` edge of the reset)

While the core is in reset, every AHB access to a core-domain register ends at once with an ERROR response, so the bus never waits on the core.
An access in the first cycle after either reset ends behaves as in normal operation, and the AHB outputs change only after ``hclk`` edges.

Scan and test
-------------

The block has full scan with 176 chains of at most 500 flops, shifted at 100 MHz on ``clk`` and ``hclk`` together.
The chain lengths below are those of |top run| and |tile run|.

.. list-table::
   :header-rows: 1

   * - Scan ports
     - Chains
     - Flops a chain
     - Clock
   * - ``scan_in[95:0]``, ``scan_out[95:0]``
     - 96, port ``i`` through chain ``i mod 12`` of tile ``i / 12``
     - 438 or 439 (10 chains of 439 and 2 of 438 in each tile)
     - ``clk``
   * - ``scan_in[174:96]``, ``scan_out[174:96]``
     - 79 of the top's own flops
     - 465 or 466 (31 of 465 and 48 of 466)
     - ``clk``
   * - ``scan_in[175]``, ``scan_out[175]``
     - 1, the register block's fabric flops
     - 49
     - ``hclk``

Every chain gives back its input unchanged, since a chain of odd length ends with an inverter after the scan flops' inverting outputs.
The eight flops of the four reset synchronizers (core and one for each port edge) are the only flops on no chain.

* ``scan_en`` selects the scan path of every flop and enables every clock gate in the tiles. Both timing modes hold it constant, and the layout flow times its tree against the shift period.
* ``test_mode`` bypasses the core reset synchronizer, so ``rst_n`` reaches the registers directly in test, as ``hresetn`` always does. It must stay low in functional operation.

The chain order and cells are recorded in ``build/rtu_top/scan_chains.txt`` and ``build/rtu_tile/scan_chains.txt``, and ``make check-scan-shift-top`` flushes every chain through both netlists.

Views
-----

``make views`` writes the hand-off views of the routed databases into ``build/views/`` and checks each one.
It reads the final files of both levels (``final.odb``, ``final.def``, ``final.v`` and ``final.gds``) and the tile's SS model that the top was laid out with.
These are outputs of the layout flow, so make runs the flow first wherever they are missing or older than their sources.
To take a finished build as it stands, name them with ``-o``::

    make views -o build/rtu_top/final.odb -o build/rtu_top/final.def -o build/rtu_top/final.v \
      -o build/rtu_top/final.gds -o build/rtu_tile/final.odb -o build/rtu_tile/final.v \
      -o build/rtu_top/views/rtu_tile_SS.lib

A view that cannot be written or fails its check stops the target with a ``FAIL`` line.
The whole target takes about four minutes at four threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Check
   * - ``rtu_top.gds``
     - the top's stream, which already holds the tile's stream and the kit's cells, with each SRAM as an empty cell of its abstract's name for the chip to replace
     - one top cell, every master of the layout present, only ``fakeram*`` cells empty, nothing outside the die
   * - ``rtu_top.lef``, ``rtu_top_pins.txt``
     - the abstract with the outline, every signal pin, ``VDD`` and ``VSS`` on the M8 and M9 straps and obstructions on M1 to M9, and the list of pins by edge and position
     - pins and directions equal to the layout's, each on its planned edge and layer, both supplies on M8 and M9, every routing layer obstructed
   * - ``rtu_top.v``, ``rtu_tile.v``
     - the netlists that the layout wrote after the ECO stage (the tile after routing)
     - the module is present
   * - ``rtu_top_SS.lib``, ``rtu_top_TT.lib``, ``rtu_top_FF.lib``
     - the timing models of the functional mode
     - pins and directions equal to the abstract's, supply pins, setup, hold and output arcs, and insertion delays that fall from SS to FF
   * - ``rtu_top_SS.spef``, ``rtu_top_TT.spef``, ``rtu_top_FF.spef``, and the same for ``rtu_tile``
     - the extracted wires of each level at each sign-off corner
     - every loaded net is annotated when the models are written
   * - ``rtu_top_func.sdc``, ``rtu_top_shift.sdc``
     - the constraints of each mode as the timer reads them on the routed block
     - ``clk`` is defined
   * - ``lane_stages.rpt``
     - the lane's worst setup slack of each stage on the routed tile at SS, with the database it came from
     - the spread is at most 100 ps
   * - ``manifest.txt``
     - the checksum of every file above
     -

The timing models are written one corner at a time, each in a run of its own, because with several corners loaded every model takes the slow corner's delays.
Each run links both netlists, reads the tile's parasitics under each of the eight instances and the top's at the top, and applies the functional mode of ``constraints/rtu_top.sdc`` without its driving cell, which the writer would count into every arc.
The models therefore reach the tiles' own flops.
``scan_en`` and ``test_mode``, held at 0, have no arcs, nor do the 49 inputs that the block ignores (listed in ``signoff/rtu_top.toml``).
``rst_n`` has a setup arc from its one-period bound and no hold arc, and ``hresetn`` has the setup and hold arcs of a bus input.
The writer leaves out the crossing exceptions, because they name a clock with ``-to``, but those bound only paths inside the block, so no port arc depends on them.
The kit's extraction rules hold one model, which sign-off uses at every corner, so the three parasitics files of a level are the same.
Port delays in the mode files refer to a register whose clock arrival is nearest the mean (``-reference_pin``), which is how sign-off applies the budgets on the built tree.

.. list-table:: Timing models (|top run|)
   :header-rows: 1

   * - Corner
     - Pins
     - Setup arcs
     - Hold arcs
     - Outputs with arcs
     - ``clk`` insertion, min to max
     - ``hclk`` insertion, min to max
   * - SS
     - 1,075
     - 646
     - 644
     - 376
     - 387.8 to 470.3 ps
     - 80.2 to 84.6 ps
   * - TT
     - 1,075
     - 646
     - 644
     - 376
     - 288.0 to 349.6 ps
     - 61.6 to 64.7 ps
   * - FF
     - 1,075
     - 646
     - 644
     - 376
     - 229.5 to 281.6 ps
     - 50.8 to 53.1 ps

``VIEW_RUN`` names the run in the stage report, for example ``make views VIEW_RUN=tile-signoff-5``.

Open items
----------

Each open miss of ``signoff/pending`` is listed with its figure and run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - sustained throughput
     - 11.547 tests a cycle against 12 (11.108 with every pair sent); a full bank queue blocks the in-order pair port, and on release 1.0 neither an ideal pair port (11.306, workload-5) nor three feeder changes (11.417, workload-6) reached 12
     - top-function-3

.. |top run| replace:: top-repair-11
.. |tile run| replace:: tile-signoff-5
