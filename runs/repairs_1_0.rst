Repairs of release 1.0 (top-function-3, tile-function-4, top-repair-1 to top-repair-11, top-signoff-8, tile-signoff-8, top-signoff-9 to top-signoff-11, tile-signoff-9)
=======================================================================================================================================================================

Release 1.0 had four faults of the top's RTL and one check that was weaker than its description.
Each fault got a bench part that fails on the RTL of release 1.0 (``dbc4845``) and passes after the repair, and every earlier check of the bench stays.
The tile's RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Repair
     - Bench part
   * - An AHB access at the first ``hclk`` edge after ``hresetn`` rises was lost on a bus with other slaves, and ``ahb_hreadyout`` and ``ahb_hresp`` changed at the time of the pin
     - the fabric half takes ``hresetn``, which AHB-Lite releases synchronously to ``hclk``, as its reset, and drives both outputs from its registers
     - ``reset_min``, accesses at the first edge on a shared bus, and a check in every run that both outputs change only at ``hclk`` edges
   * - A pair accepted behind its ray's END could reach the count after the ray had ended clear, so its rows were read after the result
     - a pair that follows its ray's END is dropped without error
     - ``review2``, case set ``after_end``
   * - The ray port took two rays in three cycles
     - a holding buffer of three entries, and ``ray_ready`` low while a feeder's conversion waits
     - ``arith``, directed rays at the start
   * - A lone tile's non-opaque hits reached the shader once every 16 cycles
     - the pending pick goes to the next window that holds a pending entry, and the hit buffers, their credits and the queue intake turn a hit round in 19 cycles
     - ``alpha_flood``, case set ``alpha_rate``
   * - The fanout check took every register whose name contains ``first`` for a reset register
     - ``rst`` and ``reset`` count only as whole parts of a name
     - a self-test case of the check

AHB port at the fabric reset's release
--------------------------------------

The fabric half of ``rtu_regs`` ran on a copy of ``hresetn`` through a two-flop synchronizer, which released on the second ``hclk`` edge after the pin.
``rtu_top`` held ``ahb_hreadyout`` low through gates on the raw pin until then, which stalls the address phase only where the block is the bus's sole slave.
On a bus where another slave owns the data phase of the first edge, the bus completes the address phase to the block at that edge, and the block missed it.
The gates also changed both bus outputs at the time of the pin, between clock edges.

AHB-Lite releases ``hresetn`` synchronously to ``hclk``, so the fabric half now takes it as its synchronous reset, and the constraints time it as a bus input.
The fabric synchronizer and the gates are gone, and a flop on ``hclk`` (``fabric_released``) feeds the synchronizer that carries the fabric reset to the core half.
The crossing list names the endpoints of the consensus-term entry of ``rst_n``, and ``hresetn`` no longer appears in it.

On the RTL of release 1.0 the new part of ``reset_min`` printed::

   ERROR cycle 4272 (3028.980 ns): ahb_hreadyout or ahb_hresp changes at 3028.980 ns, off the hclk edge at 3028.880 ns
   ERROR cycle 5700 (4041.380 ns): IDLE transfer at the first edge after a fabric reset: 2 cycles, ERROR 0, expected one cycle with OKAY
   ERROR cycle 5732 (4063.880 ns): ID read at the first edge after a fabric reset: data 00000078, ERROR 0
   ERROR cycle 5827 (4131.380 ns): RESULTS after a CONTROL write at the first edge after a fabric reset reads 00000078, expected 00000000

After the repair it prints ``accesses at the first edge after a fabric reset: IDLE, ID read and CONTROL write done`` and ``BENCH PASS``.
Sign-off's crossings check passed on the routed top of this repair alone (8 of 8 items), with the endpoint patterns of the new entry.

Pairs after a ray's END
-----------------------

The pair port accepts a pair when its lookup shows the ray live, and the pair reaches its count in the slot table five cycles later.
In those cycles the END ahead of it could end the ray clear, at its own write for a bare END, or when the ray's last outstanding pair ended.
The pair was then accepted but left out of the clear decision, and its feeder read its rows after the result.

A pair that follows its ray's END is now dropped without error, which the interface's pair table states.
The slot table's lookup for the pair port shows a ray as live only while its END is not seen, and compares the lookup slot with every END still in the count update.
The pair port itself drops the pair behind an END that it takes in that pair's lookup cycle, and an assertion holds that no pair is counted after its ray's END is written.
The model counts only the pairs up to a ray's END, and every earlier case file is unchanged.

On the RTL of release 1.0 the new part of ``review2`` printed::

   %Error: rtu_top.sv:1127: Assertion failed in rtu_tb.dut: bank 0 read for slot 40 gen 1 after its result
   ERROR cycle 15371: result slot 42 gen 1 tag 07fb (ray line 2): outcome opaque, allowed clear 1 opaque 0 alpha 0
   ERROR cycle 15481: pairs after END: TESTS reads 32, the pairs up to each ray's END give 14, so a pair sent after its ray's END was tested

After the repair it prints ``pairs after END: 10 rays, 10 clear, 0 of their pairs taken after the result, TESTS 14``.
Each of the seven terms of the repair, taken out alone, fails the run at its own ray.

Ray port rate
-------------

A ray spends at least two cycles in the holding buffer (its slot presented on ``free_slot``, then answered on ``free_ok``), and ``ray_ready`` is registered, so two entries took at most two rays in three cycles.
A third entry gives one ray a cycle.
At that rate the setup unit's writes, which go ahead of the feeders' conversions on the setup store's single port, starved the conversions, and the workload figure fell to 11.106.
``ray_ready`` is therefore also low in the cycle after a feeder asks for a conversion, which the interface states.

On the RTL of release 1.0 the new part of ``arith`` printed::

   ERROR cycle 446 (316.569 ns): ray port takes 256 rays for free slots in 383 cycles with ray_valid high in every cycle, expected one a cycle (256)
   ERROR cycle 1056 (749.059 ns): ray port takes 2 rays, a busy head and those behind it, and ray_ready is 0 after 48 cycles, expected 3 rays and 0

After the repair it prints ``ray port: 256 rays for free slots taken in 256 cycles, 256 results``.
A copy whose head leaves without waiting for ``free_ok``, run without assertions, fails the second check with 4 rays.

Alpha request rate
------------------

The pending pick looked at one of the 16 windows of 16 queue entries a cycle, in a fixed rotation.
A lone tile's hits take its lowest free entries, so they sat in one window, which was served once every 16 cycles.
With only the pick changed, the tile reached 0.168 hits a cycle: its feeder then waited on buffer credits in 1,931 of 2,172 cycles, because a hit's buffer credit came back 22 to 24 cycles after its step was formed.

The pick now moves to the next window that holds a pending entry, from a registered mark of each window.
The queue may take a triangle from its hit buffer in the two cycles before its decision, a buffer gives one triangle every cycle, up to three buffer credits go back a cycle, and the feeder counts its local credit register as available.
A hit's credit then comes back in 19 cycles.
The derivation's rate for a leaf made only of non-opaque triangles is 0.21 to 0.22 a cycle with this loop, against the 0.25 that it gave before.

On the RTL of release 1.0 the new part of ``alpha_flood`` printed::

   alpha rate: 360 requests in 5761 cycles, 0.062 a cycle
   ERROR ... alpha rate: the requests of one tile reach the shader at 0.062 a cycle, below 0.2

After the repair it prints ``alpha rate: 360 requests in 1699 cycles, 0.211 a cycle``.

Fanout check
------------

``checks/fanout.py`` took a register as a reset register, listed without a limit, when ``rst`` or ``reset`` appeared anywhere in its name, which ``first`` matches.
It now splits the name at underscores, dots and brackets.
On the final layouts of release 1.0 the feeders then have 12,472 datapath registers instead of 11,248, and the tile 5,255 instead of 5,243, with the worst at 32 sinks at both levels.
A new self-test case gives a second register's loads to one register renamed ``landing_first_*``, which the old rule passed and the new one fails (``make checks-selftest``, 36 of 36 cases as expected).

Function checks
---------------

All twelve bench runs pass on the repaired RTL.

.. list-table::
   :header-rows: 1

   * -
     - release 1.0
     - repaired
   * - ``FIGURE tests_per_cycle``
     - 11.237
     - 11.547
   * - ``FIGURE tests_per_cycle_all_pairs``
     - 11.005
     - 11.108
   * - lone tile's non-opaque hits a cycle
     - 0.062
     - 0.211
   * - 256 rays for free slots
     - 383 cycles
     - 256 cycles
   * - top, bench runs in sign-off's bench check (top-function-3)
     - 36.9 s
     - 35.1 s
   * - top coverage, lines and branches
     - 99.3%, 97.5%
     - 99.5%, 97.9%
   * - top mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - tile, bench runs, coverage, mutants (tile-function-4)
     - 31.0 s, 100%, 28 of 30 and 19 of 20
     - 33.6 s, 100%, 28 of 30 and 19 of 20

Both runs used ``signoff run CONFIG -j 4 --only lock,design,bench,coverage,mutants`` on the repaired RTL and bench, beside layout runs.
The top's survivors are mutants 25, 90, 92, 94, 105 and 108 of the new draw, which ``doc/verification.rst`` explains, and the tile's 2, 22 and 105, as before.
``make check-reset-x`` passed on the RTL of the AHB repair, and the case sets of release 1.0 regenerate byte for byte from the model.
Gate-level runs and sign-off's own equivalence checks were not run on the repaired RTL.

Layout of the repaired top
--------------------------

The tile is unchanged, and its flow rebuilt the database of release 1.0 (final database ``d82c215d5905527c``).
The top was laid out after each repair was merged, and then with changes of the flow, at 8 threads.
Slacks are the router's at SS after the two ECO stages, from ``build/rtu_top/reports/port_eco_*``, and the failing ends are counted by ``report_checks`` on the same database.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Placed WNS
     - Routed setup, TNS
     - Hold
   * - top-repair-1
     - AHB repair alone
     - not kept
     - +7.8 ps
     - +9.4 ps
   * - top-repair-2
     - AHB and pair repairs
     - not kept
     - stopped in detailed routing (-39.2 ps at global route)
     -
   * - top-repair-3
     - AHB, pair and alpha repairs
     - -8.2 ps
     - +1.6 ps
     - +10.4 ps
   * - top-repair-4
     - all four repairs
     - -57.8 ps
     - -63.1 ps, -5.4 ns
     - +10.2 ps
   * - top-repair-5
     - all four, and result_spare and the result valid registers behind later clock leaves like result_data
     - -57.8 ps
     - -51.5 ps, -6.5 ns, 360 failing ends
     - +9.7 ps
   * - top-repair-6
     - as top-repair-5, synthesis at high effort
     - -17.9 ps
     - -66.0 ps, -17.8 ns
     - +9.4 ps
   * - top-repair-7
     - as top-repair-5, threshold swaps in the repairs of the clock tree and global route stages
     - -57.8 ps
     - stopped at -95.0 ps after detailed routing
     -
   * - top-repair-8
     - as top-repair-5, clock tree with 35 ps of skew on purpose within a limit of 70 ps
     - -57.8 ps
     - -77.5 ps, -2.7 ns (-27.8 ps before the port ECO)
     - +8.2 ps
   * - top-repair-9
     - the clock tree of top-repair-8, later leaves for result_data alone as in release 1.0
     - -57.8 ps
     - -26.0 ps, -3.9 ns, 382 failing ends
     - +8.3 ps
   * - top-repair-10
     - as top-repair-9, synthesis at high effort
     - -17.9 ps
     - -35.0 ps, -1.2 ns, 135 failing ends, fanout check failed
     - +9.5 ps
   * - top-repair-11
     - as top-repair-9, ``rst_n`` a false path in synthesis alone (``cb08412``)
     - -16.5 ps
     - +5.8 ps, 0
     - +8.9 ps

top-repair-11 is the layout that ``make`` builds from the repaired RTL; a clean checkout of ``cb08412`` built the same final database in CI's own run (+5.8 ps and +8.9 ps after the ECO stages).
top-repair-10 failed the fanout check: its netlist drives the 72 cache multiplexers of each feeder from one ``landing_way`` register (74 to 77 sinks), where the netlist at medium effort keeps the selects behind the five copies of ``landing_from_cache``, so synthesis stays at medium effort.

Up to top-repair-10, three causes stood out on top-repair-4 and top-repair-5, read with ``report_failing_paths``:

* The setup unit's divider took 584 to 590 ps of logic from ``divide_divisor`` to ``divide_rem_y``, against 520 ps in release 1.0, although its RTL is unchanged.
  Synthesis estimated the clock to be missed by 531 ps, against 460 ps in release 1.0, and lets other paths miss by as much (FLOW-042 in ``build/rtu_top/logs/1_synth.log``), so the larger spine came out with a slower divider.
  At high effort the estimate is 442 ps and the placed WNS -17.9 ps, but that netlist breaks the fanout limit.
  The path behind the estimate, and the cure, came with top-repair-11 (below).
* The port capture registers of the result and fill ports and many paths across the spine lost 40 to 100 ps to the skew of the clock tree.
  With its limit of 30 ps the tree builder kept all of it back for legalizing and routing (CTS-0911), so it could not spend any skew on the paths.
  With 35 ps of skew on purpose within 70 ps, global routing of top-repair-9 read -57.2 ps instead of -72.2 ps, and the fill port paths pass.
* Repair at global routing read its estimated wires as shorter than the routes that followed: on top-repair-5 it reported +2.7 ps, and global routing then read -72.2 ps, in the spine's centre where the first routes overflowed 14,986 gcell edges against 11,072 in release 1.0.

On top-repair-9 the 382 failing ends are the setup unit's divider, product and conversion registers (about 185, at most -18.8 ps), the result port's registers that capture ``result_ready`` (74, at most -26.3 ps, with their clock 33 to 66 ps before the reference register of the port budgets) and lookups, pick and state registers of the slot table, the pair queue and the feeders (at most -18.0 ps)::

   register                  slack  skew   logic  buffer  wire  distance
   result_spare              -26.3  -65.5   78.4  179.9   41.9  323.4
   result_data               -22.6  -33.1   89.7  192.4   41.3  323.1
   u_setup.divide_rem_y      -18.8   -1.5  597.8    0.0   23.5    9.1
   u_slot_table.pick_slot    -18.0  -32.2  349.3  163.5   51.4  142.9
   u_pair_queue.queue_full   -17.8  -68.1  406.5  100.7   39.5   86.2

These trials changed nothing and were not kept: routability-driven global placement gave the same placement as top-repair-5, the router's routed repair (``repair_routed_timing``, on top-repair-4) and its clock tree tuning (``repair_clock_tree``, on the tree of top-repair-6) made no change, high effort in the ECO stages gave the same result as top-repair-5, and skew on purpose under the limit of 30 ps gave the same tree.

Synthesis aim of the top (top-repair-11)
----------------------------------------

The setup unit's divider came out slower from unchanged RTL because synthesis aimed the whole core clock at a longer period.
Its estimate (``report_estimate``, run beside the flow's synthesis script on both RTLs) put the latest paths on ``rst_n``: the core reset synchronizer's scan bypass passes the pin to every register that the core reset clears, and synthesis's case analysis cuts only the ``test_mode`` select pin that it names, so the held bypass still timed those paths at the 709 ps bound of ``rst_n``.
Through the whole reset tree they missed by 274 ps on the RTL of release 1.0 and by 312 ps on the repaired RTL, whose alpha queue clears more registers from that reset.
Synthesis then aimed at 760 ps and 803 ps instead of 709 ps and let the other paths miss by as much (FLOW-042), and the divider's estimated arrival was 935 ps and 966 ps.
Layout and sign-off hold ``test_mode`` off by case analysis that blocks the bypass, and time ``rst_n`` only into its synchronizers in functional mode and at the shift period in scan shift, so these paths never bound the layout.

The top's synthesis now takes ``rst_n`` as a false path (``SYNTH_ASYNC_INPUTS``, ``tools/synth.tcl``), and layout and sign-off time it as before.
On the repaired RTL the estimate then misses the clock by 19 ps, within the 3% by which layouts part from it (FLOW-044), on the path from ``hresetn`` to the first stage of ``u_acknowledge_sync``, which the estimate holds to the crossing bound of that pin's other input.
The divider's estimated arrival fell to 651 ps.
The synthesized netlist has 161,636 cells (162,485 before), 36,840 of them registers, and 42,365 um2 of cell area (42,362 um2 before).

Laid out with the flow of top-repair-9, this netlist placed at -16.5 ps (357 ps in all, against -57.8 ps and 17.8 ns), and its setup at SS read -50.5 ps after global routing (5.4 ns in all, against 14.0 ns), -26.2 ps after detailed routing (0.6 ns in all), +2.6 ps after the ECO stage and +5.8 ps after the port ECO stage, with hold at +8.9 ps and no overflow or DRC.
The routed top has 222,455 cells, 62.8% routed utilization and an SLVT share of 3.8% (CI's checks on the routed stage), and the fanout check reads 32 sinks at most over the feeders' 12,480 datapath registers.
The result port's capture registers, which top-repair-9 failed by up to 26.3 ps, pass on the router's extraction after the port ECO stage: ``result_spare[19]`` by 59.1 ps and ``result_data[31]`` by 46.3 ps, although the clock of ``result_spare[19]`` still comes 62.6 ps before the reference register, because the path from ``result_ready`` takes 220 ps through seven cells, against about 300 ps on top-repair-9.

Slack of top-repair-9 (top-signoff-8)
-------------------------------------

* top-repair-9 was not closed: -26.0 ps of setup at SS on the router's extraction.
  Sign-off's slack and crossings checks on top-repair-9 (top-signoff-8, ``signoff run signoff/rtu_top.toml -j 6 --only slack,crossings``, 66 minutes) read::

     FAIL  slack        43 of 46 items passed, 3954 s
             fail setup/func/SS: -0.023925 ns (at least 0), result_ready to result_spare[19]$_DFFE_PP_/D; 252 of 78556 endpoints miss, by 2.361 ns in all
             fail output_setup/func/SS: -0.003461 ns (at least 0), result_data[31]$_DFFE_PP_/QN to result_data[31]; 1 of 376 endpoints miss, by 0.003461 ns in all
     PASS  crossings    8 of 8 items passed, 3416 s
     figures: period_ns=0.709 setup_slack_ns=-0.023925 hold_slack_ns=0.008096

  Hold held at every corner (+8.1 ps at FF), and both failing items were listed in ``signoff/pending`` until top-repair-11 passed them.

Whole sign-off of the repaired design (tile-signoff-8, top-signoff-9, top-signoff-10)
-------------------------------------------------------------------------------------

``make`` rebuilt the top from commit ``cb08412`` into the build folder (the tile's stages were up to date, final database ``d82c215d5905527c``), and the top's final database had the same SHA-256 as that of top-repair-11 (``d65c5664ee4a733a``).
``make signoff SIGNOFF_JOBS=8`` then built the hand-off views and ran both whole sign-offs with ``--record`` and the project's checks, from 10:53 to 15:18 UTC.
The tile ended SIGNOFF PASS (tile-signoff-8) with 27 checks passed, and the same figures as tile-signoff-7 but those that the bench gives (workload 11.547 tests a cycle, 16,195 cycles, and the tile's power from its activity, 26.87 mW against 26.24 mW).

The top's run (top-signoff-9) took 14,092 s and ended SIGNOFF FAIL with one failed check, slack, whose two failing items were the pending rows of setup themselves, and the throughput goal open::

   FAIL  slack        45 of 47 items passed, 6868 s
           fail pending/setup/func/SS: nothing fails under the pending row rtu_top:slack:setup/func/SS: remove the row
           fail pending/output_setup/func/SS: nothing fails under the pending row rtu_top:slack:output_setup/func/SS: remove the row
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_tests_per_cycle: 11.547 (at least 12) [open: ...]
   figures: ... power_mw=421.13 period_ns=0.709 setup_slack_ns=0.005971 hold_slack_ns=0.008835
   SIGNOFF FAIL rtu_top (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup held at every corner, at least +6.0 ps at SS (``fill_data[126]`` to ``u_fill.capture_data[126]``), and hold at least +8.8 ps at FF; scan shift held with at least 6.61 ns of setup at SS.
Every other check passed, among them gatesim (24 of 24), rtl, equiv, lvs, the deck's DRC on 385 of the die's 1,922 windows, crossings (8 of 8), power, ir (VDD 1.69%, VSS 1.68%, both at the west pair queue SRAM, against 1.7%), electrical, clocks and routing.
Its mutant draws caught 29 of 30 mutants of the whole design (one equivalent) and 15 of 20 of the control logic (14 caught and mutant 109, which hung the bench), with the survivors 25, 90, 92, 94, 105 and 108 as in top-function-3.

Both setup rows were then removed from ``signoff/pending``, and sign-off's slack check alone (top-signoff-10, ``signoff run signoff/rtu_top.toml -j 5 --only slack``, 61 minutes, on a copy of the tree with that pending list) passed 45 of 45 items with ``setup_slack_ns=0.005971`` and ``hold_slack_ns=0.008835``.

The project's checks on the final layouts passed: flat timing across both netlists with sign-off's extractions (setup +2.7 ps at SS on ``u_fill.capture_data[126]``, hold +8.2 ps at FF), the clock tree (insertion 500.4 ps against 640 ps, earliest flop 431.6 ps, skew 68.8 ps against 120 ps, over 78,919 flops), and the floorplan, SLVT, fanout, stage balance, scan shift and test net checks of both levels; ``make signoff`` ended with exit code 2, from the top's SIGNOFF FAIL alone, and both levels' final netlists were proved EQUIVALENT to their RTL and the four-state reset check passed.
The whole sign-off was then run again with that pending list (top-signoff-11, next section).

Whole sign-off with the current pending list (tile-signoff-9, top-signoff-11)
-----------------------------------------------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran on commit ``3fabea1``, whose RTL, constraints, scripts and layouts are those of ``cb08412``, from 17:13 to 21:15 UTC.
``make`` found the layouts and hand-off views of top-repair-11 up to date and went straight to sign-off, with ``--record`` and the project's checks.
The tile ended SIGNOFF PASS (tile-signoff-9) with 27 checks passed.
The top's run (top-signoff-11) took 13,580 s and ended SIGNOFF OPEN, with every check passed and the throughput goal as its one open item::

   PASS  slack        45 of 45 items passed, 6000 s
   PASS  drc          3 of 3 items passed, 4338 s
   PASS  ir           2 of 2 items passed, 12803 s
   PASS  routing      6 of 6 items passed, 13567 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_tests_per_cycle: 11.547 (at least 12) [open: ...]
   figures: ... power_mw=421.13 period_ns=0.709 setup_slack_ns=0.005971 hold_slack_ns=0.008835 ... exceptions=10 excepted_endpoints=5494
   SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote to ``runs/signoff.csv`` the same figures as tile-signoff-8 and top-signoff-9, so the file did not change.
The top's checks gave the figures of top-signoff-9: setup +6.0 ps at SS on ``u_fill.capture_data[126]``, hold +8.8 ps at FF, drop 1.688% on VDD and 1.677% on VSS at the west pair queue SRAM against 1.7%, 421.1 mW at TT, the deck's DRC clean on 385 of the die's 1,922 windows, gatesim 24 of 24, crossings 8 of 8, and the same mutant survivors (25 of the whole design; 90, 92, 94, 105 and 108 of the control logic).
The project's checks on the final layouts passed with the figures of the section above (flat timing +2.7 ps of setup at SS and +8.2 ps of hold at FF, clock tree insertion 500.4 ps and skew 68.8 ps, both final netlists EQUIVALENT to their RTL, the four-state reset check), and ``make signoff`` ended with exit code 0.

Not run or not met
------------------

* The throughput goal stays open at 11.547 tests a cycle against 12.
* The skew on purpose moved no port register beyond sign-off's port skew bound of 35.45 ps (the clocks check passed): the farthest, ``u_fill.capture_addr[4]``, stands 30.7 ps after the mean at SS, 25.7 ps at TT and 22.9 ps at FF.
* The power, 421.1 mW at TT on the sustained workload, and the drop rest on the SRAMs' typical-only views and assumed power, so they are estimates.
