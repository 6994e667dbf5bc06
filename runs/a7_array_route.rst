.. ===========================================================================
.. a7_array_route.rst : array flow routed on the T10 tile's views
.. ===========================================================================

===========================================
A7: array flow routed on the T10 tile views
===========================================

1. Setting
==========

A7 is the array flow of run A6 taken to GDS, against views of the routed
T10 tile written by ``flow/tile/views.tcl`` one corner a session
(``make array-final ARRAY_BUILD=build/array_a7
ARRAY_FINAL_VIEWS=build/tile10/final
ARRAY_FINAL_GDS=build/tile10/8_final.gds``, 8 threads). It tests the
array's detailed routing before the final tile exists; the array that is
signed off must stand on the signed-off tile.

2. Router markers on the clock trunk
====================================

The first route did not converge: 6,742 markers after the first pass, 466
after the ninth, falling by about 30 a pass. The marker report after four
passes (``-drc_report_iter_step 2``, now in the stage) held 594 markers of
the kit's rule that wires be rectangles (``LEF58_RECTONLY``), 2 of spacing
and 1 of end-of-line keep-out, on M2 to M6, all on the trunk and line nets
(``core_clk_pad_*``, ``core_clk_trunk_*``, ``stream_clk_east_*`` and
``stream_clk_west_*``) that carried a rule of twice the width and spacing.
The jogs and via landings of double-width wires are not rectangles. The
rule now doubles the spacing only.

3. Results
==========

With the spacing rule the router left no marker (2,271 s of detailed
routing), and the stream of the GDS merge ran clean. On the global
routes (the stage reads timing there), at SS:

==========================================  ===========  ===========
Figure                                      A6           A7
==========================================  ===========  ===========
Setup WNS                                   +23.9 ps     +3.7 ps
Hold WNS (FF)                               +4.5 ps      +4.4 ps
Tile clock pin arrival spread, SS           12.3 ps      12.3 ps
Tile clock pin latest arrival, SS           --           295.7 ps
Own cells                                   18,197       18,126
==========================================  ===========  ===========

The thinner trunk adds about 22 ps of latency at the tile pins at SS and
leaves the spread as it was. The own cells are 12,817 logic, 1,028 clock
tree, 566 scan, 2,273 hold and 1,442 electrical repair.

4. Sign-off S8
==============

``signoff run signoff/array.toml -D tile_views=build/tile10/final -D
tile_gds=build/tile10/8_final.gds -D array_dir=build/array_a7 -j 5``
(about 47 minutes)::

  figures: ... power_mw=166.49 period_ns=0.943 setup_slack_ns=0.013435 hold_slack_ns=0.00074 ...
  SIGNOFF FAIL array (not signed off): 24 passed; failed: slack, clocks, record; open: lvs, electrical, levels

Setup is met at +13.4 ps and hold at +0.7 ps over every mode and corner,
and port skew and clock slew pass: slack and clocks failed only on
pending rows under which nothing fails any more (the S5 rows for setup,
hold, output setup and hold, removal, port skew and clock slew), which are
removed. DRC, routing, IR drop, power, gate-level simulation, bench and
mutants pass. Open: one pin over the slew limit (340.9 ps at SS on
``g_row[3].u_row.cell_10/A``), the 1,752 tile n-wells of the ``tool:``
row (the GDS merge without doubled kit cells gives the same count), and
levels, since the T10 tile's own sign-off is FAIL. ``record`` failed
because the array's figures in ``runs/signoff.csv`` are S5's.
Flat timing (``make check-flat-timing``), ``check-skew`` and
``check-ir-sum`` were not run on A7.
