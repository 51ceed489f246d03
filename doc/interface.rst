Breda-RTU interface
===================

Breda-RTU takes shadow rays from the dispatcher, ray-leaf pairs from traversal and leaf data from the L1 side, and returns one result per ray: occluded by an opaque triangle, occluded by a triangle whose alpha test the shader accepted, or clear.
All ports except the register bus are synchronous to ``clk``.
Every transfer is a valid/ready handshake: a transfer happens in a cycle in which both are high at the rising edge of the clock.
A source never withdraws or changes a valid transfer until it is taken.
Every ready output of the block is driven by a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted at any time, released synchronously to ``hclk`` as on an AHB-Lite bus
   * - ``ray_valid``, ``ray_ready``, ``ray_data``
     - in, out, in
     - 1, 1, 256
     - clk
     - dispatcher rays
   * - ``pair_valid``, ``pair_ready``, ``pair_data``
     - in, out, in
     - 1, 1, 32
     - clk
     - traversal ray-leaf pairs
   * - ``fill_valid``, ``fill_ready``, ``fill_addr``, ``fill_data``
     - in, out, in, in
     - 1, 1, 11, 128
     - clk
     - L1 leaf row writes
   * - ``shader_req_valid``, ``shader_req_ready``, ``shader_req_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - alpha test requests
   * - ``shader_rsp_valid``, ``shader_rsp_ready``, ``shader_rsp_data``
     - in, out, in
     - 1, 1, 32
     - clk
     - alpha test responses
   * - ``result_valid``, ``result_ready``, ``result_data``
     - out, in, out
     - 1, 1, 32
     - clk
     - ray results
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - hclk
     - AHB-Lite slave (``ahb_haddr[11:0]``, 32-bit data)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     -
     - scan chain ends, shifted on ``clk`` and ``hclk``

Ray
---

``ray_data`` carries one ray.
The block names a ray by its slot and a 2-bit generation.
The dispatcher gives generation 0 to the first ray of a slot after reset, and advances the generation by one (modulo 4) each time it reuses the slot.
It may reuse a slot only after it has taken that slot's result from the result port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - origin x, y, z (FP32)
   * - 127:96, 159:128, 191:160
     - direction x, y, z (FP32)
   * - 223:192
     - tmax (FP32)
   * - 231:224
     - slot
   * - 233:232
     - gen
   * - 249:234
     - ray tag, returned in the result
   * - 255:250
     - reserved, ignored

The ray port has a three-entry holding buffer, and ``ray_ready`` is high while the buffer has a free entry and no pair waits for the conversion of its ray.
A ray's setup write and these conversions share the setup store, where the write goes first, so new rays wait while the pairs already accepted are converted.
With no pair outstanding, the port takes one ray a cycle.
Rays leave the buffer in order.
The ray at the head leaves when its slot is free, which is when the ray before it in that slot (gen - 1) has sent its result, and no pair and no alpha test of the ray two generations back (gen - 2) is outstanding.
A ray for a slot that is still busy therefore waits in the buffer and holds the rays behind it.

The ray is valid for testing once its setup record is written, ``SETUP_LATENCY`` cycles after it leaves the holding buffer.

Degenerate rays are rays with a non-finite origin, direction or tmax component, a negative tmax, or a zero direction (all components zero after subnormals are flushed).
They take part in the protocol like any other ray, but no lane reports a hit for them, so they end clear.

Pair
----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - slot
   * - 9:8
     - gen
   * - 12:10
     - bank (leaf bank and tile, 0 to 7)
   * - 20:13
     - header row of the leaf in that bank
   * - 25:21
     - strip rows, 0 to 31
   * - 26
     - END: this is the ray's last pair
   * - 31:27
     - reserved, ignored

A pair asks for the ray to be tested against the leaf whose header is at ``row`` in ``bank`` and whose strip rows follow at ``row + 1`` to ``row + n`` (row numbers wrap modulo 256).
A pair with ``n = 0`` tests nothing.
A pair with ``n = 0`` and END set is a bare END, for a ray whose last real pair has already been sent.
A pair with ``n = 0`` and END clear has no effect beyond its protocol check.

The port checks each pair against the slot table.
``d`` is ``(pair gen - slot gen) mod 4``, where the slot gen is the generation of the slot's last ray whose setup record is written (3 after reset).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - d = 0, ray live, its END not yet accepted
     - accepted: queued in its bank's queue, END recorded
   * - d = 0, ray live, its END accepted
     - dropped, no error (the ray's pairs are complete)
   * - d = 0, ray ended
     - dropped, no error (the ray has its result)
   * - d = 2 or 3
     - dropped, no error (an earlier ray of the slot)
   * - d = 1, a ray with this slot and gen is in the holding buffer or the setup pipeline
     - held at the port until that ray is live, then accepted
   * - d = 1 otherwise
     - dropped as a protocol error, counted in ``PAIR_ERRORS`` and flagged in ``STATUS``

The traversal side must have completed a ray's transfer on the ray port before it sends the ray's first pair.
A pair of ray ``(s, g)`` (slot ``s``, gen ``g``) must be offered on the pair port before ray ``(s, g + 2)`` is transferred on the ray port.
A held pair blocks the pairs behind it.
Each bank has a queue of 64 pairs, and ``pair_ready`` falls when the pair at the port cannot enter its bank's queue.

A ray can only end clear after its END has been accepted.
A pair that arrives after a pair with END of the same ray is dropped without error and never tested, even while the ray is still live.
Every pair that a clear result waits for therefore comes before the ray's END.

Fill
----

``fill_addr`` is ``{bank[2:0], row[7:0]}`` and ``fill_data`` is the row written there.
Fills are written in the order they are accepted.
An accepted fill is written into its bank within ``FILL_LATENCY`` (3) cycles, ahead of any feeder read of that bank, and it invalidates that feeder's leaf cache.
A pair may be sent as soon as the fills of its leaf have been accepted.
The L1 side may rewrite a leaf once every ray that was given a pair for that leaf has its result.
A pair whose leaf is rewritten while the pair is outstanding reads a mixture of old and new rows, and its outcome is undefined.
``fill_ready`` is low only during reset.

Leaf rows
---------

A leaf is a header row followed by strip rows.
Vertex coordinates are 12-bit unsigned offsets ``v`` on the leaf's grid: the world position is ``anchor + v * 2**e``.

.. list-table:: Header row
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - anchor x, y, z (FP32)
   * - 103:96
     - grid exponent ``e`` (two's complement, -128 to 127)
   * - 127:104
     - reserved, ignored

.. list-table:: Strip row
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0, 23:12, 35:24
     - vertex a x, y, z
   * - 47:36, 59:48, 71:60
     - vertex b x, y, z
   * - 87:72
     - tag of triangle 0
   * - 88
     - triangle 0 valid
   * - 89
     - triangle 0 opaque
   * - 105:90
     - tag of triangle 1
   * - 106
     - triangle 1 valid
   * - 107
     - triangle 1 opaque
   * - 127:108
     - reserved, ignored

Strip row ``k`` (``k`` from 0) brings vertices ``v[2k]`` (a) and ``v[2k+1]`` (b).
Row 0 carries vertices only, and its triangle fields are ignored.
Row ``k >= 1`` forms triangle 0 from ``(v[2k-2], v[2k-1], v[2k])`` and triangle 1 from ``(v[2k-1], v[2k], v[2k+1])``.
A leaf with an odd number of triangles clears the valid flag of the last triangle 1.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - slot
   * - 9:8
     - gen
   * - 25:10
     - ray tag
   * - 27:26
     - outcome: 0 clear, 1 opaque hit, 2 accepted alpha test
   * - 31:28
     - zero

A ray gives exactly one result.
It ends at its first decided opaque hit, or at its first accepted alpha test, or clear when its END has been accepted and none of its pairs and alpha tests is outstanding.
Where a ray has both an opaque hit and an accepted alpha test, either outcome may be reported.
Results leave in any order.

Traversal after a result
------------------------

Traversal runs in any-hit mode.
Once it learns that a ray has its result, it stops traversing that ray and drops the ray's pairs that it has not sent yet.
It learns this a fixed delay after the result port, which we set at 12 cycles:

* 3 cycles for the result to travel from the block's east edge to traversal on the west side,
* 2 cycles for traversal to register it and mark the ray ended in its own ray table,
* 7 cycles of pairs that are already past that mark in traversal's pair issue pipeline and output register.

A pair of a ray whose result was taken at clock edge ``c`` is therefore never offered on the pair port at edge ``c + 12`` or later.
Pairs offered before that edge still arrive, and a pair that waits on the port for ``pair_ready`` is completed, because a transfer is not withdrawn.
The block drops them without error, as it drops every pair of an ended ray (see Pair).
Traversal that follows this rule always meets the bound given in Pair, because ray ``(s, g + 2)`` can only be transferred after ray ``(s, g + 1)`` has been set up and has sent its result, more than 12 cycles after the result of ray ``(s, g)`` was taken.
The block's function needs no more of the rule than that.
The sustained throughput of the specification is measured with traversal that follows it.

Alpha test
----------

A lane hit on a valid triangle without the opaque flag is sent to the shader.

.. list-table:: ``shader_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - slot
   * - 9:8
     - gen
   * - 25:10
     - triangle tag
   * - 33:26
     - alpha queue index
   * - 61:34
     - barycentric numerator ``U`` (28-bit two's complement)
   * - 89:62
     - barycentric numerator ``V``
   * - 117:90
     - determinant ``det``
   * - 127:118
     - zero

``U``, ``V`` and ``det`` are the exact lane values (see the plan), and ``W = det - U - V``.
Every hit fits these widths.

.. list-table:: ``shader_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - slot
   * - 9:8
     - gen
   * - 17:10
     - alpha queue index
   * - 18
     - accept
   * - 31:19
     - ignored

A response echoes the slot, gen and index of its request.
Responses may come back in any order, and the shader may hold any number of requests.
A response for an index with no request outstanding is dropped and flagged in ``STATUS``, where a request is outstanding from its transfer until its response arrives.
A response for a ray that has already ended is dropped without error.
A request whose ray has ended before the request is presented on the port is not sent.
A request already presented is never withdrawn, so it may still be taken after its ray's result, and its response is then dropped.
An accepted test ends a live ray with outcome 2.

Registers
---------

The registers are on the AHB-Lite port, on ``hclk``.
Accesses are 32 bits wide at word addresses, and transfers of other sizes are treated as word transfers.
``ID`` is in the fabric domain, and the rest are in the core domain and are reached through a handshake crossing.
A core-domain access has at most ``4 + n`` wait states, where ``n`` is 4 ``clk`` cycles rounded up to whole ``hclk`` cycles, and up to ``n + 1`` more when it starts within ``n`` ``hclk`` cycles after another core-domain access has ended, because the crossing must first return to idle.
These bounds allow each synchronizer flop of the crossing to resolve a cycle late.
At the nominal clocks ``n`` is 2, so such an access has at most 6 wait states, or 9 right after another, and 4 or 5 when no flop resolves late.
While the core is in reset, every access to a core-domain register ends at once with an ERROR response.
Unmapped addresses read as zero and ignore writes, with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x52545501
   * - 0x004
     - ``STATUS``
     - RW1C
     - bit 0: a pair was dropped as a protocol error; bit 1: a shader response had no outstanding request; bits 31:2 read as zero
   * - 0x008
     - ``PAIR_ERRORS``
     - RO
     - pairs dropped as protocol errors, saturating at 0xFFFFFFFF
   * - 0x00C
     - ``TESTS``
     - RO
     - lane tests on valid triangles of rays that were live when the step was issued, wrapping
   * - 0x010
     - ``RESULTS``
     - RO
     - results sent, wrapping
   * - 0x014
     - ``CONTROL``
     - WO
     - writing 1 to bit 0 clears ``PAIR_ERRORS``, ``TESTS`` and ``RESULTS``, and the register reads as zero

Resets
------

``rst_n`` clears the core domain and ``hresetn`` the fabric domain, and either clears both halves of the register crossing.
Each reset must stay low for at least 8 cycles of ``clk`` and 4 cycles of ``hclk``, whichever is longer (10 ns at the nominal clocks).
``ray_ready``, ``pair_ready``, ``fill_ready`` and ``shader_rsp_ready``, ``result_valid`` and ``shader_req_valid`` fall as soon as ``rst_n`` falls, stay low while it is low, and rise no earlier than the third rising edge of ``clk`` after it rises.
A core reset alone ends every ray without a result, clears the slot table (every slot back to gen 3, ended) and empties every queue.
The outside must then start again with generation 0 in every slot and reload the leaves it needs.
A core-domain access in flight when ``rst_n`` falls ends with OKAY or ERROR.
A fabric reset alone leaves the core running, and a core-domain access started before it is abandoned.
``hresetn`` must rise after a rising edge of ``hclk``, within the budget of the bus inputs, and the fabric leaves reset at the next edge.
``ahb_hreadyout`` and ``ahb_hresp`` are driven by ``hclk`` registers, so they change only after ``hclk`` edges, and from the first edge at which ``hresetn`` is low they are high and OKAY.
An access in the first cycle after either reset ends behaves as in normal operation.
For the fabric reset this is the address phase at the first ``hclk`` edge at which ``hresetn`` is high, also on a bus where another slave owns the data phase of that edge.
A core-domain access whose address phase lies within 2 ``clk`` cycles and 3 ``hclk`` cycles after ``rst_n`` rises may still end with ERROR.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests meeting on
     - Outcome
   * - a ray for a slot that is busy
     - the ray waits at the head of the holding buffer (see Ray)
   * - a pair or END of an ended ray
     - dropped without error
   * - a pair or END after its ray's END
     - dropped without error, also while the ray is live
   * - a pair for a ray still in the holding buffer or setup pipeline
     - held at the port, then accepted
   * - several pairs of one ray in different banks
     - tested in any order; the first opaque hit decided ends the ray
   * - a fill to a row that a feeder reads in the same cycle
     - the fill is written first, and the read returns the new row
   * - a fill and a later pair for the same leaf
     - the pair reads the filled rows
   * - alpha responses out of order
     - each is matched by its index
   * - an opaque hit and an accepted alpha test of one ray in one cycle
     - the opaque hit is reported
   * - an access to a core-domain register while the core is in reset
     - ERROR response at once
   * - an AHB access while the fabric is in reset
     - not taken (``ahb_hreadyout`` is high from the first ``hclk`` edge of the reset, no register changes)
