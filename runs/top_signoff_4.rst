Closing sign-off runs (tile-signoff-6, top-signoff-4)
=====================================================

Both levels ran their whole sign-off with ``--record``, as ``make signoff`` runs them, on this machine beside other runs.
tile-signoff-6 ran at ``-j 4`` on the tile of tile-signoff-5 (commit ``cd1dbc1``), and top-signoff-4 at ``-j 7`` on top-closure-4 (commit ``83e3cbb``).
Their figures are in ``runs/signoff.csv``.
A clean rebuild of the tile from ``83e3cbb`` gave the same netlist, DEF, LEF and Liberty as the layout that was signed off, byte for byte.

Tile
----

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +20.4 ps at SS and hold +4.8 ps at FF, as in tile-signoff-5.
The bench now runs the any-hit traversal, so the recorded throughput is 11.237 and the power 26.2 mW.

Top
---

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 6405 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_haddr[8]
   FAIL  slack        45 of 46 items passed, 6419 s
           fail pending/*: nothing fails under the pending row rtu_top:slack: remove the row
   FAIL  clocks       15 of 16 items passed, 12306 s
           fail port_skew/func/SS/clk: 0.042117 ns (at most 0.03545), u_fill.capture_data[127]$_DFF_P_/CLK at 0.5987, mean 0.5566; 131 of 1448 port registers over
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL rtu_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: goals

The run took 13,292 s, and its deck DRC check ended 5,274 s into it.
Every timing item passed: setup +4.9 ps at SS and hold +9.8 ps at FF in functional mode, and setup +4.65 ns in shift mode with no removal miss.
The slack check failed only because its pending row was still there, and the row is now removed.

.. list-table::
   :header-rows: 1

   * -
     - top-signoff-3 (top-closure-3)
     - top-signoff-4 (top-closure-4)
   * - setup, functional, SS
     - -8.9 ps, 27 ends
     - +4.9 ps
   * - hold, FF
     - +7.8 ps
     - +9.8 ps
   * - shift mode
     - removal -23 ps at four flops
     - setup +4.65 ns, no miss
   * - port skew of clk
     - within 35.45 ps
     - 42.1 ps, 131 of 1,448 port registers over
   * - port buffers
     - pass
     - ``ahb_haddr[8]`` without a buffer
   * - static drop
     - 1.681%
     - 1.681% (11.8 mV)
   * - deck DRC
     - not run
     - 0 on 385 of 1,922 windows
   * - LVS, routing, macros, levels
     - LVS pass, the others not run
     - pass
   * - power at TT
     - 409 mW
     - 411.8 mW
   * - mutants, coverage
     - 27/30 and 14/20, 99.34% and 97.39%
     - the same

The port skew failure comes from the later leaves of top-closure-4.
A whole ``BUFx4f`` stage put the fill capture registers 42 ps after the port registers' mean arrival, while the result paths needed about 10 ps.
The next layout must give those leaves only the delay that their paths need.
In the final netlist ``ahb_haddr[8]`` drives an OR4 and an OR5 of the AHB address decode directly, where in top-closure-3 it drove a repair buffer, so a timing repair removed its buffer. Which stage did it was not traced.

The project's flat timing and clock tree checks then read sign-off's extraction of both levels (``make check-flat-timing check-clock-tree``)::

    setup  SS            8.2          0.0          0  u_fill.capture_data[53]$_DFF_P_/D
    hold   FF            8.2          0.0          0  u_tile2/g_stage[9].first_q$_DFF_P_/D
    insertion delay 598.6 ps at u_fill.capture_data[127]$_DFF_P_/CLK (limit 640 ps)
    skew 61.6 ps (limit 120 ps)

Flat timing across both levels passes now, against -6.6 ps at 22 ends on top-closure-3, and its pending row is removed.
The floorplan, SLVT, fanout, scan shift and test net checks passed on top-closure-4 (``runs/top_closure_4.rst``).

Not run here: the four-state reset check on this layout, and ``signoff run --release``, since the top is not signed off.
