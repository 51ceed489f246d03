Breda-RTU verification
======================

The top-level testbench ``tb/rtu_tb.sv`` drives every port of ``rtu_top`` and checks what comes out against cases that the reference model in ``model/`` computes.
The model is written from the specification alone and is bit-exact.
Each bench run reads one case set from ``tests/cases/`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Case sets
---------

A case set ``NAME`` is a group of files that ``$readmemh`` reads, written by ``model/gen_cases.py``.
Every file holds one hexadecimal word per line, without comments.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``NAME.count.hex``
     - 32 bits
     - word 0 fills, 1 rays, 2 pairs, 3 hits, 4 phases, 5 the exact ``TESTS`` figure or 0xFFFFFFFF, 6 the lowest ``TESTS`` figure, 7 the highest
   * - ``NAME.fill.hex``
     - 160 bits
     - ``{phase[7:0], 13'b0, addr[10:0], data[127:0]}``
   * - ``NAME.ray.hex``
     - 264 bits
     - ``{phase[7:0], ray_data[255:0]}``
   * - ``NAME.pair.hex``
     - 48 bits
     - ``{ray[15:0], pair_data[31:0]}``, where ``ray`` is the line of the pair's ray in ``NAME.ray.hex``
   * - ``NAME.expect.hex``
     - 8 bits
     - one line per ray: bit 0 clear allowed, bit 1 opaque hit allowed, bit 2 accepted alpha test allowed
   * - ``NAME.hit.hex``
     - 120 bits
     - every hit of a valid non-opaque triangle that the model finds: ``{ray[15:0], tag[15:0], det[27:0], v[27:0], u[27:0]}``

Fills, rays and pairs are in the order in which they are sent.
Phases run one after another from 0.
A phase starts when every result of the phase before has been received: its fills are sent first, and its rays and pairs follow as soon as the last fill is accepted.
A ray is sent only after the result of the previous ray in its slot has been received, and a pair only after the transfer of its ray.
The generator orders the files so that these rules never stall the traffic for good.
The exact ``TESTS`` figure is given only for a case in which no ray can end before its last pair is decided.
The lowest figure counts the valid triangles of the pairs of rays whose only allowed outcome is clear, and the highest counts every valid triangle of every pair.

Bench shader
------------

The bench's shader accepts a request when bit 0 of the triangle tag is set.
It answers after a random delay, in any order, unless the run asks for a fixed delay.
A request whose tag has bit 15 set is answered only after 2000 cycles, which lets a test hold one request while its slot is reused.

Checks
------

* Every ray gives exactly one result, with its slot, gen and tag, and an outcome that ``NAME.expect.hex`` allows.
* Every alpha request names a ray in flight and equals one of that ray's entries in ``NAME.hit.hex`` in tag, ``U``, ``V`` and ``det``, and no entry is requested twice.
* ``STATUS`` and ``PAIR_ERRORS`` are zero at the end of a run that sends no protocol error, and ``TESTS`` lies in the case's range (or equals the exact figure).
* No ready or valid output is high while the core reset is asserted.
