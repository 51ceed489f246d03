Fill port and feeder fanout changes after freeze (top-rtl-1)
============================================================

Two lines of the top's whole sign-off run (top-signoff-2) called for RTL changes after the freeze.
Both changes are in the RTL of the commit that adds this record, which was synthesized and run through the function checks.
No layout stage was run on it.

Fill port
---------

The worst setup path of the functional mode at SS ran from the ``fill_valid`` port to the enable of the fill unit's 128-bit write data register::

    setup/func/SS: -0.021604 ns (at least 0), fill_valid to u_fill.wr_data[82]$_DFFE_PP_/D;

The L1 side's input delay of 355 ps leaves 354 ps for the pin-to-register wire and the enable fan-out to 136 flops.
We now register the fill inputs as they arrive (``capture_valid``, ``capture_addr``, ``capture_data``), and the bank decode and the write registers take them one cycle later, with ``capture_valid`` as the enable.
A fill is now written at the end of its third cycle instead of its second, which is still inside ``FILL_LATENCY`` (3), so the interface is unchanged.
``fill_ready`` is the same register as before.
A new assertion in ``rtu_top`` holds every bank write to the fill taken ``FILL_LATENCY - 1`` cycles before, and with one more register stage in the fill unit it failed the ``rewrite`` run.

The other input ports were checked for the same pattern:

.. list-table::
   :header-rows: 1

   * - Port
     - Wide register or mux behind it
     - Action
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - enable of ``u_fill.wr_data`` and ``wr_row`` (136 flops)
     - registered first, as above
   * - ``ray_valid``
     - enable of the holding buffer ``u_ray_in.entry`` (2 x 256 flops)
     - left: a pair may follow its ray in the next cycle, and its slot check relies on ``ray_acc_valid`` marking the slot incoming with no spare cycle
   * - ``pair_valid``
     - enable of the pair port buffer (4 x 32 flops, 32 for each entry)
     - left: each entry's enable covers 32 flops
   * - ``shader_req_ready``
     - enable of the 128-bit request register ``shader_req_data``
     - left: a registered ready needs a spare request register that is checked against kills, because a request whose ray has ended before it is presented must not be sent
   * - ``shader_rsp_valid``, ``shader_rsp_data``
     - none
     - already registered as they arrive
   * - ``result_ready``
     - enable of ``result_data`` (32 flops)
     - left: 32 flops, already beside the east pins
   * - AHB inputs
     - select of ``ahb_hrdata`` and enable of the write data register (32 flops each)
     - left: ``hclk`` has 1.25 ns after the input delay, and the bus fixes the data phase

None of the ports that were left had a failing path in top-signoff-2.

Feeder fanout
-------------

``check-fanout-top`` failed on the routed top with 30 feeder registers above 32 sinks, at worst ``u_feeder0.look_slot[6]`` with 49.
Counted on the synthesized netlist in the same way as the check (through buffers and inverters, without SI pins), 26 registers were over: ``look_slot`` bits with 33 to 49 sinks and ``fetch_slot`` bits with 33 and 34.
A slot bit that is compared with the nine entries of the kill broadcast takes about 27 pins, and ``look_slot`` fed both the slot table's read mux and the table's own kill compare.
Every feeder now keeps a copy of each slot register that feeds only its kill compare, and sends the lookup slot from three registers, one for each half of the table's read and one for the table's kill compare.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - Before
     - After
   * - cells
     - 152,685
     - 156,359
   * - registers
     - 35,711
     - 36,355
   * - area (um2)
     - 41,307.4
     - 41,691.9
   * - feeder registers above 32 sinks
     - 26
     - 0
   * - most sinks, ``look_slot``
     - 49
     - 20
   * - most sinks, kill compare copies
     - 
     - 29 (``look_match_slot``)
   * - most sinks, any feeder register
     - 49
     - 31 (``read_context``, unchanged)

The 644 new registers are the fill port's 140 and 63 in each feeder.
Splitting the table's read by halves costs about 1,900 cells of the 3,674, because each half decodes its own select.
With one copy for the whole read mux, ``look_slot`` drove 31 sinks, which leaves no room for the repair that layout adds.

Function checks
---------------

``signoff run signoff/rtu_top.toml -j 4 --only lock,design,bench,coverage,mutants``, beside other runs on the machine:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (frozen RTL)
     - After
   * - bench
     - 11 of 11 runs
     - 11 of 11 runs, 59 s in all
   * - workload
     - 11.005 tests a cycle
     - 11.005 tests a cycle
   * - lines
     - 99.4%
     - 99.376% (2,229 of 2,243)
   * - branches
     - 97.4%
     - 97.46% (729 of 748)
   * - mutants, all
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 14 of 20

``make check-reset-x`` passed.

Not checked
-----------

* No layout stage was run, so the fill paths' slack and the fanout after routing are not measured. ``signoff/pending`` keeps the rows of ``rtu_top:slack`` and ``check-fanout-top`` until a routed run clears them.
* Equivalence, gate-level simulation and the tile's checks were not run. The tile's RTL is unchanged.
