.. ===========================================================================
.. integration.rst : placing and connecting the array in the chip
.. ===========================================================================

==================================
Imperatriz-CGRA chip integration
==================================

1. Design
=========

The array (``cgra_array``) is delivered as a hard block with eight
hardened tiles inside. It has no macro other than its tiles, takes its
supply from the chip's bumps straight onto its own M9 straps, and uses
every metal layer up to M9. The die carries 16 copies. Ports, formats and
behaviour are given in the interface specification, and the supply grid
in the grid description.

``make handoff`` writes every file that the chip needs into
``build/handoff``, each listed in ``manifest.txt`` with its size, checksum,
the database or file it was made from and the script that made it. The
files are listed below.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``array/cgra_array.gds``           routed array with the tile GDS merged
``array/cgra_array.lef``           abstract: outline, signal pins, VDD and VSS on the M9 straps
``array/cgra_array_SS.lib``        timing model at SS, and the same at TT and FF
``array/cgra_array_SS.spef``       extracted parasitics of the array's own nets, one per corner
``array/cgra_array.v``             netlist, with the tile as a cell
``array/cgra_array_func.sdc``      constraints of mode ``func``, and ``_shift`` for mode ``shift``
``tile/cgra_tile.*``               the same views of the tile, for flat analysis
``bump_map.txt``                   every bump site with its net, centre, pad and M9 straps
``grid_tile.txt``,                 the grid as built, read from the final databases
``grid_array.txt``
``ir_table.txt``                   drop of every tile instance in top context, with the tile
                                   powers of the steady window, which sign-off reads
``ir_table_reload.txt``            the same with the tile powers of the reload window
``spares_tile.csv``,               every spare cell with master, place and cluster (section 9)
``spares_array.csv``
``spares_tile.txt``,               spares by master and their reach
``spares_array.txt``
``workload/``                      peak workload figures and one activity file per tile
                                   instance, over the steady window of the array testbench
``workload_reload/``               the same over the workload testbench's window, which holds
                                   a whole reload of one PE
=================================  ==========================================================

The target builds both levels to GDS when they are missing, but takes the
drop of each level from the sign-off runs (``make signoff``), so the IR
table, and with it the hand-off, fails until those runs have been made.

Each timing model is written in a session of its own, with ideal inputs
(the SDC's ``set_driving_cell`` left out) and without derates, so the chip
applies its own drivers and OCV. Each SDC is written in plain commands
with its reference registers resolved, and needs none of the project's
Tcl. The array's SDC in mode ``func`` is the flow's constraints with the
case analysis that sign-off adds.

2. Outline and placement
========================

2.1 Outline
-----------

The array is 275.400 um wide and 533.304 um high, and its origin is the
lower left corner of that outline. Its tiles are 120.42 um square, in four
rows of two, all in R0.

2.2 Placement on the die
------------------------

The array's grid was built for bump sites at 25 + 50i um in x and
25 + 50j um in y from its origin, VDD where i + j is even. On the die the
sites lie on the same 50 um grid from the die's bump origin, VDD where the
die's column plus row is even. A copy keeps the checkerboard over its own
grid when it is placed in R0 with its origin at (50m, 50n) um from the
die's bump origin and m + n even. The rule is given below.

=====================  ===================================================
Item                   Rule
=====================  ===================================================
orientation            R0 only
origin                 (50m, 50n) um from the die's bump origin, m + n even
period in x            a multiple of 100 um, at least 300 um (24.6 um gap)
period in y            600 um (66.696 um gap), or 550 um (16.696 um gap)
                       with alternate rows moved by 50 um in x
=====================  ===================================================

For example, 16 copies in four columns and four rows at 300 um by 600 um
take 1,175.4 um by 2,333.304 um. Other orientations are not supported,
because the grid, the bump map and the drop analysis were made for R0.

2.3 Pads at the edges
---------------------

The bump sites that fall at the array's edges are listed below.

=============  =======================  =====================================
Edge           Sites                    Pad position
=============  =======================  =====================================
west           column 0, x = 25 um      pad from 17 um, wholly on the array
south          row 0, y = 25 um         pad from 17 um, wholly on the array
north          row 10, y = 525 um       pad to 533 um, 0.304 um inside the edge
east           column 5, x = 275 um     pad from 267 um to 283 um, 7.6 um past
                                        the 275.4 um edge
=============  =======================  =====================================

3. Power
========

3.1 Bumps
---------

The array has two supply nets, VDD (0.70 V at TT) and VSS, whose pins are
the M9 straps under the bumps. Its 66 bump sites are counted below.

==========================================  ========  ========  =====
Sites                                       Columns   Rows      Count
==========================================  ========  ========  =====
VDD, pad wholly on the array                0 to 4    0 to 10   28
VSS, pad wholly on the array                0 to 4    0 to 10   27
pad past the east edge, left to the die     5         0 to 10   11
==========================================  ========  ========  =====

The map by column is given below. Site (i, j) lies at x = 25 + 50i um and
y = 25 + 50j um (j = 0 to 10), and carries VDD where i + j is even. The
last two columns give the centres of the M9 straps of the pad's own net
that lie wholly under it, to which the pad's vias must land.

======  =======  ======  ========================  ========================
Column  x (um)   Feed    VDD pad, M9 straps (um)   VSS pad, M9 straps (um)
======  =======  ======  ========================  ========================
0       25       array   23.438, 29.688            20.313, 26.563
1       75       array   73.438, 79.688            70.313, 76.563
2       125      array   123.438, 129.688          120.313, 126.563
3       175      array   173.438, 179.688          170.313, 176.563
4       225      array   223.438, 229.688          220.313, 226.563
5       275      die     273.438                   270.313
======  =======  ======  ========================  ========================

.. image:: images/bump_map_3_pdn.png
   :width: 240

The bump map over the array (``make bump-image`` on the array grid
database ``build/array/3_pdn.odb``, built at commit ``2489108`` on the
placed tile's views): VDD pads in red, VSS pads in blue over their M9
straps, tile outlines in white, and the east column, which the die feeds,
in outline.

The array needs the following from the die:

* a pad at each of the 55 sites on the array, with its vias to M9 only on
  the straps of its own net that ``bump_map.txt`` lists for it, because
  every pad also covers straps of the other net;
* the 11 sites of column 5 fed at die level, with any via into the array's
  M9 only on a strap of the pad's own net;
* no die wiring over the array on any layer, because the array uses M1 to
  M9 everywhere.

3.2 Power and drop
------------------

The peak power of the array and of each tile instance comes from the peak
workload (workload description). The array's power and drop checks draw
every tile at ``macro_mw.cgra_tile`` of ``signoff/array_common.toml``, which was
20.10 mW in release 1.0 and is now the tile's own sign-off power, 21.61 mW
(S26). Release 1.1's tile reads 21.57 mW in its sign-off (S33), within 1%
of the figure. Run P2 repeated release 1.0's checks and the IR sum at the
new figure. The per-instance power is the flow's estimate from each
instance's own activity in the workload. The figures are given below.

=======================================  ===================  ===================  ===================
Figure                                   Release 1.1 (C5)     Release 1.0 (C3)     Run P2
=======================================  ===================  ===================  ===================
array power at workload, TT              178.7 mW (S34)       166.5 mW (S27)       178.5 mW
hottest tile instance, own activity      20.25 mW, (2,1)      20.25 mW, (2,1)      20.25 mW, (2,1)
array drop, VDD and VSS                  0.98% and 1.13%      1.06% and 1.15%      1.08% and 1.17%
worst sum on a tile instance, 1.25 x     1.47%, tile (3,1),   1.43%, tile (3,1),   1.48%, tile (3,1),
                                         VSS                  VSS                  VSS
=======================================  ===================  ===================  ===================

The drop of every tile instance is tabulated in the grid description,
section 7.

4. Pins
=======

The array's signal pins are grouped by edge below. West and east pins are
on M4 and south pins on M5. The clock pins are placed by the floorplan
stage, and the others by the placement stage against the cells that they
serve, within the regions named. The spans are those of the array placed
at commit ``2489108`` on the placed tile's views (``4_place.odb``), and
the pins stay where placement put them.

========  =====  ==================================  ===========================  =============================
Edge      Layer  Pins                                Region                       Span in the placed array (um)
========  =====  ==================================  ===========================  =============================
west      M4     ``s_axis_*`` (148)                  middle half of the edge      y 206.748 to 324.444
east      M4     ``m_axis_*`` (154)                  middle half of the edge      y 210.588 to 325.980
south     M5     ``core_clk``                        under the vertical channel   x 137.532
south     M5     ``stream_clk``                      west end                     x 2.988
south     M5     ``scan_en``, ``scan_in[8:0]``,      anywhere on the edge         x 0.732 to 168.924
                 ``scan_out[8:0]``, ``core_rst_n``,
                 ``stream_rst_n``
========  =====  ==================================  ===========================  =============================

The abstract ``cgra_array.lef`` gives the exact position of every pin. Its
VDD and VSS pins are the M9 straps, with the grid's short stubs at the
outline on M1, M2, M6 and M8.

5. Clocks
=========

Both clocks enter on the south edge. ``core_clk`` (943 ps) clocks the tiles
and the array's core logic, and ``stream_clk`` (1,250 ps) clocks the
AXI4-Stream ports and the stream side of both FIFOs. They are asynchronous
to each other. In mode ``shift`` both ports carry the 100 MHz shift clock.
The trees are built inside the array, and the chip drives each port as an
ideal clock at the pin. The figures of the built trees are given below.

==========================================  ==================  ==================
Figure                                      Release 1.1 (C5)    Release 1.0 (C3)
==========================================  ==================  ==================
``core_clk`` insertion delay to tile pins   258.0 to 266.8 ps   258.1 to 261.5 ps
                                            at SS               at SS
spread of the eight tile clock pins         8.7 ps at SS        3.3 ps at SS
skew between adjacent tiles' mesh ports     38.8 ps at SS       40.9 ps at SS
``stream_clk`` port registers from mean     31.0 ps at SS       11.7 ps at SS
==========================================  ==================  ==================

6. Resets
=========

``core_rst_n`` and ``stream_rst_n`` are active low. Each is asserted
asynchronously and released inside the array through a two-flop
synchronizer, and each must be held low for at least 20 ns (16
``stream_clk`` cycles, 21.2 ``core_clk`` cycles), from any cycle of either
clock. A core reset alone keeps the AXI4-Stream protocol state, and a
stream reset restarts the whole array (interface specification, sections
2.2 and 2.3). The assertion path is bounded by a ``set_max_delay`` of
943 ps from each reset port, and has no hold check.

7. Scan
=======

``scan_en`` shifts every chain at once, with the 100 MHz shift clock on
both clock ports. The chains are given below.

=========  ==========  ===========  ================  ===========================================
Chain      In          Out          Domain            Path, in shift order
=========  ==========  ===========  ================  ===========================================
0 to 7     scan_in[c]  scan_out[c]  ``core_clk``      the array's own segment of chain c, a
                                                      lockup latch beside the row 0 tile of
                                                      column c / 4, then tile chain c mod 4
                                                      of that column's tiles from row 0 to
                                                      row 3, whose ``scan_out`` drives
                                                      ``scan_out[c]``
8          scan_in[8]  scan_out[8]  ``stream_clk``    the array's stream-side flops up the west
                                                      strip, a lockup latch, then down the
                                                      east strip
=========  ==========  ===========  ================  ===========================================

In run C13, spare flops included, the 9 chains hold 72,196 flops: 8,830 to
8,868 on each ``core_clk`` chain and 1,394 on the ``stream_clk`` chain.
Each tile has 8,319 scan flops in four chains of 2,079 or 2,080.

8. Port budgets
===============

The array's port budgets are given below. They are input and output
delays from the mean clock arrival at the array's port registers, with a
minimum of 0. In mode ``shift`` every port takes 5,000 ps.

=====================================  ==============  ================================
Ports                                  Clock           Budget in ``func``
=====================================  ==============  ================================
``s_axis_*``, ``m_axis_*``             ``stream_clk``  500 ps of 1,250 ps, in and out
``scan_in[7:0]``, ``scan_out[7:0]``    ``core_clk``    471 ps
``scan_in[8]``, ``scan_out[8]``        ``stream_clk``  625 ps
``core_rst_n``, ``stream_rst_n``       asynchronous    ``set_max_delay`` 943 ps
=====================================  ==============  ================================

``scan_en`` is constant within each mode and is not timed. It must be
settled before the first clock edge of the mode that follows it.

9. Spare cells and metal-only ECOs
==================================

9.1 Spare cells
---------------

Both levels carry clusters of spare cells (plan section 8), 36 in the tile
and 75 in the array. Each cluster holds two NAND2, two NOR2 and two
inverters, an AOI21 and an OAI21, a buffer and a delay cell, a scan flop
and its own tie-high and tie-low cells. Their instance names begin with
``spare_`` and the cluster's name. The hand-off lists every spare with its
master, place and cluster (``spares_tile.csv``, ``spares_array.csv``) and
gives the spares by master and their reach (``spares_tile.txt``,
``spares_array.txt``): the largest distance from a logic cell to the
nearest cluster and from a register to the nearest spare flop.

The combinational spares have tied inputs and open outputs. The spare
flops are scan flops on the chains of section 7, with their data inputs
tied low, so they shift like any other flop and hold 0 in functional
mode. The test patterns of each chain take them as they do every other
flop.

9.2 Making a metal-only ECO
---------------------------

A fix after the base layers are made is done on the released routed
database of its level, never by building the level again. It is written
in ``eco/LEVEL_NAME/`` as follows:

=================  ===========================================================
File               Contents
=================  ===========================================================
``rtl.patch``      the change to ``rtl/``, applied to a copy
``test.patch``     new tests in ``tb/``, applied to the same copy
``netlist.tcl``    the change in the netlist's terms: ``eco_gate`` for each
                   gate on a spare of its kind, ``eco_pin`` for each existing
                   pin moved to another net
=================  ===========================================================

``make eco-metal ECO=LEVEL_NAME ECO_RELEASE=FOLDER`` builds the ECO in
``FOLDER/eco/LEVEL_NAME``. It synthesizes the changed RTL, maps each gate
onto the nearest free spare of its kind within reach and stops naming the
first gate without one, routes only the nets that change, puts every
other wire back from the released database, and writes the final
database, GDS and, for the tile, its views. A tile ECO must keep the
tile's abstract, which the target compares with the released LEF, and it
changes all eight tile instances. The array then takes the changed tile's
timing models and GDS into a copy of its released layout, with no change
to its own cells or wires.

``make eco-signoff ECO=LEVEL_NAME`` runs sign-off on the ECO's own
configuration, ``signoff/LEVEL_NAME.toml``, and for a tile ECO on the
array with the changed tile, ``signoff/LEVEL_NAME_array.toml``. The
ECO's own configuration includes the level's limits, takes the changed
RTL synthesized as the netlist before layout, so that the equivalence
check proves the change on the layout, and holds the released layout by
its ``[frozen]`` table: base layers, placement, clock tree, pins, pin
order and outline. Its goals hold the cells added, removed, moved and
resized at 0 and the rerouted nets at those that the change names.
SIGNOFF PASS on that configuration shows that the change is metal-only
and equivalent to the changed RTL. The array with a changed tile has no
``[frozen]`` table, because its database is the released one byte for
byte, which ``make eco-tile-in-array`` checks, and sign-off refuses a
start equal to the final layout. Its sign-off judges the changed tile in
place, ``levels`` included.

The spares of release 1.2's candidate run and the two exercises made on
it are described in the plan, section 8, and in the run records C7 and
X1.

10. Open in this release
========================

Release 1.1 is commit ``93cd241``, signed off by run C5 (sign-off S33
and S34, release runs S35 and S36). Release 1.0 is commit ``35edece``
(run C3). Release 1.2, with the spares of section 9 and the reload mends
of the interface specification, is not made.

Run C13 laid out the RTL of commit ``8b2a0fa`` from a clean checkout, in
which a reload target keeps the results of the new epoch that its old
program queued and sends them by their old routes after the write
(interface specification, sections 4.4 and 4.8). It signs off both levels
(S54 and S56), and every own check passes. Against release 1.1 the tile's
hold at FF (+4.3 ps against +5.2 ps) and the power of both levels
(22.02 mW against 21.57 mW, 182.8 mW against 178.7 mW) miss the bars of
release 1.2, and the array has
16,812 cells of its own against 16,000. Section 3.2 gives release 1.1's
power and drop, and section 7 C13's chain lengths. Run C14 laid out the
same RTL again from a clean checkout (commit ``8d9c126``) and signs off
both levels, with the array's setup at SS at +14.0 ps, its hold at FF at
+3.3 ps and its drop at 1.19%. The hand-off is run C14's (49 files). The
following items stay open:

* the tile's hold margin at FF and both levels' power against release
  1.1, and the array's own cell count;
* the 11 bump sites past the east edge, which the array does not feed.
