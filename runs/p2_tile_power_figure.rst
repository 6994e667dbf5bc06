.. ===========================================================================
.. p2_tile_power_figure.rst : array drop at the tile's sign-off power
.. ===========================================================================

======================================================
P2: array drop and IR sum at the tile's sign-off power
======================================================

1. Cause
========

The tile's Liberty carries no power, so the array's power check draws
every tile instance at ``power.macro_mw.cgra_tile`` of
``signoff/array.toml``. Release 1.0 (sign-off S27 on A13) drew 20.10 mW,
the figure of the routed T9 tile before its timing ECO (run P1). The tile
that A13 merges is the ECO output of T14, whose own sign-off S26 reads
21.61 mW on the same workload window at TT:

.. code-block:: text

   power total pass 21.61 mW on the run test=workload, mode func, corner TT    (S26)
   power total pass 166.5 mW on the run test=workload, mode func, corner TT    (S27, macro_power_mw 160.8)

Each tile was therefore drawn 7.0% low in the array's drop check, and the
array column of the IR sum rests on that drop.

2. Fix
======

``macro_mw.cgra_tile`` is 21.61 mW, the ``power_mw`` of S26. ``make
signoff-array`` and ``make release-array`` now run ``check-tile-power``
first (``scripts/check_tile_power.py``), which stops them when the figure
in ``signoff/array.toml`` is more than 1% from the ``power_mw`` in
``build/signoff/tile/report.json``, or when either file lacks its figure.
With the old figure and S26's report copied into ``build/signoff/tile``:

.. code-block:: text

   check_tile_power: FAIL, power.macro_mw.cgra_tile = 20.100 mW in signoff/array.toml, power_mw = 21.606 mW
     in build/signoff/tile/report.json (tile, PASS), -6.97%, more than 1% apart; renew power.macro_mw.cgra_tile
     from the tile's sign-off
   make: *** [mk/signoff.mk:227: check-tile-power] Error 1

With 21.61 mW it passes at +0.02% and the sign-off command follows. The
same figures stand in ``tests/cases/tile_power``, where
``check-tile-power-case`` (in ``make check-cases``) requires the stale
figure and a report without ``power_mw`` to fail and the renewed figure
to pass.

3. Run
======

P2 ran the array's power and drop checks alone on the databases of
release 1.0, from commit ``bbcc113`` (``macro_mw.cgra_tile`` = 21.61), in
551 s after 48 minutes in the slot queue. ``<C3 build>`` stands for the
build folder of run C3, whose array and tile ECO outputs were read in
place:

.. code-block:: text

   slot 12 signoff run signoff/array.toml --only power,ir --out build/p2_array_ir \
     -D array_dir=<C3 build>/array -D tile_views=<C3 build>/tile_eco/final \
     -D tile_gds=<C3 build>/tile_eco/8_final.gds

   PASS  power        4 of 4 items passed, 225 s
   PASS  ir           2 of 2 items passed, 548 s
   figures: power_mw=178.55
   SIGNOFF PARTIAL array (not signed off): 2 passed; not run: lock, design, ...

   power total pass 178.5 mW on the run test=workload, mode func, corner TT
   ir drop/VDD pass 1.0827 % (at most 1.4), 7.58 mV at clkbuf_3_1_0_core_clk_east_delay_1 (266.058, 263.25)
   ir drop/VSS pass 1.1724 % (at most 1.4), 8.21 mV at clkbuf_3_1_0_core_clk_east_delay_1 (266.058, 263.52)

``make check-ir-sum`` then summed P2's drop with the tile drop of S26.
S26's sign-off folder was copied into ``build/signoff/tile``,
``build/signoff/array`` was a link to ``build/p2_array_ir``, and C3's
``build/power`` was copied with its files dated in the order of their
make rules, because only documents changed after ``35edece``, so make ran
the sum alone. On C3's own outputs the same setting gave a table equal to
C3's hand-off ``ir_table.txt``. On P2:

.. code-block:: text

   VSS  g_row[3].g_col[1].u_tile        19.303     4.134     4.143     8.277    10.347   1.478
   ir_sum: PASS, 16 instance rails within 3.00%

The table of every instance follows from ``make doc-ir-table
DOC_IR_RUN=P2 DOC_IR_TILE_RUN=S26 DOC_IR_ARRAY_RUN=P2
DOC_IR_ARRAY_REPORT=build/p2_array_ir/report.json``, written into the
build folder.

4. Results
==========

The figures of release 1.0 and of P2 are compared below. The tile's drop
(S26) and each instance's workload power are the same in both.

=====================================  =====================  =====================
Figure                                 C3 (S27, 20.10 mW)     P2 (21.61 mW)
=====================================  =====================  =====================
array power at TT                      166.5 mW               178.5 mW
tile instances (8 x macro_mw)          160.8 mW               172.9 mW
array drop, VDD                        7.44 mV (1.06%)        7.58 mV (1.08%)
array drop, VSS                        8.06 mV (1.15%)        8.21 mV (1.17%)
worst array drop at tile pins, VDD     3.526 mV, tile (3,0)   3.788 mV, tile (3,0)
worst array drop at tile pins, VSS     3.847 mV, tile (3,1)   4.134 mV, tile (3,1)
IR sum, worst at 1.25 x workload       1.43%, tile (3,1),     1.48%, tile (3,1),
                                       VSS                    VSS
=====================================  =====================  =====================

The drop at the tile pins grows by 7.4 to 7.5%, with the tiles' current.
The worst point of the array stays at its own clock buffer in the east
strip, whose drop grows by 1.8% (VSS) and 1.9% (VDD). The array keeps 0.23 points of its 1.4%
share, and the sum 1.52 points of the 3% limit.

The array's ``power_mw`` in ``runs/signoff.csv`` was 166.466, which the
next array sign-off would miss by 7% in its ``record`` check. A second run
of the power check alone (``--only power --record --out build/p2_record``,
same variables, 215 s) wrote P2's figure:

.. code-block:: text

   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=178.55

5. Not checked
==============

Only the power and ir checks ran. The array was not signed off again,
and neither ``make signoff`` nor the release runs were repeated with the
renewed figure. The tile's sign-off was not run again (S26's outputs were
copied). The grid datasheet (``doc/power_grid.rst``, section 7) keeps
C3's table, and section 6 gives P2's level figures beside it.
