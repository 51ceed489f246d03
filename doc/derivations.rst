Breda-RTU derivations
=====================

Throughput
----------

Peak is ``8 x LANES`` tests a cycle, 16 at two lanes, and the target is 12.
We count the cost of every pair in each shared resource, average it over the rays of the workload, and take the resource that saturates first.
Figures marked as assumptions are ours, not the workload's, and the tables below show how the result moves with them.

Workload
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Status
   * - Busy slots
     - 256, so every bank queue always holds pairs
     - workload
   * - Leaf size ``T``
     - 8 to 32 triangles, mean 16
     - workload
   * - Leaves with an odd triangle count
     - one half
     - assumption
   * - Pairs served by a leaf between two fills
     - at least 16
     - workload
   * - Pairs a ray ``P``
     - 6, the least the workload sends and the worst case for every per-ray cost
     - workload
   * - Occluded rays
     - one half
     - workload
   * - Non-opaque triangles
     - 5%, spread evenly over the leaves, half of them accepted by the bench's shader
     - workload, spread assumed
   * - Leaf cache hits ``h``
     - 3 pairs in 4 find their leaf among the two leaves whose header and row 0 the feeder keeps, because traversal sends the pairs of a leaf in runs
     - assumption
   * - Dead pairs ``d`` of an occluded ray
     - 1 of its 6, because the pairs of one ray enter different bank queues of equal depth within a few cycles and mostly start before the first hit is decided
     - assumption
   * - Steps of an occluded ray issued after its hit step
     - 8 on average (the rest of the hit's pair), bounded by the kill window below
     - assumption
   * - Rays that end with a bare END
     - 1 in 4
     - assumption
   * - Conversion requests
     - one for every tested pair, none saved across a ray's pairs
     - assumption

Cost of one tested pair
~~~~~~~~~~~~~~~~~~~~~~~

A leaf of ``T`` triangles has ``ceil(T/2)`` test rows and the vertex-only row 0, so a pair takes ``R = ceil(T/2) + 1`` tile cycles.
With half the leaves odd, the mean is ``R = 8 + 0.25 + 1 = 9.25`` tile cycles for 16 valid tests (86% of the lanes).

The bank reads rows 1 to ``n`` for every pair.
On a cache miss it also reads the header and row 0, which a hit takes from the feeder's cache.
A fill writes the header and every row of a leaf, ``R + 1`` writes, and fills go ahead of feeder reads.
Spread over the 16 pairs that a leaf serves, this gives per pair:

``bank cycles = (R - 1) + 2 (1 - h) + (R + 1) / 16 = 8.25 + 0.5 + 0.64 = 9.39``

Every tested pair also takes one conversion request (a setup store read), one pair port cycle, and one write and one read of its pair queue macro.
A dead pair takes the port cycle and the queue write and read, but no bank cycle, no conversion and no tile cycle, because it is dropped at pop.
A bare END takes a port cycle and nothing else.

Cost of one ray
~~~~~~~~~~~~~~~

Clear rays test all 6 pairs and occluded rays ``6 - d``, so a ray tests ``6 - d/2 = 5.5`` pairs on average.
Steps issued after a hit are counted as lost tile and bank cycles.
The test counter counts them when the ray was still live at issue, so the measured figure can only come out higher than this derivation.

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity a cycle
     - Use a ray
     - Tests a cycle at full use
   * - Leaf banks (one port each)
     - 8
     - ``5.5 x 9.39 + 8/2 = 55.6``
     - 12.7
   * - Tiles
     - 8 steps
     - ``5.5 x 9.25 + 8/2 = 54.9``
     - 12.8
   * - Conversion unit and setup store (one request a cycle, writes first)
     - 1
     - 5.5 conversions and 1 write
     - 13.5
   * - Pair port
     - 1
     - ``6 + 0.25 = 6.25``
     - 14.1
   * - Pair queue macro (four banks each)
     - 1
     - 12 accesses over two macros, 6 each
     - 14.7
   * - Alpha queue
     - 0.5 non-opaque hits
     - 0.1 hits
     - far above

A ray yields ``5.5 x 16 = 88`` tests, and the last column is ``88 x capacity / use``.
The workload therefore sustains about 12.7 tests a cycle at ``LANES = 2``, 79% of peak and 5% above the target.
The leaf bank port is the limit, with the tiles close behind, since each bank serves strip rows, header misses and fills on one port.

The margin rests on ``h`` and ``d``:

.. list-table::
   :header-rows: 1

   * - ``h``
     - ``d``
     - Banks
     - Tiles
     - Pair port
     - Sustained
   * - 1
     - 1
     - 13.3
     - 12.8
     - 14.1
     - 12.8 (tiles)
   * - 0.75
     - 0
     - 12.7
     - 12.9
     - 15.4
     - 12.7 (banks)
   * - 0.75
     - 1
     - 12.7
     - 12.8
     - 14.1
     - 12.7 (banks)
   * - 0.75
     - 2
     - 12.6
     - 12.7
     - 12.8
     - 12.6 (banks)
   * - 0.75
     - 3
     - 12.5
     - 12.6
     - 11.5
     - 11.5 (pair port)
   * - 0.5
     - 1
     - 12.1
     - 12.8
     - 14.1
     - 12.1 (banks)

The target holds while ``h`` is at least 0.48 and ``d`` at most 2.6.
The bench's workload must therefore send the pairs of a leaf in runs and the pairs of a ray close together, and the workload run's figure is the check.

Other limits that do not bind:

* The alpha queue takes at most 0.5 non-opaque hits a cycle.
  With at most 2 hits a ray on any triangle and 5% of them non-opaque, the workload sends ``0.144 x 2 x 0.05 = 0.014`` hits a cycle.
* A feeder takes a buffer credit when it forms the step, two cycles before the step leaves it.
  The decision register follows 17 cycles after the forming, and the feeder counts the credit of a miss again in the next cycle (18 cycles).
  The credit of a hit comes back from the alpha unit's register one cycle later (19 cycles), because the queue takes both hits of a step by their decision.
  A feeder therefore keeps at most ``HIT_BUFFER = 4`` non-opaque triangles in those cycles and issues at most 0.22 a cycle when they miss and 0.21 when they are hits.
  The workload issues ``0.05 x 1.73 = 0.09`` a cycle on every feeder when the non-opaque triangles are spread evenly.
  A leaf made only of non-opaque triangles that the ray hits streams at 0.21 triangles a cycle instead of 1.73.
* A feeder asks for a pair's conversion as soon as its header is in the leaf cache, and keeps up to three granted pairs ahead of the one that streams.
  The constants come back ``CONVERT_LATENCY`` (8) cycles after the grant, because the setup store's address and read data are registered on both sides of the macro.
  The conversion unit is then 94% busy (``0.144 x 6.5``), and with grants in turn a feeder waits at most 7 requests and the setup writes of that time.
  The wait plus the latency can exceed the time in which the pairs ahead stream, so the conversion unit is the first resource to check if the workload figure falls short.
  A burst of setup writes stalls the conversions for its length.

Kill window
-----------

A step that waits for nothing is decided in cycle 19, counted from its bank read in cycle 0, inside the limit of 23.
A ray stops before its remaining steps leave the feeders for these reasons:

* The decision register drives the kill broadcast, which every feeder sees in cycle 19.
* A feeder compares the broadcast with its active and prefetched pairs and with every step register between the bank read and the step stage.
  A step of the ray that is still inside the feeder in cycle 19 is dropped there, so no step of the ray leaves a feeder output register after cycle 19.
* The read enable of a bank read launched in cycle 20 is formed in cycle 19 with the broadcast in view, so no leaf row is read for the ray from cycle 20 on.
* The slot table ends the ray in cycle 19 and sends its result in cycle 20 at the earliest.
  No row is therefore read for a ray after its result leaves.

On the hit's own feeder the steps read in cycles 1 to 16 are issued in cycles 4 to 19, so at most 16 steps follow the hit step.
A second feeder streaming the same ray issues at most 17 (cycles 3 to 19).
These steps are tested, and those issued before the broadcast count in ``TESTS`` because their ray was still live at issue.

The align register took one of the six spare cycles, and the 5 left between 18 and 23 are reserved for timing closure.
Each may add one register on a path that the first layout shows to be too long, for example a second hop from the end tiles to the arbiter, a repeat of the kill broadcast towards the far feeders, or one more lane stage if the stage balance needs it.
Every cycle added before the decision widens the kill window by one step a feeder and holds buffer credits one cycle longer.

Reset lengths
-------------

``rst_n`` enters through an ``rtu_reset_sync`` on ``clk``, so its synchronized copy asserts at once and releases on the second edge after the pin rises.
Every core register therefore sees at least one edge in reset whatever the pulse length.
``hresetn`` is released synchronously to ``hclk`` and resets the fabric half at the ``hclk`` edges at which it is low, so a fabric reset must span at least one ``hclk`` edge.
Beyond that only the register crossing sets a minimum.

The crossing is a four-phase handshake of a request level from the fabric side and an acknowledge level from the core side, each through an ``rtu_sync`` into the other clock.
Each half is held clear while its own reset or the synchronized copy of the other domain's reset is asserted, and the two ``rtu_sync`` flops of that half are cleared with it.
After a reset both levels must be zero before either half samples the other, or the half that leaves reset first sees a stale level and replays or ends an access that the other half has dropped.

Core reset alone, with ``T_c`` the ``clk`` period and ``T_h`` the ``hclk`` period:

* ``rst_n`` falls at time 0, and the core half is cleared at once.
* The fabric sees the core reset through two ``hclk`` flops and clears its request on the next edge, by ``3 T_h`` after the fall, or ``4 T_h`` when the first flop goes metastable.
* The core half releases between ``L + T_c`` and ``L + 2 T_c`` after the fall, for a pulse of length ``L``, and samples the request first on the edge after that.

The request must be cleared before that sample, so ``L + 2 T_c > 4 T_h``.

Fabric reset alone, the fabric half and the flop ``fabric_released`` are cleared on the first ``hclk`` edge, by ``T_h`` after the fall.
The core half sees ``fabric_released`` through two ``clk`` flops and is cleared on the next edge, by ``T_h + 3 T_c``, or ``T_h + 4 T_c`` when the first flop goes metastable.
The fabric half leaves reset at the first ``hclk`` edge after ``L`` and samples the acknowledge there, so ``L > T_h + 4 T_c``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Needed ``L``
     - At the nominal clocks
   * - Core reset seen and cleared on the fabric side before the core half samples
     - ``4 T_h - 2 T_c``
     - 8.58 ns
   * - Fabric reset seen and cleared on the core side before the fabric half samples
     - ``T_h + 4 T_c``
     - 5.34 ns
   * - Each synchronizer captures the other domain's reset
     - ``T_h`` for either reset
     - 2.5 ns

The interface's minimum of 8 ``clk`` and 4 ``hclk`` cycles, whichever is longer, is 10 ns at the nominal clocks.
It covers the longest need (8.58 ns) with a margin of ``2 T_c`` (1.42 ns) for any ``hclk`` period, because ``4 T_h`` always exceeds ``4 T_h - 2 T_c``, and ``T_h + 4 T_c`` is below ``4 T_h`` when ``T_h`` is at least ``2 T_c`` and below ``8 T_c`` otherwise.
The 8 ``clk`` cycles alone (5.67 ns) would not be enough, so the 4 ``hclk`` cycles are the binding term.

The core's synchronizer releases on the second ``clk`` edge after ``rst_n`` rises, and the fabric's copy of it (``core_running``) on the second ``hclk`` edge after that.
A core-domain access whose address phase is on or before that ``hclk`` edge ends with ERROR.
The interface bounds this window by 2 ``clk`` cycles and 3 ``hclk`` cycles after ``rst_n`` rises, and the third ``hclk`` cycle covers the flop and wire delays between the two synchronizers.

Floorplan
---------

The outline follows from the cell areas of the scan-inserted trial netlists, the SRAM areas and the utilizations of the plan.

.. list-table::
   :header-rows: 1

   * - Input
     - Symbol
     - First estimate
   * - Tile cell area after scan
     - ``A_t``
     - 6,000 um2 (about 5,000 flops)
   * - Top cell area after scan
     - ``A_p``
     - 11,000 um2 (about 15,000 flops)
   * - Allowance for tree, hold and repair buffers
     - ``a``
     - 5% of the cell area at each level
   * - SRAM area
     - ``A_m``
     - ``2 x 2,793 + 2 x 351 + 9 x 1,404.5 = 18,929`` um2
   * - Tile utilization
     - ``u_t``
     - 0.68
   * - Top utilization (cells, SRAMs and tile outlines over the top's core)
     - ``u_p``
     - 0.62
   * - Channel between tiles
     - ``c``
     - 12 um at most
   * - SRAM height in the spine
     - ``H_m``
     - 84 um
   * - Logic band above and below the SRAM row
     - ``b``
     - 28 um

The derivation is:

* Tile area ``A_T = A_t (1 + a) / u_t``.
* Top area ``A = (8 A_T + A_m + A_p (1 + a)) / u_p``, with width ``W = sqrt(2 A)`` and height ``H = W / 2``.
* Four tiles and three channels fill the width, so the tile is ``w_T = (W - 3 c) / 4`` wide and ``h_T = A_T / w_T`` high.
* The spine is ``H_s = H_m + 2 b`` high.
  The two tile rows and the spine must fit the height, ``2 h_T + H_s <= H``, and what is left goes to the gaps between the tile rows and the spine.

.. list-table:: First estimate, to be replaced by the trial-netlist figures
   :header-rows: 1

   * - Result
     - Without allowance
     - With 5% allowance
   * - Tile area ``A_T``
     - 8,824 um2
     - 9,265 um2
   * - Top area ``A``
     - 162,124 um2
     - 168,704 um2
   * - Outline ``W x H``
     - 569.4 x 284.7 um
     - 580.9 x 290.4 um
   * - Tile ``w_T x h_T``
     - 133.4 x 66.2 um
     - 136.2 x 68.0 um
   * - Spine ``H_s``
     - 140 um
     - 140 um
   * - Height left for the two gaps ``H - 2 h_T - H_s``
     - 12.4 um
     - 14.4 um

The free-area reading of the top (top cells over the core less tiles and SRAMs) would be about ``11,550 / (168,704 - 74,120 - 18,929) = 15%``.
No 2:1 outline can raise it to 62%, because the 84 um SRAMs fix the spine's height and the tile rows fix its length.

.. list-table:: Measured inputs from the trial netlists
   :header-rows: 1

   * - Input or result
     - Value
     - Source
   * - ``A_t`` after scan
     - 4,492 + 384 = 4,876 um2
     - tile synthesis and scan swap, run tile-place-1
   * - ``A_p`` after scan
     - 23,784 + 2,698 = 26,482 um2, on the first top netlist
     - top synthesis and scan swap, run top-place-1
   * - ``a`` at the tile
     - 9%, from a trial through routing (69.0% routed, run tile-route-1)
     - routed tile
   * - ``a`` at the top
     - 15%, not yet confirmed by a routed top
     - placed top
   * - ``A_T``, ``w_T x h_T``
     - 8,227 um2, 127.0 x 64.8 um
     - run tile-place-1
   * - ``A``, ``W x H``
     - 187,800 um2, 612.9 x 306.5 um
     - run top-place-2
   * - Spine and channels
     - spine 174.7 um high, channels 5.2 to 5.7 um, no gap between the tile rows and the spine
     - run top-place-2

The top's logic came out more than four times the plan's estimate, so the die is 8% wider and 8% taller than the first estimate of 569 x 284 um, and the corners west of the tile rows hold only spine logic.

Clocking
--------

``clk`` enters at the middle of the south edge.
A trunk runs north through the centre channel of the south tile row to the spine centre, then east and west along the spine.
It feeds the eight tile clock pins, at the middle of each tile's spine edge, and the register groups of the spine.
The farthest tile pin lies about ``H/2 + 1.5 (w_T + c) = 145 + 222 = 367`` um of wire from the clock pin.

Each tile has its own tree, identical in all eight, with insertion delay ``D_T`` from its clock pin to its flops.
The top's tree is built so that the tile pins are reached ``D_T`` earlier than the spine's flops, and every flop of both levels sees the same total delay.
The tile's timing model carries ``D_T`` as the minimum and maximum clock tree path of its clock pin, at each corner.
The top's tree builder balances against that figure, and the top's timing reads the same model.
If the tile pins were balanced to the spine flops instead, tile flops would lag the spine by ``D_T`` (about 250 ps), and every feeder-to-tile bit would fail hold.

.. list-table::
   :header-rows: 1

   * - Budget
     - Target
     - Limit
   * - Clock pin to a tile pin
     - about 250 ps
     -
   * - Tile pin to tile flops, ``D_T``
     - about 250 ps
     -
   * - Clock pin to any flop, tile or spine
     - about 500 ps
     - 640 ps
   * - Skew across both levels
     - 60 ps inside the tile, 60 ps between tile pins and spine groups
     - 120 ps

The 140 ps between the target and the limit of the insertion delay covers the spread of the tile's tree between corners and the 5% derate on about 500 ps.
Only flat timing and the project's cross-level script see the skew between the levels, so both run from the first routed top on.

SRAM clock pins are sinks of the same tree as the registers that drive their addresses and capture their read data.
A separate macro tree would add its own skew between each macro and its registers, on paths that already carry the macros' 240 ps clock to output.

``hclk`` enters at the south edge beside ``clk`` and has its own small tree in the register block at the spine centre.
It crosses to ``clk`` only through the synchronizers, so no skew between the two trees is constrained.

Open points
-----------

These rules are missing from or unclear in the plan and the interface document, and the behaviour given here is the one we propose.

* The alpha test of an accepted response must leave the alpha count in the arbiter's decision of that response, in the same update as its kill entry 8 (or when the arbiter ignores it), and not through ``al_dec_valid`` in the cycle the response arrives.
  Otherwise a ray whose END is in and whose pairs are done ends clear in the cycle after the response, and its kill follows a cycle later for a ray that has already ended.
  ``al_dec_valid`` then covers rejected responses and dropped requests only.
* A kill can end several pairs in one feeder in one cycle (the prefetched pair, the active pair and pairs whose last row is in the step registers), while ``fd_end_valid`` reports one.
  The feeder queues its pair ends, up to 5, and reports one a cycle.
  The delay only holds back the reuse of the slot, because a ray is admitted only when the pairs of the ray two gens back have ended.
* Every step register of the feeder, from the bank read to the step stage, compares its step with the kill broadcast and drops a named one.
  A check at the step stage alone lets a step read before the broadcast leave after it.
* The throughput above holds only while at least 48% of the pairs find their leaf in the two-entry cache and an occluded ray has at most 2.6 dead pairs.
  The workload's generator must meet both, and the workload run's figure is the check.
* ``HIT_BUFFER = 4`` limits a feeder to 0.21 to 0.22 non-opaque triangles a cycle, because a buffer credit is held for 18 or 19 cycles.
  Leaves made mostly of non-opaque triangles then stream at an eighth of the full rate.
  The workload must spread its non-opaque triangles, or the buffer credit must come back when a step's hit flags are known instead of at the decision.
* The reset lengths above assume that each half of the crossing is held clear, with its synchronizer flops, while either reset is asserted.
  The interface document says only that either reset clears both halves.
