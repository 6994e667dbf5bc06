.. ===========================================================================
.. a3_array_clock_tree.rst : array grid, scan and scripted clock trunk
.. ===========================================================================

=================================================
A3: array grid, scan chains and the clock trunk
=================================================

1. Setting
==========

The array was built in a folder of its own with the scripts of commit
``0b8278c`` (4 threads), against views written from the tile's clock-tree
database of run T5: the grid from M1 to M9 with 50 bump sites on the 50 um
checkerboard, nine scan chains, the scripted ``core_clk`` trunk up the
vertical channel with matched branches to the eight tile clock pins, the
tool's tree for the array's own flops, and repair at SS and FF
(``5_cts.tcl``). Global and detailed routing on M1 to M7 had started when
this record was written.

2. Result
=========

The arrival at the eight tile clock pins is given for each corner below.

======  ===========  ===========  ========  =========================
Corner  Earliest     Latest       Spread    Latest tile
======  ===========  ===========  ========  =========================
SS      327.5 ps     336.6 ps     9.1 ps    ``g_row[1].g_col[0]``
TT      259.2 ps     266.0 ps     6.8 ps    ``g_row[1].g_col[0]``
FF      220.6 ps     226.1 ps     5.4 ps    ``g_row[1].g_col[0]``
======  ===========  ===========  ========  =========================

The spread is inside the 20 ps that the plan allows at every corner. After
the clock-tree stage the array has +7.9 ps of setup and +3.0 ps of hold
slack, with 19,043 own cells (0.4% SLVT). At global route, before its
repair, setup fell to -162.0 ps and hold to -39.2 ps. The eight core chains
hold 522 or 523 array flops and four tile chains each, and the stream
chain 1,390 flops.

3. Not checked
==============

The routed array, its drop at the bumps and every sign-off check are not
in this record. The array's own cells grew from 13,842 after placement to
19,043, and the cause (hold buffers or tree) has not been read. The tile
views came from the clock-tree database, not the routed tile.
