.. ===========================================================================
.. plan.rst : implementation specification, floorplan and clocking
.. ===========================================================================

======================================
Imperatriz-CGRA implementation plan
======================================

1. Design
=========

Imperatriz-CGRA is the reconfigurable dataflow array of a streaming
accelerator. It is built in the ASAP7 kit at 1.06 GHz (943 ps) as two
levels: the tile, a hardened partition placed eight times, and the array,
which holds the tiles, the AXI4-Stream ingress and egress and the epoch and
drain controller. There are no macros other than the tile. The die carries
16 arrays. Ports, formats and behaviour are given in the interface
specification.

The levels and their planned sizes are listed below. Sizes count placed
standard cells after timing repair, without tap and filler cells.

=======  ==============  ======  ===================  ==========================
Level    RTL top         Copies  Planned instances    Ceiling (``cells``)
=======  ==============  ======  ===================  ==========================
tile     ``cgra_tile``   8       54,000               56,000
array    ``cgra_array``  1       14,000 (own logic)   28,000
=======  ==============  ======  ===================  ==========================

``INSTR_DEPTH`` sets the depth of each PE instruction memory. It was
planned at 8, may take any value from 6 to 10, and is set to 6, the value
whose placed tile count comes nearest the specification's estimate of
28,000. At that depth the tile placed 54,093 instances (run T4). The
excess over the estimate lies in logic that the function needs: one
operand queue per crossbar input in each PE, which operand identity
requires, the registered route tables, and the carry-save MAC. The planned
tile size is therefore 54,000 placed instances, and the whole array about
446,000. The design is neither padded nor cut to meet the estimate. The
array's own logic stays planned at 14,000 (13,501 placed before the clock
tree, run A2).

The array's own cells are counted by the step that made them, from the
instance names (``make array-cells``). Release 1.0's routed array (A13),
the routed array of run A14, whose settings the flow holds, and release
1.1's routed array (A16, run C5) are compared below.

=================  ============  ============  ============
Class              A13 (1.0)     A14           A16 (1.1)
=================  ============  ============  ============
logic              12,817        12,817        12,821
clock tree         1,033         1,027         1,032
lockup latches     428           46            49
hold buffers       2,327         681           624
electrical repair  1,481         1,102         1,132
total              18,086        15,673        15,658
=================  ============  ============  ============

The total stays 1,658 above the plan by the clock tree and the repair
buffers, and within the 16,000 that release 1.1 allows. The four more
logic cells of A16 are the hold ECO's delay cells. In A14 the hold
buffers left sat on functional paths, nearly all into register data pins
and the logic before them, and only 17 on scan inputs.

The outlines were fixed at RTL freeze, the tile at 120.42 um square and
the array at 275.400 um by 533.304 um (section 4). Both stand as outline
goals in the locked limits, and the floorplan stages build exactly those
outlines.

2. Units
========

The units of each level are listed below with their planned shares.

======================  ========  ======  ======================================================
Module                  Level     Cells   Contents
======================  ========  ======  ======================================================
``cgra_pe`` (x4)        tile      4,000   instruction slots in flops written through clock
                                          gates, 8 operand queues, ALU, two-stage 16x16 MAC,
                                          result queue
``cgra_switch``         tile      6,500   four 5-entry input buffers, 8x8 crossbar of 36-bit
                                          flits, round-robin arbiters, route table, epoch
                                          merge, output registers with credit counters
``cgra_config``         tile      1,500   packet store, holds, drain wait, slot writer
``stream_ingress``      array     6,000   AXI4-Stream slave, FIFO, lane split, configuration
                                          parsing, epoch insertion, credits to west tiles
``stream_egress``       array     5,500   lanes from east tiles, beat packing, FIFO,
                                          AXI4-Stream master
``epoch_controller``    array     1,500   reload-set tracking, release, live tags, error
``clock_gate``,         both      --      ICG, synchronizer, reset synchronizer,
``sync_cell``,                            Gray-pointer FIFO
``reset_sync``,
``async_fifo``
======================  ========  ======  ======================================================

3. Clocks, modes and budgets
============================

3.1 Clocks and modes
--------------------

``core_clk`` (943 ps) clocks the tiles and the core side of the array.
``stream_clk`` (1,250 ps) clocks the AXI4-Stream ports and the stream side
of both FIFOs, and is asynchronous to ``core_clk``. There are two modes. In
``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1, both clock ports
carry the 10 ns shift clock and every clock gate is held open by its test
enable. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes,
with 5% OCV derates early and late on cells and nets. Setup is closed at SS
(0.63 V, 100 C) and hold at SS, TT and FF.

The flow's SDC leaves ``scan_en`` free, so that shift paths get hold repair
and the registers behind clock gates stay timed. Sign-off's modes hold it by
case analysis.

3.2 Mesh port budget
--------------------

A mesh hop is one cycle with no flop in the channel. The neighbour's port
logic and the channel take 65% of the cycle (613 ps) as input and output
delay, which leaves 330 ps at each end. The sender drives the port from its
output register and the receiver writes the flit straight into its input
buffer, so each end spends only a clock-to-output or a setup time and a
wire to the edge within its 330 ps.

The hold budget of a link is split unevenly between its ends. Each mesh
input carries a -min of -10 ps and each mesh output a -min of -90 ps
against the mean clock arrival. A sender's output therefore changes no
earlier than 90 ps after its mean arrival, and a receiver accepts data as
early as 10 ps before its own, so the two ends together absorb 100 ps of
skew between adjacent tiles in flat hold at FF, which is the skew limit.
The split follows the setup room at each end. On the input side the credit
input feeds the output credit counter and the arbiter, which is
setup-critical, so that side takes little hold delay. On the output side
the path from the output register to the pin has about 250 ps of setup
room, which pays for the hold delay that a -90 ps budget adds.

3.3 Other budgets
-----------------

The budgets of the other ports are listed below, counted from the mean clock
arrival at the port registers. The array resets are asynchronous and
bounded by a ``set_max_delay`` of 943 ps.

=====================  =================  =========================================
Ports                  Mode ``func``      Mode ``shift``
=====================  =================  =========================================
tile sideband          425 ps in and out  50% of 10 ns
tile reset, scan       50%                50%
array AXI4-Stream      500 ps of 1,250    50%
array resets           asynchronous       asynchronous
array scan             50%                50%
=====================  =================  =========================================

3.4 Credit loop
---------------

The credit round trip is 4 cycles (interface 3.2). A link needs as many
buffer entries as cycles in its loop to move one flit per cycle, so the
5-entry buffers hold one entry of margin. During a reload, the east output
of a column-0 tile keeps that entry for configuration flits (interface 4.5).
Any stage added to the link must be counted again here.

4. Floorplan
============

4.1 Tile
--------

The tile is square and starts at 52% utilization, because the crossbar is
bound by wiring. Its core is 219 row pairs (118.26 um) on a side, which
52% gave for the frozen cells with scan flops, and a margin of 1.08 um on
every side makes the outline 120.42 um square. A later cell change moves
the utilization, never the outline.

The crossbar, arbiters and route table sit in the center. The PEs take the
four quadrants, each with its MAC toward the tile center. Each mesh port's
input buffer and output register sit in a band along its own edge, centered
on its pins and held there by a region. The configuration unit sits near the
south edge beside the sideband pins. Mesh pins are centered on their edge;
east and west pins are on M4 and north and south pins on M5. A pin and its
partner on the opposite edge (for example ``mesh_east_flit_out[k]`` and
``mesh_west_flit_in[k]``) share one coordinate, so that channel wires
between tiles are straight. Clock, reset, sideband and scan pins are on the
south edge. The tile routes on M1 to M6.

4.2 Array
---------

The tiles sit in four rows of two, all in R0 and fixed, each under a
placement blockage. The gaps are derived from the tile outline (120.42 um
square) and the nominal 10 um channel. The tile pitch in x is rounded up to
a multiple of 1.728 um, the least common multiple of the site width
(0.054 um) and the M7 track (0.064 um), so that both columns see the same
M7 straps. Each tile origin also lies on the M5 track grid in x and on the
M4 track grid in y (0.048 um), as in the tile's own layout, because the
router finds no access to off-grid tile pins. The west strip is therefore a
multiple of 0.432 um, and the south channel and the tile pitch in y are
multiples of 2.16 um (two rows and the M4 track) above a die margin of
0.432 um.

The gaps of the array are listed below, as built by the floorplan stage.

==================  ==========  ======================================================
Gap                 Width (um)  Contents
==================  ==========  ======================================================
west strip          11.664      ingress, epoch and drain controller, ``stream_clk`` root
vertical channel    10.908      ``core_clk`` trunk
horizontal channel  11.340      sideband row registers, branches to the tile clock pins
south channel       10.800      row 3 clock branch, ``stream_clk`` spine, south-edge pins
north strip         5.940       rails and cells above row 0
east strip          11.988      egress
==================  ==========  ======================================================

The tile pitch is 131.328 um by 131.760 um, and the core is 275.400 um by
532.440 um. The die reaches 0.432 um beyond the core at the south and north
edges, so that the outer rails keep their vias, and measures 275.400 um by
533.304 um. No gap is wider than 12 um. The north strip is just wide
enough for the top row of bump pads to lie wholly on the die (6.1). Array
signals route on M2 to M7 in the gaps and only on M7 over the tiles, whose
abstract blocks M1 to M6. M8 and M9 carry supply only.

5. Clock structure
==================

5.1 core_clk
------------

``core_clk`` enters on M5 at the south edge under the vertical channel. A
trunk of identical stages runs up the channel. Each stage is one buffer
(BUFx12f) and 65.83 um of wire, a sixth of the distance from the junction
of the south channel to that of the top horizontal channel, so that a
buffer sits at each junction and one halfway between. The trunk buffer at
the junction of row r feeds a tap buffer beside it, and the tap passes 2r
padding stages of the same length, laid out along the row's own channel
and back. Every tile clock pin is therefore eight buffers and six
stage-long wires from the root. The last buffer of each row (BUFx16f) sits
at the junction and drives a branch of 65.66 um to each tile clock pin, at
the centre of the tile's south edge. All trunk buffers are fixed and kept
from repair.

The arrivals at the eight tile clock pins after the clock stage, with the
routed tile's views and placement parasitics, are given below (run
A3, report ``5_cts_tile_arrivals.txt``). The limit is 20 ps
at every corner.

======  =============  ===========  ===========
Corner  Earliest (ps)  Latest (ps)  Spread (ps)
======  =============  ===========  ===========
SS      322.3          331.4        9.1
TT      254.3          261.0        6.7
FF      215.9          221.3        5.4
======  =============  ===========  ===========

The latest pins are those of row 1 at every corner. The spread leaves most
of the 100 ps limit on skew between adjacent tiles' mesh-port registers for
the tiles themselves (40 ps planned).

The trunk and branch nets are routed at twice the layer's width and
spacing, and global routing assigns layers by resistance, which puts all
four branches on M6. Assigned by congestion alone, the branches took M2
in some rows and M4 in others, and the spread grew to 20.4 ps at SS on the
global routes (run A6).

The array's own registers hang on the trunk at the middle junction, which
lies at the middle of the array. A buffer beside the trunk and two stages of
65.85 um along that channel lead to each strip, as many buffers from the
root as a tile pin. There the clock gates of the strip hang on a short
delay line of their own, its free registers on a second, its registers on
port paths on a third, and port registers more than 20 um from the strip
(the reset synchronizers in the channels) on a fourth, and the tool builds
a tree below each. Tree nets whose
loads lie more than 50 um from their driver, mostly where a branch point
over a tile was moved into a channel, get one more buffer at the middle of
each group of loads. The tile's own tree adds 182 ps to 292 ps behind its
pin, so the array's registers are clocked close to the tile registers that
they exchange data with.

Each delay line is set by measurement once the trees are built. It loses
or gains whole buffers, or is moved back onto the path that feeds the
strip, until its registers lie nearest the mean arrival of the clock's
registers over all three corners: the mean of the free registers, and the
worst of the port registers, which must lie within 5% of the period
(47.2 ps for ``core_clk``, 62.5 ps for ``stream_clk``). The gates' line is
set by the port registers behind its gates and moves every register
behind them, and a strip without such registers keeps its gates on one
buffer. A strip with few gated registers gets a shallow tree below its
gates: before the gates had a line, the east strip's 128 gated
``stream_clk`` port registers (the egress AXI4-Stream outputs) sat 55 ps
before the mean at SS, and 67 ps once extracted (run A9, sign-off S14).
The stage reports each line's cut in ``5_cts_delay_lines.txt`` and the
port registers against the mean in ``5_cts_port_registers.txt``.

5.2 stream_clk
--------------

``stream_clk`` enters on M5 at the west end of the south edge. Its root sits
in the west strip at the south channel and feeds two paths of eight stages
to the middle of each strip, where the stream FIFOs and port registers
sit: east along the south channel and up the east strip, and up the west
strip and then up and down beside its tap. Each ends in a strip tap with
the same gate buffer and delay lines as ``core_clk``.

5.3 Tile
--------

Inside the tile the tree root is the south clock pin, and the edge bands are
balanced to the mean within 5% of the period.

6. Power grid
=============

6.1 Bumps
---------

Supply comes from bumps on a 50 um pitch with VDD and VSS in a checkerboard.
The die origin of the array lies on the die's 100 um checkerboard period,
so the bump map is fixed in array coordinates. Sites lie at 25 + 50i um in x
and 25 + 50j um in y from the die origin, and a site carries VDD when i + j
is even. Each pad is 16 um square.

The sites over the array are counted below.

=========================================  ========  ========  =====
Sites                                      Columns   Rows      Count
=========================================  ========  ========  =====
pad wholly on the die, VDD                 i = 0-4   j = 0-10  28
pad wholly on the die, VSS                 i = 0-4   j = 0-10  27
centre on the die, pad over the east edge  i = 5     j = 0-10  11
=========================================  ========  ========  =====

The 55 sites whose pads lie wholly on the die feed the grid. The column at
x = 275 um has its pads over the east edge and is left to the die-level
routing between arrays. Each of the eight tiles sees a different bump
alignment, so one tile grid serves all of them.

6.2 Layers
----------

The grid layers are listed below.

=======  ==========  ======  ===============================  ===================================================
Layer    Direction   Level   Straps                           Use
=======  ==========  ======  ===============================  ===================================================
M1, M2   horizontal  both    0.018 um rails                   cell rails
M5       vertical    both    0.12 um, 5.4 um pitch in gaps    straps joining the rails
M6       horizontal  tile    0.288 um, the tile's pitch       straps, tile VDD and VSS pins
M6       horizontal  array   0.288 um, 5.4 um pitch in gaps   straps joining M5 to M7
M7       vertical    array   0.544 um, 14.592 um pitch        straps over tiles and gaps, landing on tile M6 pins
M8       horizontal  array   1.8 um, 6.25 um pitch            supply only
M9       vertical    array   1.8 um, 6.25 um pitch            supply only, under the bump pads
=======  ==========  ======  ===============================  ===================================================

The M7 pitch is one ninth of the tile pitch in x, so every tile sees its M7
landings at the same places on its M6 pins, and the tile's own drop
analysis is fed at those landings. The M8 and M9 pitch is an eighth of the
bump pitch. The M9 pairs sit symmetrically about every bump column, so each
pad covers two straps of its own net, 1.5625 um and 4.6875 um from its
centre, and every pad is fed alike. The straps stay under 1.805 um, the
width at which M8 and M9 need two cuts to the layer below. The vias between
M6 and M7 and between M7 and M8 stand at a 0.078 um pitch, and those between
M8 and M9 at 0.114 um, to meet the spacing rules of V6 to V8.

6.3 Drop
--------

Static drop scales with current, so 3% at 1.25 times peak-workload power is
2.4% at workload power. It is shared as 1.4% for the array (bumps to tile
pins and the array's own cells) and 1.0% for the tile (tile pins to cells),
and each level aims about 10% under its share. The tile M5 and M6 pitch is
derived by the strap-period method of the FlexiVia ROM compiler paper (the
trade of ground bounce against strap period and area efficiency), from the
placed tile's current map.

The grid as built, the drop of each level and the sum on every tile
instance are given in the grid description, sections 2 to 7.

7. Scan
=======

Every flop except synchronizer and reset-synchronizer stages is a scan
flop. The tile has four balanced chains stitched by placement. The array has
nine chains: eight in the core domain, each through its own segment of
array flops and four tile chains, and one in the stream domain. The order
of every chain is given in the Imperatriz-CGRA chip integration notes,
section 7. No chain changes clock or ends on a synchronizer's first stage.

Within a segment the flops are grouped by the net at their clock pin, which
is a clock gate's output or the free clock, and the groups are taken in
order of their mean height. Each group is swept in horizontal bands of
3 um. Consecutive flops therefore hang on the same clock gate or on
neighbouring leaves of the free tree, except at the few steps between
groups. Ordered by position alone, 1,726 of the 2,327 hold
buffers of run A10 sat on scan steps between flops of different clock
nets.

A lockup latch (``DLLx1``, transparent while its clock is low) sits on the
launching side's clock wherever a chain passes to a later clock branch:
from a segment into a tile, and between two array flops whose clocks
differ by more than 10 ps at some corner. It releases the bit half a
period after the launching edge, so such steps need no hold buffers.

8. Spare cells and metal-only ECO
=================================

8.1 Clusters
------------

From release 1.2 both levels carry spare cells, so that a logic or timing
fix found after the base layers are made costs only metal masks. The
spares stand in clusters, each of the cells below, in the LVT flavour of
the logic. ``flow/common/spares.tcl`` places a cluster in two rows from
the row at its point, on free sites beside the taps. The clusters are
placed and fixed after the power grid and before global placement (stage
``4_spares`` of the tile and ``3_spares`` of the array), so that the
placer and the router work around them. Their instance names begin with
``spare_`` and name the cluster.

=========  ========================  =====  =====================================
Kind       Master                    Count  Inputs
=========  ========================  =====  =====================================
nand2      ``NAND2x1_ASAP7_75t_L``   2      tie-low
nor2       ``NOR2x1_ASAP7_75t_L``    2      tie-high
inv        ``INVx1_ASAP7_75t_L``     2      tie-low
aoi21      ``AOI21x1_ASAP7_75t_L``   1      tie-low
oai21      ``OAI21x1_ASAP7_75t_L``   1      tie-high
buf        ``BUFx2_ASAP7_75t_L``     1      tie-low
delay      ``HB1xp67_ASAP7_75t_L``   1      tie-low
flop       ``SDFHx1_ASAP7_75t_L``    1      D tie-low, SE ``scan_en``, SI on its chain
tie        ``TIELOx1``, ``TIEHIx1``  2      --
=========  ========================  =====  =====================================

The combinational spares have open outputs and draw leakage only. They
and their tie cells are ``dont_touch``, so that no repair removes them or
splits their tie nets. The spare flop is a sink of the clock tree from
the clock stage on and is stitched into the nearest scan chain by
placement, so a fix that uses it needs no change to the clock tree and
the register stays scanned.

The tile has 36 clusters, one in the middle of each cell of a six by six
grid over the core, 19.7 um apart. The four grid points inside the
crossbar, whose tracks are the tile's scarcest, move out to the crossbar's
edges, each to the side that faces its PE in the pinwheel. The array
places its logic in the two strips and in the channels. It has 75
clusters on the centre lines of the strips and of the vertical channel,
from the south channel to the north strip, and of the south and
horizontal channels, from strip to strip. Each crossing of two lines holds
one, and each stretch between crossings is cut into equal steps of at
most 40 um (about 33 um). The north strip holds only tie cells of the
row 0 tiles' unused inputs and has clusters only where the strips and the
vertical channel end in it.

Each array spare flop takes the clock of its nearest register after
global placement (``stream_clk`` beside stream logic, ``core_clk``
elsewhere), before the chains are stitched by clock. Many stand in
channels far from any register, so the spare flops of each strip hang on
a tap and delay line of their own, fitted to the mean arrival of their
clock. Among the strip's free registers they tripled the hold buffers
(run A17, ``runs/a17_array_spares.rst``).

The global route reports the free tracks around every cluster
(``reports/7_route_spare_tracks.txt`` of the tile, M2 to M6, and
``reports/6_global_route_spare_tracks.txt`` of the array, M2 to M7), and
stops if a cluster has none on any layer. Each level's final database
gives the list of spares and their reach (``make spare-lists``), which the
hand-off carries.

8.2 Metal-only ECO
------------------

A metal-only ECO keeps every instance's master, place and orientation and
every layer below M1. The released RTL and scripts stay as they are, so
that make rebuilds the released database. An ECO lives in
``eco/LEVEL_NAME/``: ``rtl.patch`` and ``test.patch`` for a copy of the
sources, and ``netlist.tcl``, the change in the netlist's terms as gates
of the spare kinds and moved pins. ``make eco-metal ECO=LEVEL_NAME``
synthesizes the changed RTL, maps each gate onto the nearest free spare
of its kind within reach of the cells that it joins (35 um in the tile,
45 um in the array, Manhattan), and stops naming the gate when there is
none (``make eco-spares-case``). The spares leave their tie nets for the
patch's nets. Only the nets whose pins change lose their wires. The
router is run for three passes, and every other net then gets its wire
back from the released database, since the router also rips up wires
around markers of its own. Markers on the routed nets stop the stage.

Each ECO has its own sign-off configuration, ``signoff/LEVEL_NAME.toml``,
with the level's locked limits and a ``[frozen]`` table that starts from
the released routed database and keeps base layers, placement, clock
tree, pins, pin order and outline. The spares need no exception there,
because the change keeps their masters, places and clock pins and none of
those items compares their signal pins, and sign-off fails an exception
that matches no change. ``files.synth`` is the changed RTL synthesized, so
that sign-off's equivalence check proves the change on the layout. Its
goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at the nets that the change
names. A tile ECO changes all eight copies. The array's base build always
reads the released tile's views, and a changed tile reaches the array
through a copy of the array's released layout with the changed tile's
models and GDS merged in, signed off by ``signoff/LEVEL_NAME_array.toml``.

8.3 Measured spares
-------------------

The spares of run C7 (``runs/c7_release.rst``) are given below by level.
The figures come from ``flow/common/spare_report.tcl`` on the final
databases of tile T19 and array A19. Distances are Manhattan, between
cell centres.

==========================================  ===============  ===============
Figure                                      Tile             Array
==========================================  ===============  ===============
clusters                                    36               75
spare cells                                 468              975
share of the level's own cells              0.77%            5.6%
NAND2, NOR2 and inverter                    72 each          150 each
AOI21, OAI21, buffer and delay cell         36 each          75 each
scan flops                                  36               75
tie-low and tie-high                        36 each          75 each
largest, logic cell to nearest cluster      33.2 um          66.2 um
largest, register to nearest spare flop     33.2 um          22.2 um
==========================================  ===============  ===============

The tile's largest distance is in the crossbar centre, and the array's
is a tie cell in the north strip, which holds no logic. With the tiles'
spares, the array holds 4,719 spares in 505,172 cells (0.93%), against
the 1% planned. The array's own share is higher because the rule of at
most 40 um between clusters along every channel sets the count, not the
logic. Nine of the array's 75 spare flops were upsized by repair. At the
tile level the spares cost 0.6% of power and 0.3% of wire. At the array
level, in C7, the spare flops' late clock led the clock stage's hold
repair to 1,147 hold buffers in all (624 in release 1.1) and setup to
-9.0 ps at SS, so the array is not yet signed off with its spares.
