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
specification (``doc/interface.rst``).

The levels and their planned sizes are listed below. Sizes count placed
standard cells after timing repair, without tap and filler cells.

=======  ==============  ======  ===================  ==========================
Level    RTL top         Copies  Planned instances    Ceiling (``cells``)
=======  ==============  ======  ===================  ==========================
tile     ``cgra_tile``   8       28,000               56,000
array    ``cgra_array``  1       14,000 (own logic)   28,000
=======  ==============  ======  ===================  ==========================

``INSTR_DEPTH`` sets the depth of each PE instruction memory. It is
planned at 8 and may take any value from 6 to 10. It is set to the value
whose placed tile count comes nearest 28,000; the runs record gives the
count and the setting.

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

Each mesh input and output carries a -min of -50 ps against the mean clock
arrival. The two ends of a link together then absorb 100 ps of skew between
adjacent tiles in flat hold at FF, which is the skew limit. The hold delay
that this adds is about 50 ps at FF and 100 ps at SS, out of each end's
330 ps.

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
5-entry buffers hold one entry of margin. Any stage added to the link must
be counted again here.

4. Floorplan
============

4.1 Tile
--------

The tile is square and starts at 52% utilization, because the crossbar is
bound by wiring. Its side is set from the synthesized cell area with scan
flops and rounded to an even number of rows (0.54 um) and to the site width.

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

The tiles sit in four rows of two, all in R0, with 10 um channels between
them and a 10 um channel below row 3 for the south-edge pins. The west strip
holds the ingress and the controller, and the east strip holds the egress;
both are 12 um wide, the widest channel allowed. With an 80 um tile the
array is 12 + 80 + 10 + 80 + 12 = 194 um wide and about 365 um tall. Array
signals route on M1 to M7 in the channels and strips and only on M7 over the
tiles; M8 and M9 carry supply only.

5. Clock structure
==================

``core_clk`` enters at the south edge under the vertical channel. A trunk
runs up the vertical channel, and branches of equal length run along each
horizontal channel to the tiles' clock pins at the center of their south
edges, with the lower taps padded to match the upper ones. The eight tile
clock pins are to see the same arrival within 20 ps at every corner, which
leaves most of the 100 ps limit on skew between adjacent tiles' mesh-port
registers for the tiles themselves (40 ps planned). The array's own flops
hang on the same trunk through the tool's tree. ``stream_clk`` enters on the
west edge and reaches both strips through the south channel. Inside the
tile the tree root is the south clock pin, and the edge bands are balanced
to the mean within 5% of the period.

6. Power grid
=============

Supply comes from bumps on a 50 um pitch with VDD and VSS in a checkerboard,
32 sites over the array. The array sits on the die's 100 um checkerboard
period, so every tile sees a different bump alignment and one tile grid
serves all of them.

The grid layers are listed below.

=======  ==========  ======  ==========================================
Layer    Direction   Level   Use
=======  ==========  ======  ==========================================
M1, M2   horizontal  both    cell rails
M5       vertical    both    straps joining the rails
M6       horizontal  tile    straps, tile VDD and VSS pins
M7       vertical    array   straps over tiles and channels
M8       horizontal  array   straps, supply only
M9       vertical    array   straps under the bump pads, supply only
=======  ==========  ======  ==========================================

Static drop scales with current, so 3% at 1.25 times peak-workload power is
2.4% at workload power. It is shared as 1.4% for the array (bumps to tile
pins and the array's own cells) and 1.0% for the tile (tile pins to cells),
and each level aims about 10% under its share. The tile pitch (side plus
channel, 90 um for an 80 um tile) is a multiple of the M7 strap pitch, so
that every tile sees M7 landings at the same places on its M6 pins, and the
tile's own drop analysis is fed at those landings. The tile M5 and M6 pitch
is derived by the strap-period method of the FlexiVia ROM compiler paper
(the trade of ground bounce against strap period and area efficiency), from
the placed tile's current map.

7. Scan
=======

Every flop except synchronizer and reset-synchronizer stages is a scan
flop. The tile has four balanced chains stitched by placement. The array has
nine chains: eight in the core domain, chain c running through the array's
own segment and through tile chain c mod 4 of the four tiles of column
c / 4, and one in the stream domain. No chain changes clock or ends on a
synchronizer's first stage.
