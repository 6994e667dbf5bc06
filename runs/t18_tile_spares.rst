.. ===========================================================================
.. t18_tile_spares.rst : tile with spare clusters, first build
.. ===========================================================================

===================================
T18: the tile with its spare cells
===================================

1. Run
======

T18 builds the tile with its 36 spare clusters (stage ``4_spares``,
``flow/tile/4_spares.tcl``, commit ``18b5fba``) from synthesis to the
timing ECO, at the flow's eight threads, in a build folder of its own
beside a copy of the checkout. Its folder was lost with the machine that
ran it, so only the figures below, read from its logs while it ran,
remain. It was not signed off.

2. Result
=========

The clusters take 468 cells in 36 fixed groups before global placement.
Placement read 5 ps more setup loss than release 1.1's tile (T17) at the
same stage, and the clock stage and the route recovered it. The spare
flops joined the clock tree and the four scan chains (8,205 flops in
all), and the free-track report at the route found free tracks on M2 to
M6 around each of the 36 clusters. The figures by stage are given below.

=======================  ===========  ===========
Figure                   T17 (C5)     T18
=======================  ===========  ===========
placement setup (ps)     -17.7        -22.7
placed cells             --           54,963
clock tree setup (ps)    --           +1.1
clock tree hold (ps)     --           +1.4
route setup (ps)         --           +5.9
route hold (ps)          --           -0.0
route markers            0            0
route time (s)           --           2,916
ECO cells added          56           32
ECO nets rerouted        113          62
ECO markers              0            0
=======================  ===========  ===========

A dash marks a figure that was not copied from T17's logs. The route's
hold of -0.0 ps is on the flow's own report before the timing ECO, which
repairs it.

3. What was not run
===================

T18's final views and database were being written when the machine
stopped, so neither exercise ECO ran on it, and it has no sign-off run.
Release 1.2's tile (``c7_release.rst``) is built by the same scripts.
