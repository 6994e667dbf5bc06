.. ===========================================================================
.. r3_repeat_stages.rst : every stage of both levels run twice
.. ===========================================================================

=========================================
R3: every stage of both levels run twice
=========================================

1. Setting
==========

Commit ``93cd241`` mirrors cells by the pass in database order and moves
grouped cells back inside their regions before each legalization
(``r2_region_legalization.rst``). R3 runs the stages of both levels a
second time and compares each checkpoint with that of run C5, the
release run of the same commit (``c5_release.rst``). Both runs used
eight threads. The second run was a fresh clone of the same commit with
its build folder at another path (``/var/cache/imperatriz/rep_build``
against ``rel12_build``), which changes the length of every path string
that a stage allocates, the condition under which ``optimize_mirroring``
had decided one cell differently (run R1).

Each stage of the second run read the checkpoint that the second run
itself had written, so a stage counts as repeated when its input and its
output are both equal to C5's. The stages were run by make:

.. code-block:: text

   git clone /work/main rep_clone && cd rep_clone
   ln -s /var/cache/imperatriz/rep_build build
   make build/tile/6_cts.odb     # tile from nothing to the clock tree
   make array-final              # C5's tile and tile ECO copied in with their stamps

   git clone /work/main rep2_clone && cd rep2_clone
   ln -s /var/cache/imperatriz/rep2_build build
   make build/tile/7_route.odb   # from a copy of C5's 6_cts.odb and stamps
   make tile-eco

The routing stage and the tile ECO ran in a third clone, because the
first repeat of the routing stage, in the second clone, was stopped to
keep memory for C5. Files are compared by their bytes (``cmp``) and
given by the first eight digits of their md5 sum. Where two writes of one
content differ in bytes, the content is compared by
``scripts/design_hash.tcl`` (cells with master, location, orientation and
status, connectivity, guides, database order and the DEF), and a GDS by
KLayout's ``LayoutDiff``.

2. Tile
=======

The table gives each tile checkpoint of both runs. For the two
databases compared by content it gives the cell hash.

===================  ========  ========  ===========================
Checkpoint           C5        R3        Equal
===================  ========  ========  ===========================
``1_synth.v``        daafc8d2  daafc8d2  bytes
``2_floorplan.odb``  cd213125  cd213125  bytes
``3_pins.odb``       7e4d4b38  7e4d4b38  bytes
``4_pdn.odb``        374a02a1  374a02a1  bytes
``5_global.odb``     c1fba4aa  c1fba4aa  bytes
``5_place.odb``      c3bd8464  c3bd8464  bytes
``6_cts.odb``        92e72158  92e72158  bytes
``7_repair.odb``     626ef607  626ef607  content (five hashes)
``7_route.def``      06a4d908  06a4d908  bytes
``7_route.spef``     --        --        all but the ``*DATE`` line
===================  ========  ========  ===========================

The routing stage's own hash lines (``reports/7_route_hashes.txt``) are
the same in both runs, and both routed tiles have 62,352 cells and 0
router markers. Both placement stages printed the same mirroring line:

.. code-block:: text

   mirror_cells: 13709 cells mirrored, 3377.3 um less wire in x

The tile ECO's checkpoints are given below.

===========================  ========  ========  ===========================
ECO checkpoint               C5        R3        Equal
===========================  ========  ========  ===========================
``eco_repair.odb``           baa4cb4b  baa4cb4b  content (five hashes)
``7_route.def``              c7430cf9  c7430cf9  bytes
``8_final.def``              756d58e8  756d58e8  bytes
``8_final.v``                fa189470  fa189470  bytes
``8_final.spef``             3af39368  ea64c8c3  all but the ``*DATE`` line
``8_final.gds``              83d0e8eb  87d38d45  layout
``final/cgra_tile.lef``      440ab4e1  440ab4e1  bytes
``final/cgra_tile_SS.lib``   a6f71c68  a6f71c68  bytes
``final/cgra_tile_TT.lib``   905329c2  905329c2  bytes
``final/cgra_tile_FF.lib``   e186cb25  e186cb25  bytes
===========================  ========  ========  ===========================

3. Array
========

The second array run read the tile views and GDS of C5's tile ECO,
copied with their stamps into the second build folder, and was started
by ``make array-final`` in the clone. The table gives each array
checkpoint of both runs.

========================  ========  ========  ================================
Checkpoint                C5        R3        Equal
========================  ========  ========  ================================
``1_synth.v``             2516e8c3  2516e8c3  bytes
``2_floorplan.odb``       9b1723b0  9b1723b0  bytes
``3_pdn.odb``             c98c3535  c98c3535  bytes
``4_place.odb``           2cd1d946  2cd1d946  bytes
``5_cts.odb``             6f60eab1  6f60eab1  bytes
``6_global_route.odb``    a57feae6  a57feae6  bytes
``6_route.odb``           c7709e90  c7709e90  bytes
``6_route.spef``          26c66075  448ad699  all but the ``*DATE`` line
``6_eco_placed.odb``      86ec4a1c  86ec4a1c  bytes
``6_eco_routed.odb``      6f31c88f  6f31c88f  bytes
``6_eco.odb``             a53db678  a53db678  bytes
``6_eco.spef``            f743674c  aba94add  all but the ``*DATE`` line
``7_final.odb``           caa9ba12  caa9ba12  bytes
``7_final.def``           9eb20e2b  9eb20e2b  bytes
``7_final.v``             00be2aaa  00be2aaa  bytes
``7_final.gds``           62a9544b  89d45db4  layout (KLayout ``LayoutDiff``)
========================  ========  ========  ================================

The two GDS files differ in 1,452 bytes, all in the date fields that the
stream writer puts in each structure's header. KLayout's ``LayoutDiff``
finds the two layouts equal (241 cells each). The ECO timing reports
(``reports/6_eco_routed.txt``) are the same.

Both placement and clock stages printed the same mirroring lines:

.. code-block:: text

   mirror_cells: 3634 cells mirrored, 1055.3 um less wire in x
   mirror_cells: 4317 cells mirrored, 1282.1 um less wire in x

4. Outcome
==========

Every stage of both levels gave the same result twice from the same
input at eight threads, in build folders at different paths. The only
differences are the dates that the SPEF and GDS writers put in their
files. The two tile ECO views that the array reads are the same bytes,
so the array's repeat started from the same tile as C5.

5. Not run
==========

The own checks and sign-off were not repeated, and the stages were not
run at another thread count. The tile ECO's timing reports
(``reports/eco_timing_SS.txt``, ``_TT`` and ``_FF``) are the same bytes
in both runs.
