.. ===========================================================================
.. a2_array_t4_views.rst : array placement against the T4 tile
.. ===========================================================================

=======================================
A2: array placement against the T4 tile
=======================================

1. Setting
==========

Run A1 placed the array against views of the T2 tile. Run A2 placed it
from the repository (commit ``6d2af9e``, ``make tile-views array-place
array-early``, 8 threads for the tile views, 4 for the array) in a clean
clone, against the SS timing model and abstract written from the placed
tile of run T4. The tile is 120.42 um square, so the floorplan script
derived a core of 276 x 528 um with 11.988 um strips and channels of
10.908 um (vertical) and 10.26 um (horizontal and south), a tile pitch of
131.328 x 130.68 um and an M7 strap pitch of 14.592 um.

2. Result
=========

The flow's figures at SS, with ideal clocks, are compared with run A1 below.

=====================  ===========  ===========
Figure                 A1           A2
=====================  ===========  ===========
Own placed cells       12,445       13,501
SLVT share             0.0%         0.0%
Setup WNS              +26.5 ps     +123.5 ps
Setup TNS              0            0
Hold WNS               -7.8 ps      -7.8 ps
Core                   --           276 x 528 um
=====================  ===========  ===========

The worst functional path runs from the egress lane 3 head flag through the
beat packing into lane 0's occupancy register (767 ps of 915 ps). The early
sign-off run passed lock, placement, exceptions, constrained and sdc
(SIGNOFF PARTIAL). The trial netlist's target of -47 ps is met.

3. Not checked
==============

Hold is from ideal clocks. Scan chains are not stitched in this run, and the
tile's TT and FF models were read only by the early run.
