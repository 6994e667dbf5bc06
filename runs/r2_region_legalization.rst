.. ===========================================================================
.. r2_region_legalization.rst : cause of the tile's region repacking
.. ===========================================================================

==============================================
R2: grouped cells outside their region
==============================================

1. Setting
==========

T15 (``t15_tile_legalization.rst``) put the deterministic mirroring pass
in place of ``optimize_mirroring`` and then lost its routing stage in the
first legalization after the repair on the global routes, where the
crossbar region was packed whole (68,095 um of displacement, wire +32%).
R2 runs that legalization again on the same database, with the
legalizer's own trace, to find the cell it could not place.

The routing stage of the current flow was run from T15's clock tree
database (``6_cts.odb``) up to the ``adopt_cells`` before its first
legalization, at eight threads and with both repair corners, and the
database was written there. Each probe below reads that database and
runs ``detailed_placement`` alone.

2. The cells the legalizer could not place
==========================================

Every cell of the tile is a member of a region group. With
``set_debug_level DPL place 1`` the legalizer prints each search, and
four of them end without a site, for two cells only:

.. code-block:: text

   [DEBUG DPL-place] Diamond search rebuffer3882 (2072, 293) bounds (2090-2189, 193-327)
   [DEBUG DPL-place] Diamond search rebuffer3882 (112428, 79110) to (0, 0)
   [DEBUG DPL-place] Diamond search rebuffer3871 (655, 236) bounds (665-1154, 136-304)
   [DEBUG DPL-place] Diamond search rebuffer3871 (35694, 63720) to (0, 0)

Both are buffers that the setup repair inserted, already members of a
group (``band1`` and ``crossbar``) but standing outside the region of
that group, 0.4 um and 0.2 um beyond its edge. The search starts left of
its bounds and returns no site. The legalizer then takes the whole group
up and places it again from the region's corner, which is the packing
seen in T15, T16 and, in ``band1`` alone, in T14.

The flow's ``adopt_cells`` moved a cell into its region only when it gave
the cell a group, and these two had one from the resizer. A check of the
database found three grouped cells outside their regions: the two
buffers and ``u_switch.g_input[3].u_input.cell_15`` (an INVx5 of
``band3`` that had grown across the region's edge), for which the search
found a site.

3. Fix
======

``adopt_cells`` now also moves every placed cell of a group that stands
outside the group's region to the nearest point inside it, before each
legalization of the tile. The same database then legalizes without
repacking:

.. code-block:: text

   outside their region: 3
   total displacement       1497.2 u
   max displacement            4.2 u
   original HPWL          274177.7 u
   legalized HPWL         279111.8 u
   delta HPWL                    2 %

The legalizations of T15's database before and after the fix, and T14's
from its own run, are compared below. A larger search window
(``-max_displacement {2000 440}``) left T15's result exactly as it was,
so the window is not the limit.

=======================  ============  =======  ============  ==============
Legalization             Displacement  Largest  Wire (HPWL)   Cells moved
                         (um)          (um)                   over 2 um
=======================  ============  =======  ============  ==============
T14 (release 1.0)        10,553.9      25.6     +4%           1,257 (band1)
T15                      68,095.1      20.9     +32%          8,319
T15 with the fix         1,497.2       4.2      +2%           6
=======================  ============  =======  ============  ==============

With the cause removed, the deterministic mirroring pass of T15 was put
back into the placement and clock stages of both levels (commit
``93cd241``).

4. The routing stage of run C5
==============================

Run C5 (``c5_release.rst``) is the first tile built with the fix and the
mirroring pass. Its routing stage legalized the repair's 3,291 new cells
with three grouped cells moved inside first, and the repair's timing held
through the legalization, so the second repair round was not needed:

.. code-block:: text

   regions: 3291 new cells joined a group
   regions: 3 cells moved back inside their region
   total displacement       1495.6 u
   legalized HPWL         279190.5 u
   delta HPWL                    2 %

The table compares it with T13 (as rebuilt in the stopped run C4) and
T14, whose first legalization packed ``band1``.

===========  ============  ============  =========================  ==============
Tile         Displacement  Cells moved   Setup and hold after the   Second round
             (um)          over 2 um     first legalization (ps)
===========  ============  ============  =========================  ==============
T13 (C4)     10,554.4      1,257         -96.0, +11.5               yes (+9.4, +11.5)
T14 (C3)     10,553.9      1,257         -95.8, +11.5               yes (+9.5, +11.5)
C5           1,495.6       5             +4.3, +5.5                 no
===========  ============  ============  =========================  ==============

5. Not run
==========

T14's own ``band1`` packing was not traced cell by cell; its signature
(one region packed, moves up to 25.6 um) is that of section 2.
