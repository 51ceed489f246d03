Breda-RTU layout checks
=======================

The tile and the top are held to the plan's floorplan, scan, threshold, fanout and stage-balance targets by four checks, which are short scripts in ``checks/``.
They read what the layout flow writes for a level (the DEF of a stage, its database, the flow's settings in ``flow/LEVEL.tcl`` and the RTL) and judge only what the sign-off command does not measure.
Each one prints its figures, writes them to ``build/checks/LEVEL/``, ends with a ``PASS`` or ``FAIL`` line and exits non-zero on a miss.
A missing file, a missing DEF section, an unknown cell or a line that cannot be parsed is a failure, never a pass.

Running them
------------

``CHECK_STAGE`` names the stage that is read and defaults to ``7_place``.
CI runs the floorplan check on the placed DEF of each level.
The fanout limit and the stage spread apply to the routed design, so those two are run on ``CHECK_STAGE=final`` as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Report
   * - ``check-floorplan-tile``, ``check-floorplan-top``
     - ``floorplan.py``, ``layers.tcl``
     - DEF and database of the stage, LEFs, ``flow/LEVEL.tcl``, ``rtl/``
     - ``floorplan.rpt``
   * - ``check-slvt-tile``, ``check-slvt-top``
     - ``slvt.py``
     - DEF, LEFs
     - ``slvt.rpt``
   * - ``check-fanout-tile``, ``check-fanout-top``
     - ``fanout.py``
     - DEF, LEFs
     - ``fanout.rpt``
   * - ``check-stages-tile``
     - ``stages.tcl``
     - tile database, ``constraints/rtu_tile.sdc``, SS Liberty
     - ``stages.rpt``
   * - ``check-scan-shift-tile``, ``check-scan-shift-top``
     - ``scan_shift.py``, ``tb/scan_shift_*.sv``
     - the level's netlist (the top's with the tile's), the chain records, SS Liberty
     - ``scan_shift.rpt``
   * - ``check-flat-timing``
     - ``flat_session.tcl``, ``flat_timing.tcl``
     - both netlists and SPEF files, ``constraints/rtu_top.sdc``, ``signoff/pending``
     - ``rtu_top/flat_timing.rpt``
   * - ``check-clock-tree``, ``check-clock-tree-tile``
     - ``flat_session.tcl``, ``clock_tree.tcl``
     - as flat timing, SS only
     - ``clock_tree.rpt``
   * - ``check-test-nets-tile``, ``check-test-nets-top``
     - ``test_nets.tcl``
     - database of the stage, ``constraints/LEVEL.sdc``, SS Liberty
     - ``test_nets.rpt``
   * - ``checks-selftest``
     - ``selftest.py``, ``top_fixture.py``
     - placed tile, flow settings, ``rtl/``
     - ``selftest/selftest.rpt``
   * - ``checks-selftest-dft``
     - ``selftest_dft.py``
     - routed tile and its SPEF, a top netlist
     - ``selftest_dft/selftest.rpt``

``checks-tile`` and ``checks-top`` run every check of a level.
The scan, flat timing and clock tree checks read the routed level (``final.v``) by default.
Their inputs are make variables (``SCAN_*`` and ``FLAT_*`` in ``checks/checks.mk``), so an earlier stage or another build can be checked too.
No check target runs the flow.
``make check-netlist-top CHECK_STAGE=7_place`` writes the netlist of a top stage for the scan check.

Floorplan and scan
------------------

The check reads the DEF and LEF text directly.
The routing layers are the exception, because a DEF does not hold them, so a small script in the layout tool reads them from the database of the same stage first.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - utilization
     - standard cells over the core in the tile, and standard cells, SRAMs and tile outlines over the core at the top, with taps counted as cells and fill and decap cells left out
   * - core
     - the bounding box of the rows
   * - utilization, routed DEF
     - from the target to 3 points over it (tile 68% to 71%, top 62% to 65%)
   * - utilization, placed DEF
     - at most 3 points over the target, and at least the target once the standard cell area grows by the flow's ``growth`` allowance
   * - keep-outs
     - no standard cell overlaps a tile or SRAM, grown by the flow's ``halo_x`` and ``halo_y``
   * - tiles
     - eight, four a row, R0 in the north row and MX in the south row, channels of at most 12 um
   * - SRAMs
     - thirteen, R0 or MY only, and the ``sram_gap`` in front of the pin edge (taken from the macro's LEF) lies inside the core and is free of other macros, within 0.1 um for site snapping
   * - signal pins, tile
     - every one on the south edge
   * - signal pins, top
     - ``ray_*`` and ``pair_*`` west, ``shader_*`` and ``result_*`` east, ``fill_*`` north, and ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` south, and none without a side
   * - clock pin
     - ``clk`` on the south edge, within 1 um of its middle
   * - supply pins
     - every power and ground pin shape on the settings' ``supply_pin_layer``, which must be M6 in the tile and M8 or M9 at the top
   * - routing layers
     - ``signal_layers`` and ``clock_layers`` within M1 to M6 (tile) or M1 to M7 (top), and equal to the database's own signal and clock layer range
   * - scan chains
     - as many ``scan_in`` and ``scan_out`` ports as ``TILE_SCAN_CHAINS`` or ``SCAN_CHAINS`` in ``rtu_pkg``, each chain traced from its ``scan_in`` port through SI and QN of the scan flops to the ``scan_out`` port of the same index, at most 500 flops, no fork, no flop twice
   * - flops off the chains
     - none, except the flops of the level's own ``rtu_reset_sync`` instances
   * - synchronizers
     - no chain ends on the first stage of an ``rtu_sync`` or ``rtu_reset_sync`` instance

A chain is followed through buffers and inverters.
At the top a chain that meets a tile's ``scan_in[j]`` pin goes on from the same tile's ``scan_out[j]``, and only the top's own flops count towards its length, because each tile chain is judged at the tile level.
``chain_limit`` in the settings must not exceed 500 either.

Before legalization (``5_global_place``) the keep-out rule fails, since global placement ignores the rows.
Judge keep-outs on ``7_place`` or later.

SLVT share
----------

At most 35% of the standard cells of a level may be SLVT (masters ending in ``_SL``).
Taps, fill and decap cells are left out of the count, so that they cannot dilute the share.
At the top the tiles are macros, and each tile is judged at its own level.

Datapath fanout
---------------

No datapath register may drive more than 32 sinks.
A register's output net is followed through every buffer and inverter, and each input pin reached on a cell that is neither is one sink, as is an output port.
SI pins are not counted.
A register whose output tree reaches a clock pin or the enable of a clock gate, or whose name has ``rst`` or ``reset`` as a whole part between underscores, dots or brackets, is a control register and is listed apart without a limit.
The check covers every register of the tile and, at the top, the registers under ``u_feeder*``.

Lane stage balance
------------------

The lane's registers are named by stage (``s1_*`` to ``s10_*``).
The script loads the tile database with the SS libraries and the tile's constraints in the functional mode, and takes the worst setup slack of the paths that end on the D pins of each stage's registers in both lanes.
The spread between the best and the worst stage must be at most 100 ps, and every stage must have registers and a constrained path.
A routed database is extracted with the kit's rules and timed with propagated clocks.
Before routing the wires are estimated from placement and the clocks are ideal, so those figures are estimates.

Scan shift
----------

The netlist of a level is simulated at gate level in four states from X, with ``scan_en`` high and, at the top, ``test_mode`` high.
``clk`` and ``hclk`` run together at the shift frequency of 100 MHz.
The bench (``tb/scan_shift_checker.sv``) drives a pseudo-random stream into every ``scan_in``, each chain from its own seed, and samples every ``scan_out`` on the falling edge.
A bit must come out exactly the chain's length later, and the comparison runs for 128 cycles past the longest chain.
An X counts as a wrong bit.

The chain lengths and end cells come from the records that the stitch scripts write (``scan_chains.txt`` of each level).
At the top, scan port ``i`` below 96 leads through tile ``i / 12`` and its chain ``i mod 12``, so the top's simulation also needs the tile's netlist.
An SDFH flop stores the complement of SI on QN, and the stitch ends a chain of odd length with an inverter.
Every chain should therefore give back its input unchanged.
The bench expects the polarity that the record implies, so a wrong end cell shows as wrong bits.

The cells are modelled from the functions in the kit's SS Liberty.
The kit's Verilog models are RVT only and are built on primitives with zero delay, which race behind a clock tree.
Liberty has no function for the clock gates, so each gate size gets a renamed copy of ``tb/models/ICGx1_ASAP7_75t_L.sv``.
Taps get empty modules and the SRAMs the models of ``tb/sim_models.sh``.
Any other cell without a model fails the check.

A chain fails when any compared bit is wrong, when no bit could be compared, or when its record gives more than 500 flops.
The tile takes about 2 s and the top about 8 s.

Flat timing
-----------

The session links both netlists from Liberty alone, so each of the eight tile instances holds the tile's routed netlist.
The tile's SPEF is read under every instance (``read_spef -path``) and the top's own SPEF at the top, once for each corner.
The top's constraints are applied in the functional mode with propagated clocks.
Setup is checked at SS, and hold at SS and FF.
The report gives the worst slack, the total negative slack and the failing endpoints for each check, and the ten worst endpoints of any check with negative slack.
Negative slack fails unless ``signoff/pending`` has a row under the key ``check-flat-timing``.

A driver that has loads but no parasitics fails the session, because it shows a SPEF of another netlist.
Outputs that drive nothing, such as unused carry outputs, are allowed.

We take the parasitics from the sign-off command's own extraction (``parasitics/SS.spef`` of its output folder, one file for all corners).
On the tile alone they reproduce its figures, while the router's extraction of the same layout reads 1 to 2 ps worse:

.. list-table::
   :header-rows: 1

   * - Tile, previous routed layout
     - Setup SS
     - Hold SS
     - Hold FF
   * - sign-off report
     - 27.0 ps
     - 15.3 ps
     - 4.0 ps
   * - this session, sign-off's SPEF
     - 27.0 ps
     - 15.3 ps
     - 4.1 ps
   * - this session, router's extraction
     - 24.9 ps
     - 13.3 ps
     - 2.9 ps

Sign-off keeps a copy of the DEF that it extracted, and make compares it with the level's ``final.def`` before the session starts.
A level that has changed since its sign-off run therefore fails until sign-off runs again.
For such a layout the router's extraction can stand in, written by ``make build/checks/extract/LEVEL/parasitics/SS.spef`` beside a copy of the DEF and given as ``FLAT_TILE_SPEF`` or ``FLAT_TOP_SPEF``.
Its figures are then 1 to 2 ps pessimistic.

Clock tree
----------

The clock tree check loads the same session at SS only.
For every flop clocked by ``clk`` in both levels it takes the arrival of the rising edge at the clock pin, midway between the early and the late arrival, which takes the constraints' 5% derate back out.
The insertion delay is the latest arrival and the skew is the latest less the earliest, across the top's own flops and the flops of all eight tile instances.
They must be at most 640 ps and 120 ps.
SRAM clock pins and the ``hclk`` flops are not counted.
The report also lists the first and last arrival of each group (the top's own flops and each tile instance), which shows where the skew comes from.

``check-clock-tree-tile`` measures the tile alone from its ``clk`` port.
With sign-off's parasitics its mean arrival (181.7 ps) and skew (12.1 ps) equal the sign-off command's figures.

Bad inputs
----------

``make checks-selftest`` builds each bad input in ``build/checks/selftest/`` and expects the check to fail with the message in the table.
The tile inputs are edits of the placed tile's DEF.
The top inputs are edits of a small placed top that ``top_fixture.py`` writes to meet the plan, with the kit's SRAM LEFs, a tile abstract of the placed tile's size and the real top settings, because the mistakes below must be seen whether or not the top has been placed.
The unedited tile, the fixture and the tile's stage report must pass.

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - upper half of the tile's rows removed
     - utilization 129.2% is already over 71%
   * - tile rows twice as long
     - utilization 35.2% with the buffer allowance stays under 68%
   * - one net marked routed
     - utilization 64.6% is outside 68% to 71%
   * - ``step_valid`` moved to the north edge
     - pin step_valid is on the north edge, must be south
   * - ``clk`` moved 20 um east
     - clk is +19.991 um from the middle of the south edge, over 1.0 um
   * - one VDD pin shape on M5
     - power pins on M5, M6, settings say M6
   * - one SI pin taken off its chain
     - chain 5 ends at no port after 81 flops, not at scan_out[5], and 358 flops on no chain
   * - chain 0's end joined to chain 1's first flop
     - chain 0 holds 877 flops, over 500
   * - ``scan_in[11]`` and ``scan_out[11]`` removed
     - 11 scan_in and 11 scan_out ports, TILE_SCAN_CHAINS is 12
   * - last flop of chain 0 named as an ``rtu_sync`` first stage
     - chain 0 ends on u_ready_sync.stage1$_DFF_P_, the first stage of a synchronizer
   * - settings with ``signal_layers`` M2-M7
     - settings route signal nets on M2-M7, the plan allows M1-M6
   * - tile database saved with signal layers M2-M7
     - database routes signal nets on M2-M7, settings say M2-M6
   * - DEF without NETS section, DEF missing
     - has no NETS section, cannot read DEF
   * - database missing (layer and stage scripts)
     - FAIL no database, FAIL no design
   * - top: setup store turned R180
     - SRAM u_setup.u_store is S, must be N (R0) or FN (MY)
   * - top: ray store against the west core edge
     - has its pins on its west edge, facing the die edge
   * - top: setup store pins against the ray store
     - has its pins on its west edge, facing u_ray_in.u_ray_store
   * - top: south tile in R0
     - tile u_tile5 in the south row is N, must be FS
   * - top: one tile moved 10 um east
     - channel between u_tile2 and u_tile3 is 15.40 um, over 12 um
   * - top: a cell in a tile, a cell in an SRAM halo
     - standard cells inside u_tile0 or its halo
   * - top: ``ray_valid`` on the east edge
     - pin ray_valid is on the east edge, must be west
   * - every second tile cell made SLVT
     - SLVT share 55.4% is over 35%
   * - the loads of ``s7_piece[26]`` joined to those of ``s7_piece[19]``
     - 1 of 5243 datapath registers drive more than 32 sinks
   * - tile fanout judged under ``u_feeder``
     - no registers match u_feeder
   * - ``s3_`` registers renamed
     - stage s3 has no registers
   * - lane 0's ``s5_`` registers moved to a corner
     - stage slacks spread 244.1 ps, over 100 ps

``make checks-selftest-dft`` tries the scan, flat timing and clock tree checks in the same way.
The inputs are edits of the routed tile's netlist, chain record, constraints and SPEF, and one edit of a top netlist.
The unedited tile and top, and the tile's timing with a listed miss, must pass.

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - SI of a flop in chain 4 tied low
     - chain 4 (tile) gave 66 of 129 bits wrong
   * - SE of a flop in chain 7 tied low
     - chain 7 (tile) gave 128 of 128 bits wrong
   * - end inverter of chain 5 turned into a buffer
     - chain 5 (tile) gave 128 of 128 bits wrong
   * - record of chain 3 one flop longer
     - chain 3 (tile) gave 68 of 128 bits wrong
   * - a cell with no model, netlist missing
     - no simulation model for NAND2xq9, cannot read
   * - top: ``scan_out[3]`` of ``u_tile2`` left open
     - chain 27 (u_tile2 chain 3) gave 187 of 187 bits wrong
   * - tile timed at a 600 ps clock, miss not listed
     - negative slack not listed in pending
   * - one loaded net taken out of the SPEF, SPEF missing
     - loaded drivers have no parasitics, FAIL no file
   * - clock root net 400 times heavier
     - insertion delay 81770.4 ps is over 640 ps
   * - one clock leaf net 60 times heavier
     - skew 3212.7 ps is over 120 ps

Results
-------

The tile was checked placed (``7_place``, estimated wires, ideal clocks) and routed (``final``, extracted wires, propagated clocks).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Placed
     - Routed
   * - utilization
     - 68% to 71% routed
     - 64.6%, 70.4% with the 9% allowance
     - 69.0%
   * - pins, supply pins, layers
     - plan
     - ``clk`` 0.009 um west of the middle, 490 signal pins south, supply pins on M6, signal M2-M6, clock M4-M6
     - same
   * - scan chains
     - 500 flops
     - 12 chains of 438 and 439 flops, 5,266 flops in all
     - same
   * - SLVT share
     - 35%
     - 10.9% (3,524 of 32,342 cells)
     - 9.7% (3,517 of 36,314 cells)
   * - datapath fanout
     - 32 sinks
     - 32 (``u_lane1.s7_piece[19]``)
     - 32, the same register
   * - stage balance
     - 100 ps
     - 31.3 ps (s2) to 43.9 ps (s10), spread 12.6 ps
     - 21.9 ps (s9) to 27.3 ps (s2), spread 5.5 ps

Every tile check passes.
The fanout check has no margin, because ``s7_piece[19]`` drives exactly 32 sinks.

The top flow stops at scan stitching for now, because 39 chains of 500 flops cannot hold the top's 36,960 core flops.
We checked its ``5_global_place`` and a trial placement to ``7_place`` that was stitched with a chain limit of 1,400.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - ``5_global_place``
     - Trial ``7_place``
   * - utilization
     - 62% to 65% routed
     - 62.7%, 65.3% with the 15% allowance
     - 63.0%, 65.6% with the 15% allowance
   * - tiles, channels, SRAMs, pins, layers
     - plan
     - channels 5.24 to 5.67 um, 13 SRAMs R0 or MY facing logic, ``clk`` 0.002 um west of the middle, supply pins on M9, signal M2-M7
     - same
   * - keep-outs
     - none
     - cells in all 21 macro halos, as expected before legalization
     - none
   * - scan chains
     - 500 flops
     - the 96 tile chains pass through their tiles, 37,008 top flops not stitched
     - 39 chains of 947 and 948 flops fail, the fabric chain has 48
   * - SLVT share
     - 35%
     - 0.2% (488 of 206,523 cells)
     - 0.3% (535 of 213,878 cells)
   * - feeder fanout
     - 32 sinks
     - 35 of 9,072 registers over, worst ``landing_cache`` with 76 sinks in every feeder and ``look_slot[4]`` with up to 72
     - 33 of 9,072 registers over, worst ``landing_cache`` with 76 sinks

Scan, flat timing and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile was checked on the routed layout of its last sign-off run, with that run's netlist and parasitics.
The top has no final netlist yet, so its scan shift was run on ``7_place`` and on a trial routing of the top (``10_route``, with its clock tree and repair buffers).
Flat timing and the clock tree were measured on that trial routing, with the router's extraction of the top and the same tile netlist and parasitics under every instance.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Tile
     - Top
   * - scan shift
     - every chain, 500 flops
     - 12 of 12 chains, 438 and 439 flops
     - 168 of 168 chains on ``7_place`` and on the trial routing, up to 498 flops
   * - setup at SS
     - no negative slack
     - 27.0 ps (alone)
     - -274.4 ps, TNS -133,275 ps on 2,918 endpoints, worst ``u_slot_table.write_b_data[7]``
   * - hold at SS and FF
     - no negative slack
     - 15.3 ps and 4.1 ps (alone)
     - 21.2 ps and 4.0 ps
   * - insertion delay
     - 640 ps
     - 188.0 ps
     - 485.1 ps (``u_feeder0``)
   * - skew
     - 120 ps
     - 12.1 ps
     - 50.4 ps, from 434.8 ps (``u_setup``) to 485.1 ps

The top's setup misses are its own paths (slot table write data, fill data), which ``rtu_top:slack`` already lists for the top alone.
Flat timing therefore fails until the top meets timing or the miss gets a pending row of its own.
Flat hold at FF is 4.0 ps at worst, on a top register, and 4.4 ps on a tile register (the first flop of a chain), against 4.1 ps for the tile alone.
The tiles' flops arrive at 442 to 479 ps, within the spread of the top's own flops.

Test nets
---------

``test_mode`` and ``scan_en`` are held constant in functional timing, and the flow holds ``test_mode`` too, so the flow's repair never saw that net switch.
The check follows both ports through buffers and inverters, lifts their constants, and holds every pin of those nets to Liberty's slew and capacitance limits at SS.
A routed stage is extracted and a placed one estimated.
It fails on any miss.
On the routed top of the frozen scripts (top-closure-0) it fails on the eight loads of the inverted ``test_mode`` net at up to 525.5 ps, the pins at which sign-off had read 494 ps in top-signoff-2.

Final layouts
-------------

The checks were run again on the final layouts (the tile of release 1.0 and the top of top-repair-11), with sign-off's parasitics of both levels (tile-signoff-9, top-signoff-11), by ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 12 of 12 tile chains and 176 of 176 top chains shift correctly, the longest with 466 flops
   * - flat timing
     - pass: setup +2.7 ps at SS (``u_fill.capture_data[126]``), hold +23.7 ps at SS and +8.2 ps at FF
   * - clock tree
     - pass: insertion delay 500.4 ps and skew 68.8 ps across both levels (78,919 flops); in the tile alone 214.9 ps and 10.8 ps
   * - floorplan, top
     - pass: routed utilization 62.8% against 62% to 65%
   * - floorplan, SLVT, fanout and stage balance, tile
     - pass: 70.2% utilization, 9.5% SLVT, at most 32 sinks over 5,255 datapath registers, stage spread 7.4 ps
   * - SLVT, top
     - pass: 3.8%
   * - fanout, top
     - pass: 12,480 feeder datapath registers, at most 32 sinks
   * - test nets, both levels
     - pass
   * - four-state reset
     - pass
   * - final netlists against the RTL
     - EQUIVALENT at both levels

Every check passed.

Not covered
-----------

* Macros lying inside the die, overlaps and placement legality belong to the sign-off command's placement and macros checks, and wires above the top routing layer to its routing check, so these scripts do not repeat them.
* The stage report takes the tile's own extraction in the layout tool, not the sign-off command's, so its slacks can differ slightly from the signed-off ones.
* The scan shift checks that every chain shifts. Capture, the ``scan_en`` tree's timing and fault coverage are left to sign-off's timing in the shift mode and are not simulated.
