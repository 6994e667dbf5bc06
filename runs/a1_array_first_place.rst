.. ===========================================================================
.. a1_array_first_place.rst : first array placement at 943 ps
.. ===========================================================================

=====================================
A1: first array placement at 943 ps
=====================================

1. Setting
==========

The array was synthesized with the tile as a black box and placed at
943 ps in 12 um strips and 10 um channels around eight tile abstracts
written from the placed tile of run T2 (SS timing model).

2. Result
=========

The figures from the flow's reports are given below.

=====================  ===========
Figure                 Value
=====================  ===========
Synthesized cells      12,177
Placed cells           12,445
Cell area              113,600 um2 (tiles included)
Utilization            81.5% (tiles included)
SLVT share             0.0%
Setup WNS              +26.5 ps
Setup TNS              0
Hold WNS               -7.8 ps
=====================  ===========

The first path of the setup report runs from a unit reset register to
the egress FIFO's read-pointer synchronizer with 396 ps of slack. The WNS
above is the timing summary's figure over all path groups; the path that
sets it was not read for this record.

3. Not checked
==============

The tile abstracts carry the tile's placed, unrouted timing, so paths
into the tiles will move once the tile is routed. Hold was not repaired
and no clock tree exists yet.
