Top whole sign-off (top-signoff-2)
==================================

top-signoff-2 is the first whole sign-off run of the top that finished, on the layout top-eco-3 (the routed top-route-2 database after two ECO rounds) and the RTL of ``930c970``, in both modes (``func`` and ``shift``) at SS, TT and FF.
It ran with ``-j 3`` beside other runs and took 16,558 s, most of it in the deck DRC, and ended in SIGNOFF FAIL: ir and electrical fail, and mutants, size, slack, levels and goals are open.
The tile's views and its report came from tile-signoff-3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, structure, equiv, rtl, gatesim, bench, coverage
     - pass
     - 49 ignored inputs listed; 60 of 111,280 compare points of the RTL check rest on 20,000 random cycles; bench 15 of 15 runs
   * - crossings
     - pass
     - the raw resets' arcs through the scan bypass mux are listed and not verified
   * - grid, placement, macros, lvs, parasitics, corners, power
     - pass
     - power 417.9 mW at TT on the workload, an estimate for the SRAMs
   * - size
     - open
     - 151,900 cells against 90,000
   * - mutants
     - open
     - 21 of 30 with the bench of that commit (one more proved equivalent); control 14 of 20
   * - slack
     - fail
     - func setup -21.6 ps at SS (209 of 76,297 ends, 1.68 ns in all); shift setup -2.69 ns at two ends; hold +10.0 ps at FF
   * - electrical
     - fail
     - slew 0.494 ns against 0.32 ns on 8 pins of one net
   * - ir
     - fail
     - VDD 3.19% (22.3 mV), VSS 2.27%, against 1.5%
   * - drc, routing, clocks, sdc, constrained, exceptions
     - pass
     - the deck ran on 379 of the die's 1,891 windows
   * - levels
     - open
     - the tile's report of tile-signoff-3 said OPEN; tile-signoff-4 has since passed
   * - goals
     - open
     - 11.005 tests a cycle against 12

The tile's whole run with the final bench (tile-signoff-4, 26 checks passed) ended in SIGNOFF PASS, with 28 of 30 and 14 of 20 mutants caught.

Setup
-----

Sign-off's extraction reads the top about 8 ps slower than the router's: the ECO stage ended at -13.2 ps, and sign-off finds -21.6 ps at ``u_fill.wr_data[82]`` from ``fill_valid``::

    setup/func/SS: -0.021604 ns (at least 0), fill_valid to u_fill.wr_data[82]$_DFFE_PP_/D;
                   209 of 76297 endpoints miss, by 1.682 ns in all

The flat timing check on the same parasitics gives -17.0 ps with the tiles' own parasitics under their instances (``doc/checks.rst``).

Shift mode failed at two ends by 2.69 ns::

    setup/shift/SS: -2.6904 ns (at least 0), rst_n to u_regs.u_core_reset_sync.stage1$_DFF_P_/D

In shift mode the resets are inputs timed against the 10 ns shift clock, with 2.5 ns of input delay, and the reset views that the register block passes into the other clock domain were held to the clock crossing bound, which was a fixed 709 ps.
The bound is now one period of the core clock in each mode.
We timed the final top in shift mode with the router's extraction before and after that change: the two ends went from -2.11 ns to +7.18 ns, and the worst setup slack of the mode is +4.58 ns.
Sign-off has not been run again on the corrected constraints.

Slew on the test_mode net
-------------------------

Eight pins fail the slew limit, all on the net that inverts ``test_mode`` (``_059816_``), which one ``INVx1`` drives across 66 um to the scan bypass muxes of the reset synchronizers and their neighbours::

    slew/func/SS: 8 pins over; worst _249037_/A2 0.4942 ns (at most 0.32)

The layout flow holds ``test_mode`` by case analysis in every stage, so no repair ever saw a transition on this net.
The fix is a stronger driver or a buffer on the net in the ECO stage, which has not been made.

IR drop
-------

The top's static drop is over its 1.5% share on both supplies::

    drop/VDD: 3.1856 % (at most 1.5), 22.3 mV at clkbuf_10_0_0_clk (14.04, 168.75)
    drop/VSS: 2.2703 % (at most 1.5), 15.9 mV at clkbuf_leaf_144_clk (82.674, 106.92)

Sign-off feeds each supply over its 28 M9 pin shapes, which run the whole height of the die, so the drop builds up below M9.
The worst points are clock tree buffers, where the tree's drivers cluster in the spine.
Between the rails and M7 the spine has only M5 and M6 straps at a 10.8 um pitch.
This is the tile's first failure again, where denser and better connected lower straps brought the drop from 2.69% to 0.45%.
The top's grid has not been changed yet.

Not run or not judged
---------------------

* The top's mutant score in this run used the bench of its commit; the bench that followed catches 27 of 30 (``doc/verification.rst``).
* The SRAM macros have typical views only, so paths through them, their power and the IR drop are estimates.
