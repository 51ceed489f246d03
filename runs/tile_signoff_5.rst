Tile sign-off on the shared-out limits (tile-signoff-5)
=======================================================

The limits fixed at RTL freeze give the tile 0.8% of the 2.5% static IR budget, in place of 1.0%, and an outline goal of 8,450 um2.
We rebuilt the tile from a clean build folder at commit ``d836a37`` (8 layout threads) and ran its whole sign-off with ``-j 4`` and ``--record``.
The rebuilt layout is the one of tile-signoff-4: every recorded figure came out the same, so ``runs/signoff.csv`` did not change.

The run ended in SIGNOFF PASS with 27 checks passed in 1,902 s.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD  0.36214 % (at most 0.8), 2.53 mV at clkbuf_leaf_18_clk (48.33, 5.67)
         drop/VSS  0.44929 % (at most 0.8), 3.14 mV at clkbuf_leaf_4__05276_ (47.196, 5.4)
   PASS  goals        1 of 1 items passed
         die_area_um2  8226.6 (at most 8450)
   PASS  mutants      2 of 2 items passed
         all      93.333 % (at least 85), 28 of 30 caught
         control  70 % (at least 70), 14 of 20 caught
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-4
     - tile-signoff-5
   * - Setup at SS (ps)
     - +20.4
     - +20.4
   * - Hold at FF (ps)
     - +4.8
     - +4.8
   * - Static IR drop, worst rail
     - 0.45% against 1.0%
     - 0.45% against 0.8%
   * - Die area (um2)
     - 8,226.6, no goal
     - 8,226.6 against 8,450
   * - Power at TT (mW)
     - 25.8
     - 25.8

The deck DRC ran on 36 of the die's 91 windows, as the sign-off command draws them.
The two surviving all-draw mutants and six control mutants are listed in ``doc/verification.rst``.
