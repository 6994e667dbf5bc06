.. ===========================================================================
.. t5_tile_first_route.rst : first routed tile
.. ===========================================================================

=========================
T5: first routed tile
=========================

1. Setting
==========

The placed tile of run T3 (build folder of its own) was taken through the
new stages: four scan chains stitched by placement, the clock tree with its
root at the south pin and the SDC read again after it, setup repair at SS
and hold repair at SS and FF (``6_cts.tcl``), global and detailed routing
on M1 to M6 (``7_route.tcl``), fill and the final database (``8_finish.tcl``),
the GDS streamed by KLayout, and the views of the routed tile, each corner in
a session of its own, 8 threads throughout. The clock-tree stage was run
from an earlier draft of ``6_cts.tcl`` than the one committed, and the
routing and finishing scripts were committed as run.

2. Result
=========

The flow's figures at SS are listed below. The clock-tree and routing
stages repair hold at SS and FF, but the final report reads SS alone.

==========================  ============  =============  ============  ==========
Figure                      Placed (T3)   Clock tree     Global route  Final
==========================  ============  =============  ============  ==========
Setup WNS                   -22.5 ps      -48.9 ps       -60.5 ps      -41.8 ps
Setup TNS                   -0.288 ns     -0.055 ns      -1.318 ns     -0.350 ns
Hold WNS                    -27.8 ps      -10.6 ps       -7.1 ps       +9.2 ps
Cells                       54,091        57,140         --            --
SLVT share                  0.8%          1.2%           --            --
==========================  ============  =============  ============  ==========

The final figures come from the extracted parasitics of the routed tile.
Hold at FF after routing was not read.
Global routing had no overflow (M2 49%, M3 45%, M4 23% used), and the
detailed router ended with no marker after 5,350 s. The scan chains hold
2,033 flops each. At SS the mean clock arrival is 275.5 ps over 8,132
registers, and the four mesh edge bands lie between -21.1 and -5.0 ps of it
(FF: -12.7 to -2.1 ps), inside the 30 ps that sign-off allows.

The committed clock-tree stage was also run on the placed tile of run T4 in
``build/tile`` (commit ``27cf980``). It gave -44.6 ps setup and -13.8 ps
hold after its repair at SS and FF, with 57,167 cells (1.2% SLVT), and the
four edge bands within -18.4 and +5.6 ps of the mean arrival at SS. That
database was not routed.

3. Not checked
==============

Setup misses the period by 41.8 ps at SS, so the level is not closed, and
the tile's ``signoff run`` was not completed in this run. The grid is still
the 10.8 um grid, which the analysis in ``doc/power_grid.rst`` shows
dropping 7.3% at workload power. ``build/tile`` was not rebuilt through
these stages from the committed scripts.
