Closing sign-off run of the top (top-signoff-5)
===============================================

top-signoff-5 is the top's whole sign-off with ``--record`` on top-closure-5 (commit ``579e864``), at ``-j 8`` on this machine, begun beside a CI run and the hand-off views.
The tile keeps tile-signoff-6 (SIGNOFF PASS, ``top_signoff_4.rst``), since its layout did not change.
The run read the working build, whose top stages up to ``10_route`` were those of top-closure-4, with ``11_eco`` (byte for byte the same DEF), ``12_port_eco`` and the final stage built from them; it was not a ``make signoff`` from a clean checkout; a clean CI build of ``579e864`` reproduced the router's figures of ``12_port_eco`` (+10.2 ps setup, +10.0 ps hold).

Checks
------

.. code-block:: text

   PASS  size         2 of 2 items passed, 117 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  structure    7 of 7 items passed, 200 s
   PASS  bench        16 of 16 items passed, 231 s
   PASS  coverage     4 of 4 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 632 s
   PASS  grid         7 of 7 items passed, 785 s
   PASS  rtl          7 of 7 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1813 s
   PASS  placement    4 of 4 items passed, 2060 s
   PASS  crossings    9 of 9 items passed, 2263 s
   PASS  mutants      2 of 2 items passed, 2929 s
   PASS  power        4 of 4 items passed, 5000 s
   PASS  drc          3 of 3 items passed, 5304 s
   PASS  lvs          7 of 7 items passed, 6384 s
   PASS  ir           2 of 2 items passed, 6806 s
   PASS  electrical   13 of 13 items passed, 8023 s
   PASS  parasitics   3 of 3 items passed, 8031 s
   PASS  slack        45 of 45 items passed, 8036 s
   PASS  corners      11 of 11 items passed, 8036 s
   PASS  macros       19 of 19 items passed, 8094 s

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 15336 s
   ERROR exceptions   0 of 1 items passed, 15336 s
   ERROR constrained  0 of 1 items passed, 15336 s
   ERROR clocks       0 of 1 items passed, 15336 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

The four checks that read sign-off's audit session of the functional mode at SS (clock tree and port skew, SDC, constraints, exceptions) were not judged: that session ran single-threaded from 11,760 s to its time-out at 60 minutes, with no other run on the machine, where in top-signoff-4 it had finished.
A time-out counts as a failure, so top-signoff-5 does not sign the top off, and these four checks stand unjudged on this layout.
The top's configuration now sets ``patience = 6``, which doubles every time-out, for the next whole run.
The checks after that session::

   PASS  routing      6 of 6 items passed, 16251 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_tests_per_cycle: 11.237 (at least 12) [open: ...]
   SIGNOFF FAIL rtu_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The run took 16,294 s. Its figures replaced the top's rows of ``runs/signoff.csv``; the audit's figures (timed and excepted endpoints, exceptions, longest max delay) are missing from it because that session did not finish.
Power at TT on the workload was 411.7 mW, and the router's wires 2,511,154 um with no violation.


Figures
-------

.. list-table::
   :header-rows: 1

   * -
     - top-signoff-4 (top-closure-4)
     - top-signoff-5 (top-closure-5)
   * - setup, functional, SS
     - +4.9 ps
     - +4.5 ps (``fill_data[47]`` to ``u_fill.capture_data[47]``)
   * - setup, functional, TT and FF
     - +100.4 ps, +147.2 ps
     - +99.2 ps, +148.4 ps
   * - hold, FF
     - +9.8 ps
     - +9.8 ps
   * - shift mode
     - setup +4.65 ns, no miss
     - setup +4.65 ns, no miss
   * - port buffers (electrical)
     - ``ahb_haddr[8]`` without a buffer
     - pass, 13 of 13 items
   * - registers' clock arrival against the reference register nearest their mean, read from sign-off's SS, TT and FF timing files (not sign-off's port skew check)
     - up to +42.1 ps (port skew 42.1 ps, 131 of 1,448 port registers over)
     - -15.7 to +34.6 ps at SS, -13.8 to +26.4 ps at TT, -14.1 to +21.9 ps at FF; the result registers +23.2 to +27.4 ps and the fill capture registers +7.0 to +15.4 ps at SS
   * - static drop
     - 1.681%
     - 1.68% VDD (11.8 mV), 1.67% VSS (11.7 mV), estimates
   * - deck DRC
     - 0 on 385 of 1,922 windows
     - 0 on 385 of 1,922 windows
   * - LVS, macros
     - pass
     - pass
   * - clocks (port skew), sdc, constrained, exceptions
     - clocks failed on port skew; the others passed
     - not judged: the audit session timed out
   * - bench, coverage, mutants
     - pass
     - pass; the bench's runs took 66 s against the 40 s aim, beside the other runs

The worst setup end at SS is the fill port, as the router's flat timing found (+12.2 ps on its extraction, +6.8 ps on sign-off's).
The 10 ps margin that the ECO stages hold covered the gap between the two extractions once more.

The project's flat timing and clock tree checks on sign-off's extraction of both levels (``make check-flat-timing check-clock-tree``)::

   setup  SS    6.8 ps   u_fill.capture_data[47]$_DFF_P_/D
   hold   FF    8.2 ps   u_tile2/g_stage[9].first_q$_DFF_P_/D
   insertion delay 590.8 ps at u_slot_table.slot_state[344]$_SDFFE_PP0P_/CLK (limit 640 ps)
   skew 54.1 ps (limit 120 ps)
