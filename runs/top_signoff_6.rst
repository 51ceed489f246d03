Closing sign-off run of the top (top-signoff-6)
===============================================

top-signoff-6 is the top's whole sign-off with ``--record`` on top-closure-5, the layout of commit ``579e864``, which no later commit changed, at ``-j 8`` with ``patience = 6`` on this machine.
It ran beside the equivalence runs of ``tools/README.rst`` and one clean CI build of commit ``7e3e66f``, which reproduced the router's figures of ``12_port_eco`` (+10.2 ps setup, +10.0 ps hold).
The run read the working build, whose top stages were those that top-signoff-5 read; it was not a ``make signoff`` from a clean checkout.
The tile keeps tile-signoff-6 (SIGNOFF PASS, ``top_signoff_4.rst``), since its layout did not change.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  bench        16 of 16 items passed, 152 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     4 of 4 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  rtl          7 of 7 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  grid         7 of 7 items passed, 1262 s
   PASS  placement    4 of 4 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  power        4 of 4 items passed, 3182 s
   PASS  electrical   13 of 13 items passed, 6302 s
   PASS  parasitics   3 of 3 items passed, 6316 s
   PASS  slack        45 of 45 items passed, 6324 s
   PASS  corners      11 of 11 items passed, 6324 s
   PASS  drc          3 of 3 items passed, 9058 s
   PASS  macros       19 of 19 items passed, 10836 s
   PASS  crossings    9 of 9 items passed, 10840 s
   PASS  ir           2 of 2 items passed, 11194 s
   PASS  exceptions   3 of 3 items passed, 14857 s
   PASS  constrained  19 of 19 items passed, 14859 s
   PASS  clocks       16 of 16 items passed, 14859 s
   PASS  sdc          21 of 21 items passed, 14862 s
   PASS  lvs          7 of 7 items passed, 15214 s
   PASS  routing      6 of 6 items passed, 16906 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
           fail bench_tests_per_cycle: 11.237 (at least 12) [open: ...]
   SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The run took 16,910 s and ended SIGNOFF OPEN: every check passed, and only the throughput goal, which ``signoff/pending`` lists, stays open.
The four checks that read the audit session of the functional mode at SS, which timed out at 60 minutes in top-signoff-5, were judged this time: that session ran single-threaded for about 61 minutes (from about 11,170 s to 14,857 s), inside its doubled time-out of 120 minutes; the shift mode's audit session took about 63 minutes before it.
``clocks`` passed, and so did ``sdc``, ``constrained`` and ``exceptions``.
Its items on the port skew of ``clk`` (limit 35.45 ps, 1,448 port registers)::

   port_skew/func/SS/clk  27.4 ps, result_data[3] at 583.8 ps against the mean 556.5 ps; 0 over
   port_skew/func/TT/clk  19.7 ps; 0 over
   port_skew/func/FF/clk  15.8 ps, u_ray_in.ray_acc_slot[4]; 0 over
   port_skew/func/SS/hclk 0.6 ps (limit 125 ps, 45 port registers)
   slew/func/TT           47.05 ps (limit 60 ps), 0 of 36,452 clock pins over

Figures
-------

The layout and the extraction are those of top-signoff-5, and every timing figure repeated to the femtosecond, read from sign-off's ``sta.tsv`` of each mode and corner:

.. list-table::
   :header-rows: 1

   * -
     - SS
     - TT
     - FF
   * - setup, functional
     - +4.5 ps (``fill_data[47]`` to ``u_fill.capture_data[47]``)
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

The audit's figures, now in ``runs/signoff.csv``: 156,329 timed endpoints, 12 exceptions over 16,290 excepted endpoints (as in top-signoff-4), and a longest max delay of 13.209 ns.
The other figures equal those of top-signoff-5 (``top_signoff_5.rst``): power 411.7 mW at TT on the workload, static drop 1.68% on VDD and 1.67% on VSS (estimates, typical SRAM views), deck DRC 0 on 385 of 1,922 windows, LVS clean, 2,511,154 um of wire with no router violation, die 186,832 um2 and 156,073 synthesized cells.
The bench's runs took 57 s in all against the 40 s aim.

