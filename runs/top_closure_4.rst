Top closure: port capture clocks and reset removal (top-closure-4)
==================================================================

top-signoff-3 left two timing classes open on top-closure-3, both at the top's ports.
top-closure-4 is the top rebuilt from synthesis on commit ``83e3cbb`` with the tile of tile-signoff-5, at 8 threads beside a running sign-off.
Synthesis gave the same netlist as for top-closure-3, byte for byte.

Result capture in functional mode
---------------------------------

Sign-off's worst path in top-signoff-3::

    setup/func/SS: -0.008862 ns (at least 0), result_ready to result_data[20]$_DFFE_PP_/D;
                   27 of 77780 endpoints miss, by 0.1636 ns in all

The input delay of ``result_ready`` counts from the register nearest the mean clock arrival, a slot table flop behind a clock gate at 590.5 ps.
``result_data[20]`` hangs on a plain leaf at 517.8 ps, so the port path of 282 ps lost 73 ps against its budget.
The fill capture registers (``u_fill.capture_*``) sit on early leaves beside the north pins in the same way.

The top's clock tree stage now moves every ``result_data`` and ``u_fill.capture_*`` register behind one ``BUFx4f`` for each leaf that they share, placed at the centre of its registers, before timing repair.
That is 172 registers on 15 new leaves.
What these registers drive is an output port (``result_data``) or the fill write register, which both had the slack for a later launch.

Removal in shift mode
---------------------

In top-signoff-3 shift mode missed removal by 23 ps at four reset synchronizer pins from ``rst_n``.
The flow's own mode kept the functional false path on hold from ``rst_n`` and ``hresetn``, so hold repair never padded them.
Behind the tree the flow now times both resets with a minimum input delay of 0 against their clocks, as shift mode does.
Synthesis still reads the false path: with the resets timed there, synthesis gave another netlist (155,055 cells against 156,094) that reached global routing at -82 ps, at ``u_pair_queue.lk_slot``.

Figures
-------

Router's figures at SS for setup and FF for hold, and the project's checks on the final layout.
Flat timing and the clock tree check read the router's extraction of the top and sign-off's extraction of the tile (tile-signoff-5).

.. list-table::
   :header-rows: 1

   * -
     - top-closure-3
     - top-closure-4
   * - setup at global routing
     - -29.4 ps, TNS -903 ps
     - -11.3 ps, TNS -188 ps
   * - setup after detailed routing
     - -9.2 ps, TNS -116 ps
     - -7.9 ps, TNS -21.2 ps
   * - setup after the ECO rounds
     - -6.1 ps, TNS -102 ps
     - +10.0 ps, TNS 0
   * - hold after the ECO rounds
     - +10.1 ps
     - +5.8 ps
   * - removal at the reset synchronizers, flow's mode, FF
     - not timed
     - +21.4 ps
   * - standard cells, utilization (floorplan check)
     - 217,751, 63.3%
     - 218,192, 63.1%
   * - flat timing, setup at SS
     - -6.6 ps, 22 ends (sign-off's extraction)
     - +10.0 ps (router's extraction)
   * - flat timing, hold at FF
     - +3.6 ps
     - +8.2 ps
   * - clock insertion and skew from the clk pin
     - 586.5 ps, 53.9 ps
     - 575.9 ps, 56.4 ps
   * - datapath fanout, test nets, scan shift
     - pass (32 sinks, 176 of 176 chains)
     - pass (32 sinks, 176 of 176 chains)

The worst flat setup end is now ``u_fill.capture_data[53]``, at the ECO stage's 10 ps margin.
The ECO stage held the margin at every end, so the 8 ps by which sign-off's extraction read the top slower than the router's in top-signoff-2 is covered.

Not checked here: sign-off's own timing of this layout, which the closing sign-off run measures.
