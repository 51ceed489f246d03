Breda-RTU specification
=======================

Breda-RTU is the any-hit shadow tester of a ray-tracing core.
For each ray it answers whether any opaque triangle, or any triangle whose alpha test the shader accepts, lies on the segment from the ray origin to ``tmax``.
Eight identical tiles test triangles, and a spine between the two tile rows holds the memories, the feeders, the hit arbiter and the alpha queue.
Ports, formats and registers are in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``rtu_top``
     - top
     - integration, reset synchronizers, result port buffer, tile instances ``u_tile0`` to ``u_tile7``
   * - ``rtu_ray_in``
     - top
     - ray port, holding buffer, slot check, ray store write
   * - ``rtu_setup``
     - top
     - axis permutation, shear constants, setup store write, and the conversion of each pair's ray to its leaf grid, shared by the eight feeders
   * - ``rtu_pair_queue``
     - top
     - pair port, slot check, eight bank queues of 64 in two 256x32 macros
   * - ``rtu_fill``
     - top
     - fill port and leaf bank writes
   * - ``rtu_feeder``
     - top
     - one per bank: pair pop, header read, leaf cache, conversion request, strip steps, kill check
   * - ``rtu_arbiter``
     - top
     - gathers the tile results, first opaque hit, kill broadcast, non-opaque hits to the alpha unit
   * - ``rtu_slot_table``
     - top
     - slot state, generations, pair and alpha counts, END, retire, result port
   * - ``rtu_alpha``
     - top
     - alpha credits, per-tile hit buffers, alpha queue, shader request and response
   * - ``rtu_regs``
     - top
     - AHB-Lite registers on ``hclk`` and the crossing to ``clk``
   * - ``rtu_tile``
     - tile
     - ``LANES`` lanes, the shared edge, clock gates, boundary registers
   * - ``rtu_lane``
     - tile
     - vertex transform, edge functions, determinant, distance test, hit flag
   * - ``rtu_sram_256x256``, ``rtu_sram_256x128``, ``rtu_sram_256x32``
     - both
     - memory wrappers
   * - ``rtu_clock_gate``, ``rtu_sync``, ``rtu_reset_sync``
     - both
     - clock gate, two-flop synchronizer, reset synchronizer

``LANES`` is 2.

Size
~~~~

The planned size was about 334,000 placed cells: 38,000 in each tile and 30,000 of the top's own logic.
The first syntheses gave 32,138 cells in the tile (37,246 placed and routed) and 152,476 in the top (207,352 placed), so the block holds about 505,000 placed cells.
The top is far over its estimate because its state is in flops: 256 slots with two outstanding counts each and 19 lookups in the slot table, the per-tile hit buffers and 256-entry state of the alpha queue, the setup and conversion pipeline and the feeders' prefetch and leaf cache hold about 35,000 registers.
One lane a tile would bring the total near 334,000, but only by halving the peak to 8 tests a cycle, which cannot reach the throughput goal of 12.
``LANES`` therefore stays at 2, and the planned size of the block is corrected to about 505,000 placed cells, of which 207,000 are the top's.
Routed, with the clock trees and repair buffers, the tile holds 37,917 cells and the top 253,346, about 557,000 in all.

Sign-off holds the top's own logic to 155,000 synthesized cells.
That limit rests on the table below, which splits the synthesis of the frozen RTL (``build/rtu_top/1_synth.v``) by unit and shows what the flops of each unit hold.
That netlist holds 152,685 instances: 152,664 standard cells, the 13 SRAMs and the eight tiles.
Sign-off counts the 152,664 standard cells against the limit, and the tiles are counted at their own level.

Synthesis flattens the top and keeps the hierarchical names of registers, clock gates and SRAMs only.
``checks/unit_size.py`` therefore gives each gate to the unit whose registers, clock gates or SRAM pins it feeds.
A gate that feeds several units, or only tiles and ports, goes to the unit that drives it (the buffer trees of the kill broadcast go to the arbiter).
The 140 gates that fit neither rule are driven and read by several units, and they have their own row.
Flop, clock gate and SRAM counts are exact.

.. list-table:: Top's own cells by unit, synthesis of the frozen RTL
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - SRAMs
     - Largest stores in flops
   * - ``rtu_slot_table``
     - 56,392
     - 11,500
     - 1,040
     - 0
     - 256 slots of 28 bits (7,168), 18 event queues (3,366)
   * - ``rtu_feeder`` x8
     - 47,753 (5,921 to 6,008 each)
     - 11,968 (1,496 each)
     - 0
     - 8
     - leaf cache (373 each), ray constants (373 each), step registers (250 each)
   * - ``rtu_setup``
     - 20,664
     - 4,115
     - 0
     - 1
     - setup pipeline (2,517), conversion pipeline (1,580)
   * - ``rtu_alpha``
     - 16,288
     - 5,127
     - 32
     - 1
     - hit buffers of 8 x 4 entries of 110 bits (3,520), state of the 256 queue entries (768)
   * - ``rtu_pair_queue``
     - 3,891
     - 908
     - 0
     - 2
     - head buffers (368), port buffer (128), push registers (128), queue pointers (112)
   * - ``rtu_arbiter``
     - 3,119
     - 858
     - 0
     - 0
     - four copies of the kill broadcast (396), hop and align registers (310)
   * - ``rtu_ray_in``
     - 2,741
     - 814
     - 0
     - 1
     - holding buffer of 2 x 256 bits (512), ray register to setup (256)
   * - ``rtu_regs``
     - 876
     - 199
     - 0
     - 0
     - three 32-bit counters (96), read data on both clocks (64)
   * - ``rtu_fill``
     - 434
     - 145
     - 0
     - 0
     - bank write register of 128 data bits, row and eight bank valid bits (145)
   * - ``rtu_top`` itself
     - 366
     - 77
     - 0
     - 0
     - result output and spare registers (67), five reset synchronizers (10)
   * - gates shared by several units
     - 140
     - 0
     - 0
     - 0
     -
   * - Total
     - 152,664
     - 35,711
     - 1,072
     - 13
     -

The table comes from ``python3 -B checks/unit_size.py build/rtu_top/1_synth.v --cells-report build/rtu_top/synth_cells.rpt``, which fails when its total differs from the synthesis report.
With ``--registers PREFIX`` it also lists the flops of one unit by register name.
The flops of the large units hold the following:

* Slot table.
  Each of the 256 slots keeps two 10-bit outstanding pair counts (one for each generation parity), ``gen``, state and outcome of 2 bits each, END seen and an incoming bit.
  The 18 event queues hold 3,072 entry bits (8 arbiter queues of 22 x 12 bits, 8 feeder queues of 10 x 10 and 2 alpha queues of 8 x 10) and 294 pointer and level bits.
  The other 966 flops are the count update pipeline, the alpha ordering, the 19 lookup answers and the result pick.
  The counts, the ``gen`` values and the queue entries load under their own clock gates (1,040), which replace a load multiplexer on each bit.
* Feeders.
  Each feeder keeps two cache ways of a 104-bit header, a 72-bit first strip row and the 8-bit bank row.
  It also keeps two 124-bit sets of ray constants returned by the conversion besides the 124-bit set in use, the formed step and the output step (two 37-bit vertices and the 47-bit meta each) and a two-row read data queue of 108 bits a row (230 with its flags).
  The remaining 270 flops hold the three prefetched pairs, the two stream contexts, the lookup and fetch stages and the credits.
* Setup.
  The ten-stage setup pipeline carries the ray to its 191-bit record, and its six radix-4 division stages hold 1,594 flops.
  Across nine stages, 864 of its flops carry the 96-bit FP32 origin, so that the record is written in one store access.
  The conversion pipeline that the eight feeders share holds the 181-bit record and 104-bit header read for the granted feeder and four stages of grid terms and carry-save shear products, ending in the 124-bit constants.
* Alpha unit.
  Each tile has four hit buffer entries of 110 bits (slot, ``gen``, 16-bit tag and 28-bit ``U``, ``V`` and ``det``) under their own clock gates.
  Every one of the 256 queue entries has a busy, a pending and a sent bit.
  The write and read registers of the macro and the shader request register take 384 flops, and the merge, pick and response stages the other 455.

Arithmetic
----------

Numbers below are exact integers or exact fixed-point values unless a rounding is named.
``rne(x)`` rounds a real ``x`` to the nearest integer, ties to even.
``sat_n(x)`` clamps an integer to the ``n``-bit two's complement range.
FP32 inputs with a zero exponent field are read as zero.

Setup (once per ray)
~~~~~~~~~~~~~~~~~~~~

``kz`` is the axis of the largest direction magnitude: 2 if ``|Dz| >= |Dx|`` and ``|Dz| >= |Dy|``, else 1 if ``|Dy| >= |Dx|``, else 0.
Then ``kx = (kz + 1) mod 3`` and ``ky = (kz + 2) mod 3``, and ``s`` is the sign bit of ``D[kz]``.

The shear constants are ``sx = rne(2**10 * D[kx] / |D[kz]|)`` and ``sy = rne(2**10 * D[ky] / |D[kz]|)``, as 12-bit two's complement numbers with 10 fraction bits (rounding point 2).
Their magnitude is at most 1024 because ``kz`` has the largest magnitude.

The segment length along the dominant axis is kept exactly: ``zlen = tmax * |D[kz]|``, the exact product of the two FP32 values.

A ray is degenerate when any origin, direction or tmax field has the exponent 255, when tmax is negative, or when ``D[kz]`` is zero.

Conversion to the leaf grid (once per pair)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The conversion unit permutes the origin and the anchor with ``kx``, ``ky``, ``kz`` and converts each component ``c`` to 2\ :sup:`-8` grid units (rounding point 1):

``G[c] = sat_48(sat_48(rne(O[c] * 2**(8 - e))) - sat_48(rne(A[c] * 2**(8 - e))))``

Each product is a power-of-two scaling, so the two roundings are shifts with round to nearest even, and a value that exceeds the 48-bit range saturates.
A field with exponent 255 saturates with its sign.
Where the anchor is a multiple of 2\ :sup:`e-8`, ``G`` equals the rounded exact difference.

The origin is then moved along the ray to the middle plane of the leaf on the dominant axis, ``z = 2048``, and the z axis is turned so that the ray runs towards positive z:

``zlo_w = sat_48(s ? 2048 * 2**8 - G[z] : G[z] - 2048 * 2**8)``

``ox = sat_24(rne((2**10 * G[x] - sx * zlo_w) / 2**10))`` and likewise ``oy`` with ``G[y]`` and ``sy``

``zlo = sat_24(zlo_w)`` and ``zhi = sat_24(zlo_w + rne(zlen * 2**(8 - e)))``

``ox``, ``oy``, ``zlo`` and ``zhi`` are 24-bit numbers with 8 fraction bits in grid units.
``zlo`` and ``zhi`` are the ray's start and end on the turned z axis, measured from the middle plane.

Vertices (once per strip row, in the feeder)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each vertex ``v`` is permuted to ``(v[kx], v[ky], v[kz])`` and its z is turned and moved to the middle plane:
``vz = s ? 2048 - v[kz] : v[kz] - 2048``, a 13-bit two's complement integer.
The tile receives ``(v[kx], v[ky], vz)``.

Transform (once per vertex, in the lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``X = 2**10 * (2**8 * v[kx] - ox) - 2**8 * sx * vz`` is exact in 2\ :sup:`-18` grid units.
The sheared coordinate is ``x = rne(X / 2**19)``, in units of two grid units, and likewise ``y`` (rounding point 3).
When ``x`` or ``y`` lies outside -8192 to 8191 the vertex is saturated, and no triangle with a saturated vertex is hit.
``z = vz`` needs no rounding.

Triangle test (once per triangle, in the lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a triangle ``(A, B, C)`` of transformed vertices:

* ``U = Cx * By - Cy * Bx``, ``V = Ax * Cy - Ay * Cx``, ``W = Bx * Ay - By * Ax``
* ``det = U + V + W``
* ``T = U * Az + V * Bz + W * Cz``

The triangle is hit when it is valid, no vertex is saturated, the ray is not degenerate, ``det`` is not zero, ``U``, ``V`` and ``W`` are all at least zero or all at most zero, and the distance lies in the segment:
``zlo * det <= 2**8 * T <= zhi * det`` for a positive ``det``, with both comparisons reversed for a negative one.

Edges with a zero function count as inside, so a ray through a shared edge or vertex hits at least one of the triangles on it.
The two triangles of a strip row share the edge ``(v[2k-1], v[2k])``: its function is ``U`` of triangle 0 and ``W`` of triangle 1, and it is computed once.

Range of the sheared coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``P`` be any point of the quantized ray (through ``(ox, oy, 0)`` with slopes ``sx``, ``sy``) that lies in the leaf's box, ``0 <= v < 4096`` on every axis.
The shear is constant along the ray, so a vertex's exact sheared x is ``(v[kx] - P[x]) - sx / 1024 * (vz - P[z])``, which is at most ``4095 + 4095 = 8190`` grid units in magnitude because ``|sx| <= 1024``.
In units of two grid units this is 4095, and the rounding adds at most one half.
Every vertex of a leaf that the quantized ray meets is therefore at most 4096 in magnitude, half of the 14-bit range.
A hit needs the ray to pass through the triangle within the rounding of the vertices, so every hit triangle has vertices well inside the range, and saturation never changes a result.
For a ray that meets the box, ``ox`` and ``oy`` lie within -2048 to 6143 grid units and do not saturate, and ``zlo`` and ``zhi`` only saturate where the true value is beyond -32768 or 32767, which lies outside -2048 to 2047, the range of ``T / det`` for a hit.
For hits ``|U|``, ``|V|`` and ``|W|`` are at most ``2 * 4097**2`` and ``|det|`` at most ``6 * 4097**2``, below 2\ :sup:`27`, so the shader fields of 28 bits hold them exactly.

Tile interface
--------------

A step is one strip row for one ray.
The feeder drives a step from its output register, and the tile registers it at its input.

.. list-table:: Step inputs of ``rtu_tile``
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``step_valid``
     - 1
     - a step is presented
   * - ``step_first``
     - 1
     - row 0 of a pair: vertices only, and the pair constants below are valid
   * - ``step_va``, ``step_vb``
     - 37 each
     - ``{vz[12:0], v[ky][11:0], v[kx][11:0]}`` of vertex a and b
   * - ``step_meta``
     - 47
     - ``{opaque1, valid1, opaque0, valid0, last, tag1[15:0], tag0[15:0], gen[1:0], slot[7:0]}``, carried unchanged; the valid bits gate the hits
   * - ``ray_ox``, ``ray_oy``
     - 24 each
     - moved origin
   * - ``ray_sx``, ``ray_sy``
     - 12 each
     - shear constants
   * - ``ray_zlo``, ``ray_zhi``
     - 24 each
     - segment on the turned z axis
   * - ``ray_degenerate``
     - 1
     - no hit for this ray

The ray constants are read only with a step whose ``step_first`` is set, and the tile keeps them for the following steps.
``last`` marks the last step of a pair.

.. list-table:: Result outputs of ``rtu_tile``
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - a step result is presented, exactly ``TILE_LATENCY`` (12) cycles after its step
   * - ``res_first``
     - 1
     - the step was a row 0
   * - ``res_meta``
     - 47
     - the step's ``step_meta``
   * - ``res_hit``
     - 2
     - hit of triangle 0 and triangle 1
   * - ``res_u``, ``res_v``, ``res_det``
     - 56 each
     - ``{triangle 1, triangle 0}`` of ``U``, ``V``, ``det`` (28 bits each)

Steps may come in any cycle, with gaps.
A row 0 step gives a result with no hits.
Rows of one pair come in order, and the first row of the next pair may follow the last row of a pair in the next cycle.

Latency
-------

Cycle 0 is the cycle in which the feeder launches a bank read of a strip row.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Register
   * - 0
     - feeder
     - bank read address and enable into the macro
   * - 1
     - feeder
     - read data registered
   * - 2
     - feeder
     - step formed, kill checked
   * - 3
     - feeder
     - feeder output register
   * - 4
     - tile
     - tile input register
   * - 5 to 14
     - lane
     - ``s1`` to ``s10``
   * - 15
     - tile
     - tile output register
   * - 16
     - spine
     - hop register at the arbiter, slot lookups presented
   * - 17
     - arbiter
     - align register, lookup answers
   * - 18
     - arbiter
     - decision register, one copy of the kill broadcast for each half of the spine (four feeders)

The read data passes one more register in the feeder, the head of its read data queue, so a step that waits for nothing is decided 19 cycles after its read, inside the limit of 23.
Assertions in ``rtu_top`` hold every step that waited for nothing to this limit in each bench run.
The align register is there because a lookup is answered one cycle after it is presented.
The kill broadcast is driven by the decision register and is seen by every feeder in cycle 19, so no step of a killed ray leaves a feeder output register after cycle 19.
The bench's ``lasthit`` and ``review2`` runs and the top's assertion that no leaf row is read for a ray after its result exercise this bound.

Slot life cycle
---------------

The slot table keeps, for every slot, the gen of its current ray, whether that ray is live, whether its END is seen, whether its result is pending or sent, and counts of outstanding pairs and alpha tests for the current ray and for the one before it.

* A ray leaves the holding buffer when its slot is free (interface document). Its setup record is written ``SETUP_LATENCY`` cycles later, and in that cycle the slot's counts move from current to previous, the current counts become zero, the gen is updated and the ray becomes live.
* A pair is outstanding from its acceptance until the arbiter has decided its last step, or until a feeder drops it.
* The pair port accepts no pair of a ray once it has accepted the ray's END. Its lookup shows the ray as ended from then on, and an END still on its way to the slot table counts as seen, so every accepted pair enters the counts ahead of its ray's END.
* A feeder drops a pair at pop when its ray is no longer live, and stops a pair at once when the kill broadcast names its ray; both count as the end of the pair.
* A non-opaque hit adds one to the ray's alpha count in the same update that ends its pair, if it is on the pair's last step, so the clear test never sees both counts at zero in between.
* An alpha test is outstanding from that update until its response arrives, or until its request is dropped because the ray has ended.
* A ray ends at the decision of its first opaque hit, at an accepted alpha response, or clear when its END is seen and both of its counts are zero. Its result is pending from then on, and it is sent after the kill has reached the feeders.
* Results of steps of a ray that is no longer live are ignored by the arbiter.

Alpha path
----------

Each feeder holds two credit counters.
A queue credit stands for one of the 32 alpha queue entries that belong to the feeder's tile (entries ``32 * tile`` to ``32 * tile + 31``).
A buffer credit stands for one of the ``HIT_BUFFER`` (4) places in the tile's hit buffer.
A feeder issues a step with a non-opaque valid triangle only when it has one queue credit and one buffer credit for each such triangle, and holds the step otherwise.
Both credits come back when the triangle is decided as a miss or ignored.
On a hit the buffer credit comes back when the hit leaves the buffer for the queue, and the queue credit when the queue entry is freed by a response or a dropped request.
The queue takes one triangle a cycle from the eight buffers in turn, and a tile's buffer may give one in each cycle.
A triangle can be taken in the two cycles before its decision, so that both hits of a step leave the buffer with their decision.
Its queue entry is then reserved, and the decision makes it pending or frees it.
A hit that is still in the buffer at its decision is taken later.
The queue sends requests from pending entries.
It keeps a registered mark for each window of 16 entries that holds pending entries, and it looks at the next marked window in every cycle, so that the windows with pending entries are served in turn.

Resets
------

``rst_n`` is synchronized in ``rtu_top`` (asynchronous assertion, two-flop release) and drives the synchronous reset of every core register and of each tile's ``rst_n`` port.
``hresetn`` is released synchronously to ``hclk``, as on an AHB-Lite bus, and drives the synchronous reset of the fabric half of ``rtu_regs`` directly, so that the bus can complete an address phase to the block at the first ``hclk`` edge after the release.
The bus outputs ``ahb_hreadyout`` and ``ahb_hresp`` come from ``hclk`` registers of that half.
A flop on ``hclk`` and a two-flop synchronizer on ``clk`` carry the fabric reset to the core half of the crossing.
Three more synchronizers of ``rst_n``, one beside each port edge (west, north and east), gate that edge's handshake outputs.
Their asynchronous clear drops the handshakes as soon as ``rst_n`` falls, and their release holds them low for two more ``clk`` cycles.
A synchronizer near its pins keeps the gated outputs off the die-wide reset wire.
The core synchronizer is bypassed by ``test_mode``.
The port synchronizers reset no register, so they have no bypass.

Fill port
---------

The fill inputs are registered as they arrive, beside the north pins, and the bank decode and the write data register take them from there one cycle later.
``fill_valid`` therefore enables no wide register, because the L1 side's input delay leaves too little of the cycle to enable 128 flops from it.
A fill is presented to its feeder two cycles after its transfer and written at the end of the third cycle, which is ``FILL_LATENCY``.
A pair sent in the cycle after its fills still reads the new rows, because its slot check at the pair port, its bank queue and the feeder's lookup come before its first bank read.

Result port
-----------

Results leave through an output register and a spare register in ``rtu_top`` beside the east pins, so that ``result_valid`` and ``result_data`` come from registers there and ``result_ready`` reaches only them.
The slot table sends a result whenever the spare is empty, and counts it as sent then.
The outside cannot tell this apart from the port transfer, because it reuses a slot only after taking its result.
``RESULTS`` counts port transfers.

Pair end accounting
~~~~~~~~~~~~~~~~~~~

Every accepted pair with at least one strip row ends exactly once in the counts.
Its end is the arbiter's decision of its step marked ``last``, whether or not the ray is still live.
A feeder that drops a pair at pop, or stops a pair on a kill before it has issued the step marked ``last``, reports the end itself.
A pair with no strip rows is never queued: an END on it is recorded at the port, and it is not counted.

Spine signals
-------------

All core logic is synchronous to ``clk`` with the synchronous active-low reset ``rst_n`` (the synchronized core reset).
Unless a row says otherwise, a signal is driven from a register of its source unit, and a request with a ``ready`` is taken in a cycle in which both are high.
``f`` is a feeder (and its bank and tile), 0 to 7.

Setup record
~~~~~~~~~~~~

Written by ``rtu_setup`` into the setup store at the ray's slot, read by the feeders.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - ``O[kx]``, ``O[ky]``, ``O[kz]`` (FP32 as received)
   * - 107:96, 119:108
     - ``sx``, ``sy``
   * - 121:120
     - ``kz``
   * - 122
     - ``s``
   * - 123
     - degenerate
   * - 171:124
     - ``zlen_m``, the 48-bit product of the tmax and ``D[kz]`` significands with their hidden bits
   * - 180:172
     - ``zlen_e``, the sum of the two exponent fields, so that ``zlen = zlen_m * 2**(zlen_e - 300)`` (``zlen_m`` is zero when either is zero)
   * - 188:181
     - slot
   * - 190:189
     - gen
   * - 255:191
     - zero

Signals between units
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Meaning
   * - ``ray_acc_valid``, ``ray_acc_slot``
     - ray_in, slot_table
     - a ray was taken into the holding buffer (marks the slot incoming)
   * - ``free_slot``; ``free_ok``
     - ray_in, slot_table; back
     - slot of the head ray; one cycle later, whether that slot is free for the next gen
   * - ``setup_in_valid``, ``setup_in_ray``
     - ray_in, setup
     - the head ray leaves the holding buffer (256 bits as received)
   * - ``ray_store`` read: ``tag_rd_valid``, ``tag_rd_slot``; ``tag_rd_ready``; ``tag_rd_data[15:0]``
     - slot_table, ray_in; back
     - ray tag read for a result; the data comes two cycles after the cycle in which ``tag_rd_ready`` was high
   * - ``setup_wr_valid``, ``setup_wr_slot``, ``setup_wr_gen``
     - setup, slot_table
     - the setup record of a ray is written in this cycle; the ray is live from the next cycle
   * - conversion: ``cv_req[f]``, ``cv_slot[f]``, ``cv_header[f][103:0]``; ``cv_grant[f]``; ``cv_valid[f]``, ``cv_data[123:0]``
     - feeders, setup; back
     - one request a cycle over all feeders (setup store writes first): the setup record of the slot is read and converted with the header's bits 103:0, and the ray constants ``{degenerate, kz[1:0], s, zhi, zlo, sy, sx, oy, ox}`` come back on ``cv_data`` with ``cv_valid[f]``, ``CONVERT_LATENCY`` cycles after the grant
   * - ``cv_req[f]``
     - feeders, ray_in
     - a conversion waits, so ``ray_ready`` is low two cycles later
   * - ``pq_lk_slot``; ``pq_lk_gen``, ``pq_lk_live``, ``pq_lk_incoming``
     - pair_queue, slot_table; back
     - slot lookup, answered one cycle later; ``pq_lk_live`` is low once the ray's END is accepted
   * - ``pq_acc_valid``, ``pq_acc_slot``, ``pq_acc_gen``, ``pq_acc_rows``, ``pq_acc_end``
     - pair_queue, slot_table
     - a pair was accepted; counts one outstanding pair when ``pq_acc_rows`` is set, records END when ``pq_acc_end`` is set
   * - ``pq_error``
     - pair_queue, regs
     - a pair was dropped as a protocol error
   * - bank queue head: ``bq_valid[f]``, ``bq_data[f][31:0]``; ``bq_pop[f]``
     - pair_queue, feeder; back
     - the oldest pair of bank ``f``, taken when ``bq_pop[f]`` is high
   * - ``fill_wr_valid[f]``, ``fill_wr_row``, ``fill_wr_data[127:0]``
     - fill, feeder
     - write this row of bank ``f`` in this cycle, ahead of any read; invalidates the leaf cache
   * - ``fd_lk_slot[f]``, ``fd_lk_high_slot[f][6:0]``, ``fd_lk_match_slot[f]``; ``fd_lk_gen[f]``, ``fd_lk_live[f]``
     - feeder, slot_table; back
     - slot lookup, answered one cycle later; the one slot from three registers (see below)
   * - ``fd_end_valid[f]``, ``fd_end_slot[f]``, ``fd_end_gen[f]``
     - feeder, slot_table
     - a pair ended at the feeder (dropped at pop or stopped by a kill)
   * - ``fd_tests[f][1:0]``
     - feeder, regs
     - valid triangles of live rays issued in this cycle
   * - ``kill_valid[8:0]``, ``kill_slot[8:0]``, ``kill_gen[8:0]``
     - arbiter, feeders, slot_table and alpha
     - the decision register: rays ended by the decision of the previous cycle (entries 0 to 7 opaque hits from the tiles, entry 8 an accepted alpha test); each names a ray that was live, and no ray twice
   * - ``buf_credit[f][1:0]``, ``queue_credit[f][1:0]``
     - arbiter and alpha, feeder
     - credits returned to feeder ``f`` in this cycle (0 to 2 of each)
   * - tile results ``res_*`` of tile ``f``
     - tile, arbiter
     - see the tile interface
   * - ``ar_lk_slot[f]``; ``ar_lk_gen[f]``, ``ar_lk_live[f]``
     - arbiter, slot_table; back
     - slot lookup, answered one cycle later
   * - ``ar_valid[f]``, ``ar_slot[f]``, ``ar_gen[f]``, ``ar_last[f]``, ``ar_alpha[f][1:0]``
     - arbiter, slot_table
     - the decision of tile ``f``'s step, driven with the kill broadcast: pair ends (last), alpha tests added
   * - ``hit_valid[f][1:0]`` and the hit fields
     - arbiter, alpha
     - non-opaque hits of live rays into tile ``f``'s hit buffer
   * - ``al_lk_slot``; ``al_lk_gen``, ``al_lk_live``
     - alpha, slot_table; back
     - slot lookup, answered one cycle later
   * - ``al_dec_valid[1:0]``, ``al_dec_slot[1:0]``, ``al_dec_gen[1:0]``
     - alpha, slot_table
     - alpha tests ended (response, or request dropped)
   * - ``al_accept_valid``, ``al_accept_slot``, ``al_accept_gen``
     - alpha, arbiter
     - an accepted response; the arbiter decides it with the tile results of the same cycle and, if the ray is still live and no tile kills it, drives it as kill entry 8
   * - ``al_error``
     - alpha, regs
     - a response with no outstanding request
   * - ``result_sent``
     - slot_table, regs
     - a result was taken at the result port

Rules for lookups and kills:

* A lookup presented in cycle ``t`` is answered in cycle ``t + 1`` and reflects every kill broadcast up to and including cycle ``t`` and every other slot table event up to cycle ``t - 1``.
* The slot table ends a ray in the cycle its kill is broadcast (entries 0 to 7 with outcome opaque, entry 8 with outcome alpha) and sends its result no earlier than the next cycle.
* A feeder compares its active and prefetched pairs with the broadcast in every cycle after its lookup was presented, and issues no step of a named ray from the cycle after the broadcast on.
* The arbiter ignores a tile result whose ray its lookup shows not live, or that the broadcast of the current cycle names, and names a ray at most once in one decision.

Feeder register copies
~~~~~~~~~~~~~~~~~~~~~~

No datapath register of a feeder may drive more than 32 sinks.
A slot that is compared with the kill broadcast loads each of its bits with about 27 pins, three for each of the nine entries, so every slot register of the lookup, fetch, prefetch and context stages has a copy that feeds only this compare.
The lookup slot leaves the feeder from three registers, because the slot table's read mux and its kill compare together loaded one bit with 49 sinks:

* ``fd_lk_slot`` reads slots 0 to 127 and chooses the half with its bit 7,
* ``fd_lk_high_slot`` reads slots 128 to 255,
* ``fd_lk_match_slot`` feeds the table's own kill compare.

Event back-pressure
~~~~~~~~~~~~~~~~~~~

The slot table takes pair acceptances on one update port and every other count event (feeder pair ends, arbiter decisions, alpha decrements) through small queues, one event a cycle, on a second port.
Its registered output ``hold[8:0]`` has one bit for each feeder and one for the alpha unit.
Bit ``f`` rises when the decision queue of tile ``f`` or the pair end queue of feeder ``f`` reaches its threshold, and bit 8 when either decrement queue does.
While a feeder sees its bit it forms no new step and pops no pair, and while the alpha unit sees bit 8 it starts no queue read and lowers ``shader_rsp_ready``.
Each hold bit passes two registers, one beside the queues and one beside its unit.
Each queue is deep enough for the events still in flight when its hold bit rises: 18 decisions a tile, 7 pair ends a feeder and 5 decrements a channel.
An alpha decrement never overtakes a queued decision of the same ray that adds alpha tests.
The alpha unit also reads the kill broadcast, so that a request whose ray a kill names between its lookup and its presentation is dropped.

Constraints
-----------

``constraints/rtu_top.sdc`` serves the layout flow and both sign-off modes, which sign-off selects with ``SIGNOFF_MODE``.
Case analysis holds ``scan_en`` and ``test_mode`` low in functional mode and high in scan shift.
There are 10 path exceptions, six in functional mode and the four crossing commands again in scan shift.
``hresetn`` is timed as a bus input in every mode and has no exception, and in scan shift ``rst_n`` is an ordinary input as well.
The counts below are those of top-signoff-3 (top-closure-3), of the design before ``hresetn`` became a bus input, when two more exceptions bounded it. On top-closure-4 sign-off counted 16,290 endpoints under the 12 exceptions of that time (top-signoff-4), 4,372 fewer, and again 16,290 on top-closure-5 (top-signoff-6); which groups shrank has not been traced. On the placed top of the repaired RTL (top-repair-9) the early sign-off counted 20,962 endpoints under the 10 exceptions, and on the final top (top-repair-11, whose synthesis takes ``rst_n`` as asynchronous) sign-off counts 5,494 (top-signoff-9, top-signoff-11), not split by group; the cause of the fall has not been traced.
Behind the clock tree the flow's own mode also times removal from ``rst_n``, as scan shift does, so that hold repair pads the synchronizers' clear pins.
The flow's own mode leaves ``scan_en`` free for hold repair and bounds its setup paths to 10 ns, and sign-off never reads that mode.

.. list-table:: Exceptions of the top and the endpoints that sign-off finds under them
   :header-rows: 1

   * - Exception
     - Modes
     - Endpoints
     - Endpoint group
   * - ``set_max_delay`` 709 ps ``-from rst_n``
     - func
     - 9,933
     - registers, clock gates and tile pins that the raw core reset reaches
   * - ``set_false_path -hold -from rst_n``
     - func
     - 9,933
     - the same
   * - ``set_max_delay`` one ``clk`` period ``-from clk -to hclk``
     - func, shift
     - 34 in each
     - fabric flops that take core data
   * - ``set_false_path -hold -from clk -to hclk``
     - func, shift
     - 34 in each
     - the same
   * - ``set_max_delay`` one ``clk`` period ``-from hclk -to clk``
     - func, shift
     - 140 in each
     - core flops that take fabric data
   * - ``set_false_path -hold -from hclk -to clk``
     - func, shift
     - 140 in each
     - the same
   * - Total
     -
     - 20,562
     -

Each count follows from the RTL:

* ``rst_n`` (9,933).
  The raw reset clears its four synchronizers (core, west, north and east) directly, which gives 8 clear pins.
  Synthesis builds the core synchronizer's test bypass as a multiplexer with a consensus term, and ``test_mode`` held low does not cut that term.
  The raw reset therefore also reaches all that the synchronized core reset reaches: the 8 tile ``rst_n`` pins, the 768 enables of the slot table's count and ``gen`` clock gates, and the D pins of the 9,148 core flops that have a reset value.
  The last endpoint is the bypass input that ``test_mode`` cuts, where the timer ends the path.
  By unit the 9,148 flops are the slot table's 7,127 (256 slots of 26 reset bits, 284 queue pointer, level and fill bits, and 187 valid and control bits), the alpha unit's 966 (the three 256-bit entry state vectors and 198 control bits), 74 in each feeder, 174 in the pair queue, 118 in ``rtu_regs``, 110 in the arbiter, 35 in setup, 14 in the ray port, 9 in the fill port and the 3 result valid bits of ``rtu_top``.
  The sum is 8 + 8 + 768 + 9,148 + 1 = 9,933.
* ``clk`` to ``hclk`` (34).
  The fabric half takes the 32 bits of ``response_data`` into ``ahb_hrdata`` once the synchronized acknowledge is seen, and the first stages of the acknowledge synchronizer and of the core reset's copy on ``hclk`` make 2 more.
* ``hclk`` to ``clk`` (140).
  The core half reads the held request into ``response_data`` (32 bits) and into the clear of the three 32-bit counters, their 8 byte flags and the 2 status bits (106).
  The first stages of the request synchronizer and of the fabric reset's copy on ``clk`` make 2 more.

The scan chains keep each clock's flops on their own chains, so scan shift adds no crossing, and its crossing counts equal the functional ones.
A count that changes means that a reset or a crossing reaches other logic than listed here, and sign-off's record check compares the total with ``runs/signoff.csv``.

RTL freeze
----------

The RTL is frozen at commit ``c2d4674``.
Both levels were laid out from ``930c970``, which differs from it only in a function that the assertions use, and sign-off's RTL check compares the layouts with the frozen RTL.
A later RTL change needs a reason from a report, a review or a failing test, given in its commit message and in the run records.
Seven changes have been made since, each called for by a line of the top's sign-off or layout reports or by a failing bench part, and each passing the bench, coverage and mutants before it was committed:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Record
   * - ``2e52729``
     - fill port registered before its wide write enable, feeder slot registers copied for the slot table halves and the kill compare
     - ``runs/top_rtl_1.rst``
   * - ``b3bf09b``
     - setup unit's products as partial products a stage earlier, slot table event pick by grant, feeder prefetch entry from registers
     - ``runs/top_rtl_2.rst``
   * - ``e2b9c82``
     - ray and pair ports steer only the last mux of their lookup registers, ray tag register loaded unqualified, zlen rounding carry in the stage 4 adder
     - ``runs/top_rtl_3.rst``
   * - ``39dbee8``
     - fabric half reset by ``hresetn`` directly, bus outputs from its registers
     - ``runs/repairs_1_0.rst``
   * - ``a6d7bdf``
     - a pair behind its ray's END dropped
     - ``runs/repairs_1_0.rst``
   * - ``aa38403``
     - alpha pending pick of the next marked window, hit buffers taken before the decision, faster buffer credits
     - ``runs/repairs_1_0.rst``
   * - ``31fb3cf``
     - three-entry ray holding buffer, ``ray_ready`` low while a conversion waits
     - ``runs/repairs_1_0.rst``

No latency at the ports changed in the first three, and the last four change only what their records give.
The top of top-closure-3 was laid out from ``35a008c``, which holds the first three, and the tile from ``d836a37``, whose tile RTL is the frozen one.
The last four change only the top's RTL.
