Top closure: port registers and port buffers by ECO (top-closure-5)
===================================================================

top-signoff-4 failed two port items on top-closure-4: the port skew of ``clk`` and one input port without a buffer.
top-closure-5 is top-closure-4 (commit ``83e3cbb``) with one more stage on its routed database, ``12_port_eco`` (``flow/top_port_eco.tcl`` through ``flow/eco.tcl``), at 8 threads, commit ``579e864``.
The ECO stage of top-closure-4 (``11_eco``) was run again from that commit and gave the same DEF, byte for byte.

Failing report lines
--------------------

From top-signoff-4::

   fail port_skew/func/SS/clk: 0.042117 ns (at most 0.03545), u_fill.capture_data[127]$_DFF_P_/CLK at 0.5987, mean 0.5566; 131 of 1448 port registers over
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_haddr[8]

Diagnosis
---------

Port skew.
The tree stage of top-closure-4 put every ``result_data`` and ``u_fill.capture_*`` register behind one ``BUFx4f`` on each leaf that they shared.
In top-signoff-4 the fill capture registers stood 29 to 42 ps after the mean clock arrival, and the result registers 22 to 38 ps.
The fill port did not need the later clock: its worst path, ``fill_data[53]`` to ``u_fill.capture_data[53]``, had 5 ps of setup at SS, of which 222 ps went to three delay cells (``HB3xp67``, ``HB4xp67``, ``HB4xp67``) that hold repair had added against that same later clock, since the port's minimum input delay is 0.
The result registers do need it: their path from ``result_ready`` missed setup by 8.9 ps in top-signoff-3 with them 73 ps ahead of the mean.
Their group with ``result_data[0]`` sat on a leaf that already stood 9 ps after the mean before the buffer (tree stage's estimate), and ended 38 ps after it.

Port buffer.
After placement ``ahb_haddr[8]`` drove one repair buffer and nothing else, so the tree stage's ``buffer_ports`` gave it no port buffer, and the tree stage's setup repair then removed that repair buffer.
In the tree stage's database the port drives an ``OR5x1`` and an ``OR4x1`` of the AHB address decode directly.

Trials on the tree stage, not kept
----------------------------------

Three changes to the tree stage were tried first, each run from the placement of top-closure-4 in a separate build.
None was kept, since each left the router's setup short of its margin:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route WNS / TNS (ps)
     - After the ECO rounds (ps)
   * - top-closure-4, as built
     - -11.3 / -188
     - +10.0
   * - port buffers held against repair (``dont_touch``) after ``buffer_ports``; a later leaf only for a group 15 ps ahead of the mean, which none was
     - -33.7 / -2,400 (``u_ray_in.entry`` from ``ray_valid``, whose port buffer stayed ``BUFx2``; top-closure-4 had sized it to ``BUFx6f``)
     - not routed
   * - no ``dont_touch``; ``buffer_ports -inputs -outputs`` again after each repair
     - -107.7 / -5,906: ``buffer_ports -outputs`` buffered every output a second time
     - not routed
   * - inputs by ``buffer_ports -inputs``, outputs only where no buffer drives them
     - -33.7 / -1,592 (``scan_out[99]``; ``result_data`` at -26.6 on their own leaves)
     - not routed
   * - later leaf (``BUFx12f``) for each result group that it brings nearer 15 ps after the mean, at most 25 ps; the fill registers on their leaves
     - -25.0 / -837
     - -9.9: an SRAM read path, ``u_ray_in.u_ray_store`` to ``u_ray_in.tag_rd_data[4]``, through 16 buffers in series (+113.6 ps through 6 in top-closure-4); the second ECO round changed no cell
   * - the same, with buffer chains of more than 8 on missing paths taken out before the ECO repair
     - as above
     - -9.6 at slot table registers, after 15,214 changed cells

The placement and the tree are the same in all of them; the repairs after the tree land differently, and the routed setup moved by about 20 ps from run to run.
The fix therefore went onto the routed database of top-closure-4, which met the ECO margin, as a scripted stage.

Fix
---

``flow/top_port_eco.tcl`` makes its edits in the first ECO round, after the router's extraction is read and before the repair, which then runs for setup and hold in full:

- ports without a buffer get one (``flow/port_buffers.tcl``): ``buffer_ports -inputs``, which skips inputs whose only load is already a buffer, and a buffer after the driver of any output that no buffer drives. It gave ``ahb_haddr[8]`` one ``BUFx2``.
- the 140 fill capture registers go back to the 10 leaves that fed their later-leaf buffers, and the 300 delay cells on their port paths, each the only load of the net before it, are taken out. Hold repair then padded them again for the earlier clock.
- each result group is measured on the router's extraction against the mean; a group more than 30 ps after it (5 ps inside the limit) joins the nearest other group's buffer. The group of ``result_data[0]``, at 39.4 ps, joined its neighbour; the other four stood 23.4 to 26.2 ps after the mean and kept their buffers.

Figures
-------

Router's figures at SS for setup and FF for hold (``make top-port-eco``), with the router's extraction:

.. list-table::
   :header-rows: 1

   * -
     - top-closure-4
     - top-closure-5
   * - setup after the ECO rounds
     - +10.0 ps, TNS 0
     - +10.2 ps, TNS 0
   * - hold
     - +5.8 ps
     - +10.0 ps
   * - router DRC violations, unrouted nets
     - 0, 0
     - 0, 0
   * - result registers after the mean clock arrival
     - up to 39.4 ps
     - +24.5 to +29.1 ps
   * - fill capture registers after the mean
     - up to 42 ps (sign-off)
     - +8.9 to +15.6 ps
   * - ports with no buffer among their loads or at their driver
     - ``ahb_haddr[8]``
     - none (1,024 ports with loads or drivers)
   * - hold cells in this stage
     - none
     - 300 delay cells taken out, 653 hold buffers added by the hold repair

The hold repair added more cells than were taken out; where they went was not traced.
It ran on an extraction made after the edits, in which the moved clock pins had no wires yet.
The router read +10.2 ps of setup and +10.0 ps of hold after the second round, whose own extraction found nothing to repair.

The project's checks on the final layout, with the router's extraction of the top and sign-off's extraction of the tile (tile-signoff-6)::

   make check-flat-timing check-clock-tree FLAT_TOP_SPEF=build/checks/extract/rtu_top/parasitics/SS.spef
   make check-floorplan-top check-slvt-top check-fanout-top check-test-nets-top check-scan-shift-top CHECK_STAGE=final

.. list-table::
   :header-rows: 1

   * -
     - top-closure-4
     - top-closure-5
   * - flat timing, setup at SS
     - +10.0 ps
     - +12.2 ps (``u_fill.capture_data[47]``)
   * - flat timing, hold at FF
     - +8.2 ps
     - +8.2 ps
   * - clock insertion and skew from the clk pin
     - 575.9 ps, 56.4 ps
     - 568.3 ps, 49.0 ps
   * - standard cells, utilization (floorplan check)
     - 218,192, 63.1%
     - 218,535, 63.1%
   * - SLVT cells
     - not recorded
     - 10,184 of 205,934
   * - datapath fanout, test nets, scan shift
     - pass (32 sinks, 176 of 176 chains)
     - pass (32 sinks, 176 of 176 chains, longest 461 flops)
   * - timing models (``make views``), clock insertion at SS
     - ``clk`` 481.3 to 557.7 ps
     - ``clk`` 481.1 to 548.0 ps, ``hclk`` 81.8 to 85.6 ps

Sign-off's own judgement of this layout is top-signoff-5 (``top_signoff_5.rst``).

