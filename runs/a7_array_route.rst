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
tree, 566 scan, 2,273 hold and 1,442 electrical repair. The sign-off run
on A7 (``build/signoff/array_a7``) was started at the end of the session;
its verdicts are not recorded here.
