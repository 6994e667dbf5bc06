.. ===========================================================================
.. a17_array_spares.rst : spare flops and the array's clock tree
.. ===========================================================================

=====================================
A17 and A18: spare flops in the array
=====================================

1. Runs
=======

Both runs build the array with its spare clusters (``flow/array/3_spares.tcl``,
75 clusters, 975 cells) from the floorplan to the global route, on the
views of release 1.1's tile (T17), and stop there. A17 ran at six threads
with every spare flop hung on its strip's tap for free registers. A18 ran
at the flow's eight threads with the spare flops on a delay line and tap
of their own (commit ``18b5fba``). Neither was routed in detail or signed
off, and their folders were not kept.

2. Cause
========

Half of the 75 spare flops stand in the channels, up to 174 um from the
nearest register, since the clusters follow the channels' centre lines at
most 40 um apart and the channels hold few registers. In A17 they joined
the tree of each strip's free registers. The tree builder reached them
with long branches, the free registers of the west strip spread from
315.7 to 552.9 ps at FF (A16: 333.4 to 404.2 ps), the delay line of those
registers could no longer bring their mean near the clock's (59.4 ps off,
A16 6.4 ps), and the repair on the global routes added 2,069 hold buffers
(A16: 624), nearly all on functional paths.

3. Fix
======

Each strip's spare flops hang on a tap of their own behind a delay line,
fitted like the free registers' line to the mean arrival of the clock
(``flow/array/5_cts.tcl``). The strip's own registers then see the tree
that they saw without spares.

4. Before and after
===================

The figures at global route are given below, with the array's own cells
by class. A16 is release 1.1's array at the same stage.

======================  ==========  ==========  ==========
Figure                  A16         A17         A18
======================  ==========  ==========  ==========
setup WNS at SS (ps)    +17.1       -9.2        +46.1
hold WNS (ps)           +5.4        +3.9        +5.8
spare cells             0           975         975
clock tree              1,032       1,070       1,068
lockup latches          49          75          62
hold buffers            624         2,069       717
electrical repair       1,132       1,394       1,375
======================  ==========  ==========  ==========

The electrical repair grows by about 240 buffers with the spares. Their
nets were not traced; the spares add 75 scan enable pins and as many clock
pins across the channels, and 975 cells that the repair must route
around. The free-track
report of A18 (``6_global_route_spare_tracks.txt``) shows every one of
the 75 clusters with free tracks on each of M2 to M7 around it. A17's
thread count differs from the flow's, so its figures show the cause and
are not a measure of the flow.
