.. ===========================================================================
.. w1_lvs_wells.rst : cause of the array's lvs wells finding
.. ===========================================================================

===========================================
W1: cause of the array's lvs wells finding
===========================================

1. Setting
==========

Sign-off runs S5 (array A5 on the T7 tile) and S8 (array A7 on the T10
tile) failed the ``lvs`` item ``wells`` with 1,752 n-wells that reach no
tap, 219 in each of the 8 tiles, while every tile GDS passes ``lvs`` alone.
The pending row held it as a fault of the command. W1 ran the smallest
case (the routed tile GDS placed once in an otherwise empty top cell) and
then took the A7 layout apart until the finding came and went with one
change.

Each case is a database and DEF written by OpenROAD, streamed by the
array's own ``flow/array/7_gds.py`` with the tile GDS, and judged by
``signoff run ... --only lvs`` (signoff 1.6d) with its own ``--out``:

- ``tests/cases/wells_smallest/build.tcl`` places one tile (or two, with
  ``WELLS_NETLIST=tests/cases/wells_smallest/wells_pair.v``) in an empty
  top; ``WELLS_X``/``WELLS_Y`` move it, ``WELLS_TAPS`` cuts the rows and
  adds taps as the array's floorplan stage does, ``WELLS_TAP`` names the
  tap master and ``WELLS_CELL`` adds one cell of the top's own.
- ``tests/cases/wells_smallest/strip.tcl`` keeps the tiles of the routed A7
  database and only those of its own cells whose master matches
  ``WELLS_KEEP`` (or lies in ``WELLS_BOX``); wires and grid stay.
- ``tests/cases/wells_smallest/wells_smallest.toml`` runs only ``lvs``, on
  ``$case_dir/wells_top.odb`` and ``.gds``. For the A7 cases its ``design``
  line named ``designs/array.json``, since the database's top is
  ``cgra_array``.

2. Results
==========

Tile GDS of T11 (``build/tile_eco``) unless T10 is named; "taps L" means
the array's taps at the time, ``TAPCELL_ASAP7_75t_L``.

====  ==================================================  ========================
Case  Layout                                              lvs ``wells``
====  ==================================================  ========================
1     one tile at (10.8, 10.8) um, nothing else           pass (7 of 7 items)
2     one tile at the array's offset (11.664, 11.232)     pass
3     as 2, rows cut and taps L every 25 um               pass
4     two tiles at the column pitch, taps L               pass
5     as 2 with the T10 tile of A7                        pass
A7    the routed A7 GDS, same minimal configuration       fail, 1,752
6     A7 with its own cells removed (tiles, grid, wires)  pass
7     A7 with taps, fillers and decaps only               pass
8     A7 with its logic only (no taps, no fillers)        fail, 6,586
9     case 7 plus the logic of the west strip             fail, 1,752
10    case 7 plus the logic of the channel                fail, 768
11    case 7 plus the logic of the east strip             fail, 1,752
12    case 7 plus the logic of the south band             fail, 1,752
13    case 3 plus one ``BUFx2_ASAP7_75t_R`` in the top    fail, 220
14    as 13 with taps ``TAPCELL_ASAP7_75t_R``             fail, 1
====  ==================================================  ========================

The smallest case passes, so the tile GDS placed in a top cell is not what
fails. The finding appears as soon as the top holds logic cells, wherever
they are, and its points are the tile's own n-wells (x = 203.202 um is the
middle of tile (1,1); x = 71.874 um the middle of the tile of case 13).
Cases 13 and 14 differ in the tap master of the top alone: with the top's
taps of master L, the tile's 219 wells are counted without the tile's
taps, whose master is ``TAPCELL_ASAP7_75t_R``; with taps of the tile's
master, only the single buffer of the top is left, whose well has no tap
because the case fills no row.

3. Fix and what stays open
==========================

The array's floorplan stage now places taps and end caps of the tile's
master, ``TAPCELL_ASAP7_75t_R`` (a tap has no transistor, so its threshold
flavour changes nothing else), and the pending row is removed. On A9, the
first array routed with these taps, sign-off S14 passed all 7 lvs items,
the wells item included. The command's
count depends on the top's tap master while the tile's taps are the same
in both cases; the record keeps the cases so that this can be shown again.
