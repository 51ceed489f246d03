Top sign-off on the closure layout (top-signoff-3)
==================================================

top-signoff-3 ran every sign-off check of the top except the deck DRC on the layout top-closure-3 (commit ``35a008c``, ``runs/top_closure.rst``), in both modes at SS, TT and FF.
The deck DRC alone took most of the 16,558 s of top-signoff-2, so it was left for the closing run.
The checks ran as separate ``--only`` runs beside each other, each into its own folder, with the tile's report of tile-signoff-5: the function group (``-j 3``), gate simulation (``-j 2``), the timing group (``-j 5``, 3,944 s), the logic and layout groups (``-j 3``), LVS with the project items (``-j 2``), and the static drop alone (``-j 1``, 3,498 s).
The first run of the layout group was stopped by the machine's memory limit in its drop analysis, which took 31 GB beside the other runs, so the drop ran again alone.
Every result is therefore SIGNOFF PARTIAL, and the top is not signed off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-2 (top-eco-3)
     - top-signoff-3 (top-closure-3)
   * - lock, design, structure, equiv, crossings, grid, placement, parasitics, corners
     - pass
     - pass
   * - rtl
     - pass, 60 of 111,280 compare points on random cycles
     - pass, 86 of 113,503 compare points on random cycles (the setup unit's new partial products)
   * - bench, coverage, gatesim
     - pass, 15 runs
     - pass, 16 runs (78 s in all beside other runs); lines 99.3%, branches 97.4%
   * - mutants
     - open, 21 of 30 and 14 of 20 (older bench)
     - pass, 27 of 30 and 14 of 20
   * - size
     - open, 151,900 cells against 90,000
     - pass, 155,370 logic cells against at most 232,500
   * - lvs
     - pass
     - pass
   * - slack, func
     - setup -21.6 ps at SS (209 of 76,297 ends, 1.68 ns); hold +10.0 ps at FF
     - setup -8.9 ps at SS (27 of 77,780 ends, 0.164 ns); hold +7.8 ps at FF
   * - slack, shift
     - setup -2.69 ns at two ends (crossing bound since corrected)
     - setup +6.73 ns, hold +29 ps at SS; removal -23 ps at SS, -19 ps at FF, at four of ten reset synchronizer pins
   * - electrical
     - fail, 0.494 ns slew on 8 pins of the inverted test_mode net
     - pass, no pin over its slew or load limit
   * - ir
     - fail, VDD 3.19%, VSS 2.27% against 1.5%
     - pass, VDD 1.681% (11.8 mV) and VSS 1.672% (11.7 mV) against 1.7%, both at a pair queue SRAM
   * - power
     - 417.9 mW at TT
     - pass, 409 mW at TT on the workload (an estimate for the SRAMs)
   * - routing, macros, levels, goals
     - pass, pass, open, open
     - not run: this run was stopped after LVS to leave memory for the drop analysis
   * - drc
     - pass on 379 of 1,891 windows
     - not run

Setup in functional mode
------------------------

The worst ends are the result port's data register, whose enable comes from the ``result_ready`` input::

    setup/func/SS: -0.008862 ns (at least 0), result_ready to result_data[20]$_DFFE_PP_/D;
                   27 of 77780 endpoints miss, by 0.1636 ns in all

The path itself takes 282 ps after the 320 ps input delay, inside the port's budget.
It misses because the input delay refers to the register nearest the mean clock arrival, a slot table flop clocked at 590.5 ps, while ``result_data[20]`` is clocked at 517.8 ps, 73 ps earlier.
The six fill capture registers from ``fill_data`` miss by up to 4.7 ps in the same way.
The cure is a later clock at these capture registers (a delay on their leaf nets after the tree, which the paths out of them can afford, since ``result_data`` drives only its port), not more logic repair.
It has not been tried.

Removal in shift mode
---------------------

In shift mode ``test_mode`` bypasses the reset synchronizers, and ``rst_n`` is an ordinary input whose earliest arrival is the reference register's clock::

    removal/shift/SS: -0.022991 ns (at least 0), rst_n to u_core_reset_sync.stage2$_DFF_PN0_/RESETN;
                      4 of 10 endpoints miss, by 0.04892 ns in all

The flow's own mode keeps the functional mode's hold false path on ``rst_n``, so hold repair never saw these pins.
On the rebuilt top-closure-0 the timing group passed shift mode (setup +6.60 ns, no removal miss), so the new clock tree clocks these flops later against the reference register.
The flow's mode must time ``rst_n`` and ``hresetn`` as the shift mode does for hold, so that repair pads the four pins.
It has not been done.

Static drop
-----------

The spine's M5 straps at 5.4 um (``runs/top_closure.rst``) brought the drop inside the top's share of the budget, with little to spare::

    drop/VDD: 1.681 % (at most 1.7), 11.8 mV at u_pair_queue.g_macro[0].u_queue.u_macro (106.24, 176.688)
    drop/VSS: 1.6716 % (at most 1.7), 11.7 mV at u_pair_queue.g_macro[0].u_queue.u_macro (106.24, 176.304)

The worst point moved from a clock buffer at the west edge to the pair queue SRAM at the west end of the SRAM row.
We grouped sign-off's node voltages by region (a short script outside the project, on ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``).
top-signoff-2 kept no node voltages, so its worst points alone stand for the frozen grid.

.. list-table:: Worst static drop by region, sign-off, top-signoff-3 (mV)
   :header-rows: 1

   * - Region
     - VDD
     - VSS
   * - west end (x below 86 um)
     - 7.5
     - 7.2
   * - column 0 of the spine
     - 11.8 (the pair queue SRAM)
     - 11.7
   * - column 1
     - 7.0
     - 6.6
   * - column 2
     - 6.8
     - 6.5
   * - column 3
     - 6.5
     - 6.3
   * - east end (x above 560 um)
     - 6.2
     - 6.3
   * - over the tiles' outlines
     - 9.0
     - 9.1

In top-signoff-2 the worst points were 22.3 mV on VDD at a clock buffer 14 um from the west edge and 15.9 mV on VSS at a clock buffer at (82.7, 106.9) um, both in the west end.
The SRAM's figure rests on the power that the requirements give it, since it has only a typical view.

Not checked
-----------

* The deck DRC was not run on top-closure-3.
* Sign-off's routing, macros, levels and goals checks were not run on top-closure-3.
* Sign-off did not record this run: ``runs/signoff.csv`` still holds the figures of top-signoff-2 for the top.
