Closing run from a clean checkout (tile-signoff-7, top-signoff-7)
=================================================================

The closing run rebuilt both levels on a machine whose build folder was empty, and then ran ``make signoff SIGNOFF_JOBS=8``.
``make tile`` and ``make top views`` built the tile, the top and the hand-off views from the RTL of commit ``e5037bb`` in 16 minutes at 8 threads (04:26 to 04:42 UTC).
``make signoff`` ran on commit ``a56f03d``, which changed only that target's recipe, so it found every layout stage and view up to date and ran the two whole sign-offs with ``--record`` and the project's checks on the final layouts.
No commit after ``579e864`` changed the RTL, the constraints or the layout scripts.

The rebuilt layouts match those that the earlier runs read.
The tile's final database has the same SHA-256 as the one of tile-signoff-5 (``d82c215d5905527c``, in the stage report of ``make views``).
For the top no earlier checksum was kept, but the router read +10.2 ps of setup at SS and +10.0 ps of hold at FF after its last ECO stage, as in top-closure-5, and every figure of both sign-offs below equals that of tile-signoff-6 and top-signoff-6.

Tile
----

tile-signoff-7 ended SIGNOFF PASS with 27 checks passed in about 13 minutes, and wrote the same 17 figures to ``runs/signoff.csv``::

   PASS  slack        30 of 30 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  routing      6 of 6 items passed, 195 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 757 s
   figures: ... power_mw=26.245 period_ns=0.709 setup_slack_ns=0.02044 hold_slack_ns=0.004848 timed_endpoints=21628
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

top-signoff-7 ran from about 05:09 to 08:58 UTC and took 13,701 s, against 16,910 s for top-signoff-6, beside the workload measurements of workload-6 (at most 4 threads) and one clean CI build.
It ended SIGNOFF OPEN: every check passed, and only the throughput goal, which ``signoff/pending`` lists, stays open.
The tile's run had ended SIGNOFF PASS on the same GDS and RTL, so ``levels`` passed::

   PASS  bench        16 of 16 items passed, 150 s
           note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 1348 s
   PASS  gatesim      24 of 24 items passed, 1518 s
   PASS  lvs          7 of 7 items passed, 1831 s
   PASS  mutants      2 of 2 items passed, 2684 s
   PASS  drc          3 of 3 items passed, 4638 s
           note: the deck ran on 385 of the die's 1922 windows; --seed draws others
   PASS  slack        45 of 45 items passed, 5954 s
   PASS  power        4 of 4 items passed, 9344 s
   PASS  clocks       16 of 16 items passed, 11999 s
   PASS  ir           2 of 2 items passed, 12702 s
   PASS  routing      6 of 6 items passed, 13701 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_tests_per_cycle: 11.237 (at least 12) [open: ...]
   SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * -
     - SS
     - TT
     - FF
   * - setup, functional
     - +4.5 ps
     - +99.2 ps
     - +148.4 ps
   * - hold, functional
     - +27.2 ps
     - +17.1 ps
     - +9.8 ps
   * - setup, shift
     - +4.647 ns
     - +4.742 ns
     - +4.795 ns
   * - port skew of ``clk`` (limit 35.45 ps)
     - 27.4 ps
     - 19.7 ps
     - 15.8 ps

The other figures: power 411.74 mW at TT on the workload, static drop 1.681% on VDD and 1.672% on VSS (estimates, typical SRAM views), mutants 27 of 30 and 14 of 20, 2,511,200 um of wire, die 186,830 um2, 156,070 synthesized cells, and 156,330 timed endpoints with 12 exceptions over 16,290 excepted endpoints and a longest max delay of 13.209 ns.
The 19 figures written to ``runs/signoff.csv`` equal those of top-signoff-6, so the file did not change.

Project checks
--------------

``make signoff`` ran the tile's checks, the four-state reset check and both proofs against the RTL beside the top's sign-off, and the top's checks after it, each on the final layouts with sign-off's extraction of both levels; every one passed and the target ended with exit code 0::

   utilization 70.2% (routed, target 68% to 71%)                         tile
   SLVT share 9.5% (limit 35%)                                            tile
   datapath registers 5243, worst 32 sinks (limit 32)                     tile
   12 of 12 chains shift correctly                                        tile
   insertion delay 214.9 ps, skew 10.8 ps                                 tile
   RESET X PASS
   Verdict: EQUIVALENT (exit 0)                                           tile-final-equiv, top-final-equiv
   utilization 63.1% (routed, target 62% to 65%)                         top
   SLVT share 4.9% (limit 35%)                                            top
   datapath registers 11248, worst 32 sinks (limit 32)                    top feeders
   176 of 176 chains shift correctly, longest chain 461 flops (limit 500) top
   setup  SS   6.8 ps, hold SS 23.7 ps, hold FF 8.2 ps, 0 failing       flat timing
   insertion delay 590.8 ps (limit 640 ps), skew 54.1 ps (limit 120 ps)   clk pin to 78,530 flops
   PASS no slew or capacitance miss on the test nets                      both levels

These are the figures that the same checks gave on top-closure-5 (``top_closure_5.rst``) and tile-signoff-6.

Not run or not judged here:

* ``signoff run --release`` was not run, since the throughput goal is open.
* Sign-off's deck DRC read 385 of the top's 1,922 windows, as in every earlier run.
* The rtl check of the tile rests 1,091 of its 16,017 compare points on 20,000 random cycles, and the top's equivalence proofs of ``make signoff`` hold scan_en at 0.
