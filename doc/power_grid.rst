.. ===========================================================================
.. power_grid.rst : grid datasheet, tile and array, and the IR sum
.. ===========================================================================

==================================
Imperatriz-CGRA power grid
==================================

1. Design
=========

Supply enters from bumps on a 50 um pitch, VDD and VSS in a checkerboard,
onto M9 straps that run north to south under the pads. M8 straps cross
them east to west, and M7 straps run north to south over the whole array
at one ninth of the tile pitch, landing on the tile's M6 straps, which are
the tile's VDD and VSS pins. Inside the tile, M6 and M5 straps feed the M1
and M2 rails of every row. In the strips and channels the array has its
own M5 and M6 straps and rails. M8 and M9 carry supply alone, and M7 is
shared with the array's signals.

The figures of sections 2 and 4 follow the committed scripts
(``flow/tile/4_pdn.tcl``, ``flow/array/3_pdn.tcl`` and
``flow/array/config.mk``) and were read from the grid databases by
``make grid-description``, which writes ``build/handoff/grid_tile.txt``
and ``build/handoff/grid_array.txt``. The databases were the tile's
``4_pdn.odb`` and ``5_place.odb`` of this release's build, which give the
same grid, and the array's ``3_pdn.odb``, built at commit ``2489108`` on
that tile's placed views. Offsets are strap centres from the level's own
origin (the lower left corner of its outline). Drop figures are at TT
(0.70 V), the corner of sign-off's power check.

2. Tile grid
============

2.1 Layers
----------

The tile's layers are given below, as built in the tile database of the
frozen outline (120.42 um square, core from 1.08 um to 119.34 um).

=====  ==========  =========  =========  ================  ================  =======
Layer  Direction   Width      Pitch      First VSS         First VDD         Count
                   (um)       (um)       (um)              (um)              per net
=====  ==========  =========  =========  ================  ================  =======
M1     horizontal  0.018      0.54       1.080             1.350             220/219
M2     horizontal  0.018      0.54       1.080             1.350             220/219
M5     vertical    0.120      1.8        1.380             1.572             66
M6     horizontal  0.288      1.8        1.593             1.977             66
=====  ==========  =========  =========  ================  ================  =======

M1 and M2 rails follow the rows, so each net has a rail every 0.54 um.
Each M5 VDD strap stands 0.192 um east of its VSS partner (0.072 um
apart) and each M6 VDD strap 0.384 um north of its partner (0.096 um
apart). The M6 straps are the tile's VDD and VSS pins, and M7 and above
belong to the array.

Over the crossbar region (36.99 um to 83.43 um in both axes) only every
sixth M5 and M6 strap of each net is kept, which gives a pitch of 10.8 um
there. The thinning stage cut 42 M5 and 84 M6 pieces and removed 15,666
vias with them.

2.2 Vias
--------

The via stacks of the tile grid are given below, with the counts of one
net (VDD) from the grid database.

=========  ==============================  ==================================
Layers     Cut array                       Count (VDD)
=========  ==============================  ==================================
M1 to M2   along each rail                 219 rails
M2 to M3   3 cuts, 0.036 um pitch          12,669 stacks from M2 to M5
M3 to M4   2 cuts, 0.052 um pitch
M4 to M5   2 cuts, 0.058 um pitch
M5 to M6   2 cuts, 0.058 um pitch          3,705
=========  ==============================  ==================================

2.3 M7 landings
---------------

The array's M7 straps cross every tile at the same places, eight of each
net over the M6 pins. VSS straps are centred at 3.648 + 14.592k um from the
tile's west edge (k = 0 to 7) and VDD straps 1.056 um east of them. The
tile's own drop analysis is fed at these landings through the ``[power]``
sources of ``signoff/tile_common.toml``, one point per M7 strap over each M6
strap of its net, written by ``make power-sources``, so the M6 between
landings is counted at the tile level.

3. Strap pitch
==============

The tile pitch follows the strapping-period method of the FlexiVia ROM
compiler paper (sections 3 and 4): the worst drop for each strap period,
weighed against the routing that the straps take. Each grid was drawn on a
copy of the placed tile of run T3, loaded with the activity of the hottest
tile, fed at the M7 landings and solved with ``analyze_power_grid`` (runs
G1, ``make power-grid``). The cost is the number of M5 and M6 tracks over
the crossbar region (967 M5 and 726 M6 tracks) that a strap takes. The
main candidates are given below.

=============  ========  ========  =========  ===========  ===========
Pitch (um)     VDD (mV)  VSS (mV)  Worst (%)  M5 tracks    M6 tracks
=============  ========  ========  =========  ===========  ===========
10.8           43.63     51.08     7.30       32 (3.3%)    48 (6.6%)
5.4            17.60     19.31     2.76       62 (6.4%)    108 (14.9%)
3.6            10.79     10.61     1.54       104 (10.8%)  156 (21.5%)
1.62           4.58      5.47      0.78       215 (22.2%)  366 (50.4%)
2.16 / 10.8    6.29      7.13      1.02       41 (4.2%)    60 (8.3%)
1.8 / 10.8     5.30      5.87      0.84       40 (4.1%)    60 (8.3%)
=============  ========  ========  =========  ===========  ===========

Where two pitches are given, the second applies over the crossbar region.
The drop grows about in proportion to the pitch, because the rails and
via stacks carry a current that grows with it, while the crossbar draws
only 0.5 to 1.5 W/mm2 against 10 to 15 W/mm2 in the edge bands. A single
pitch meets the tile's share only at 1.62 um, at half of the M6 tracks over
the crossbar. The 1.8 um grid thinned to 10.8 um over the crossbar drops
5.87 mV (0.84%) at the north edge band and takes 40 M5 and 60 M6 crossbar
tracks, so it was built.

Runs G1 loaded the tile with activity that the timer propagated through the
logic without bound, about three times the tile's power (49.4 mW for the
hottest tile). The excess lay mostly in the PEs, while the edge bands that
set the worst drop were overstated by about a third. With the bounded
activity over the steady window (15.4 mW on the placed tile, run P1), the
built grid drops 2.78 mV on VDD and 4.05 mV on VSS (0.58%), on the south
side of the crossbar region. The other pitches were not solved again.

4. Array grid
=============

4.1 Layers
----------

The array's layers are given below. M1, M2, M5 and M6 exist only in the
strips and channels, because the tiles block M1 to M6. The array's origin
is the lower left corner of its outline (275.400 um by 533.304 um), and its
core starts 0.432 um above it.

=====  ==========  =========  ==========  =========  =========  =======  ===================
Layer  Direction   Width      Pitch       First VSS  First VDD  Count    Over
                   (um)       (um)        (um)       (um)       per net
=====  ==========  =========  ==========  =========  =========  =======  ===================
M1     horizontal  0.018      0.54        0.540      0.810      986      strips and channels
M2     horizontal  0.018      0.54        0.540      0.810      986      strips and channels
M5     vertical    0.120      5.4         0.300      0.492      51       strips and channels
M6     horizontal  0.288      5.4         1.053      1.437      99       strips and channels
M7     vertical    0.544      14.592      0.720      1.776      19       whole array
M8     horizontal  1.800      6.25        8.353      5.228      84/85    whole array
M9     vertical    1.800      6.25        7.813      4.688      43/44    whole array
=====  ==========  =========  ==========  =========  =========  =======  ===================

The M7 pitch is one ninth of the tile pitch in x (131.328 um), which is a
multiple of 1.728 um, so both tile columns see the same M7 landings. M8
and M9 run at an eighth of the bump pitch, each pair 1.325 um apart. The
M8 and M9 straps stay under 1.805 um, the width at which they would need
two cuts to the layer below.

4.2 Vias
--------

The via arrays between wide straps are given their own cut pitch, because
the generator's default arrays break the V6 to V8 spacing rules. The vias
of the array grid are listed below, with their counts on VDD.

=========  ======================================  ==================  ===========
Layers     Where                                   Cut array           Count (VDD)
=========  ======================================  ==================  ===========
M1 to M2   rails in the strips and channels        along each rail     2,834
M2 to M5   M5 straps on the rails                  as in the tile      7,782
M5 to M6   strips and channels                     2 cuts              1,089
M6 to M7   array M6 straps and tile M6 pins        7 x 4, 0.078 um     4,161
M7 to M8   every crossing                          7 x 23, 0.078 um    1,615
M8 to M9   every crossing                          16 x 16, 0.114 um   3,740
=========  ======================================  ==================  ===========

Every tile instance gets 465 M6 to M7 landings on each net, at the same
eight M7 straps of each net (2.3). ``grid_array.txt`` lists the strap
offsets of every instance and stops the hand-off if any two differ.

5. Bump feed
============

Bump sites lie at 25 + 50i um in x and 25 + 50j um in y from the array's
origin, VDD where i + j is even, each with a 16 um square pad. The 55
sites whose pads lie wholly on the array (28 VDD and 27 VSS, columns 0 to
4 and rows 0 to 10) feed the grid. Each pad covers two M9 straps of its
own net, 1.5625 um and 4.6875 um from its centre, on opposite sides (west
and east for a VDD pad, east and west for a VSS pad). The 11 sites of
column 5 (x = 275 um) reach past the east edge and are left to the die.
``make bump-map`` writes the map from the array database, and the
integration notes give the placement rule that keeps the checkerboard.

Sign-off feeds each net only at its own pads, at four points 4 um apart
along each M9 strap under the pad (the ``sources`` that
``flow/array/3_pdn.tcl`` writes into ``signoff/array_common.toml``).

6. Drop budget
==============

Static drop scales with current, so the specification's 3% per rail at
1.25 times peak-workload power is 2.4% at workload power. The limit is
split between the levels as given below, and each level aims about 10%
under its share, because the sum has no margin of its own.

=====================================  ==========  ========  ==========
Level                                  Share       mV        Aim (mV)
=====================================  ==========  ========  ==========
array (bumps to tile pins, own cells)  1.4%        9.8       8.8
tile (tile pins to cells)              1.0%        7.0       6.3
sum at workload power                  2.4%        16.8      15.1
sum at 1.25 times workload power       3.0%        21.0      18.9
=====================================  ==========  ========  ==========

The drops of run C10, the layout of the RTL with the configuration
register, are given below with those of run C9, release 1.1 (run C5),
release 1.0 (run C3) and run P2, which
repeated the array's power and drop checks on C3's databases with every
tile drawn at the tile's sign-off power. Each figure is the worst drop at
workload power in % of 0.70 V.

===================  ====================================  ======  ======  =====
Level and run        Power                                 VDD     VSS     Share
===================  ====================================  ======  ======  =====
tile, S48 on T22     21.78 mW, the named instance          0.53%   0.65%   1.0%
array, S49 on A23    179.5 mW, every tile at 21.61 mW      1.05%   1.10%   1.4%
tile, S44 on T21     21.72 mW, the named instance          0.50%   0.47%   1.0%
array, S45 on A22    179.7 mW, every tile at 21.61 mW      1.21%   1.20%   1.4%
tile, S33 on T17     21.57 mW, the named instance          0.51%   0.61%   1.0%
array, S34 on A16    178.7 mW, every tile at 21.61 mW      0.98%   1.13%   1.4%
tile, S26 on T14     21.61 mW, the named instance          0.49%   0.62%   1.0%
array, S27 on A13    166.5 mW, every tile at 20.10 mW      1.06%   1.15%   1.4%
array, P2 on A13     178.5 mW, every tile at 21.61 mW      1.08%   1.17%   1.4%
===================  ====================================  ======  ======  =====

Both levels stay under their aims. The worst sum at 1.25 times the
workload power is 1.51% on tile (3,1), VSS, in C10, with the steady
window's tile powers and with the reload window's alike
(``doc/workload.rst`` section 6). The array's worst drop in C5 lies at
its own cells in the east strip (``clock_leaf_22564`` on VSS,
``clkbuf_2_2__f_core_clk_east_gates_1`` on VDD), and the drop at the tile
pins is tabulated in section 7. The worst sum at 1.25 times the workload
power is 1.47% on tile (3,1), VSS, in C5 (1.43% in C3 and 1.48% in P2),
which leaves 1.53 points of the 3% limit.

7. Drop on each tile instance
=============================

For every tile instance i and each rail, ``scripts/ir_sum.tcl`` checks

  1.25 x (D_array,i + D_tile x P_i / P_named) <= 3% of 0.70 V = 21.0 mV

where D_array,i is the worst drop at instance i's pins in the array's
sign-off output, D_tile the worst drop in the tile's own sign-off output,
P_i the instance's workload power (``build/power/tiles.tsv``) and P_named
that of the named instance, with whose activity the tile is analysed.
``make check-ir-sum`` runs the check and writes ``build/power/ir_table.txt``
whatever its verdict, and ``make ir-table`` copies it into the hand-off.
The check fails when a file, a column, an instance or a voltage is
missing, and ``make check-ir-sum-cases`` shows it failing on made-up
inputs in ``tests/cases/ir_sum``.

The rest of this section is written by ``make doc-ir-table`` from that
table and the two sign-off reports, and the target stops when the table's
worst drops are not those of the reports. The table below was written
with ``DOC_IR_RUN=C10 DOC_IR_TILE_RUN=S48 DOC_IR_ARRAY_RUN=S49`` from the
outputs of run C10.

.. include:: power_grid_instances.inc

8. Limits of these figures
==========================

The instance powers are the flow's own estimate over the steady window,
with propagated logic activity held to 2p(1-p) toggles per cycle, and with
the clock tree at the full clock rate also behind clock gates that stay
shut. On the placed tile they are within 3% of the activity that sign-off
counts at gate level (run P1). The IR sum uses only their ratios.

The tile's Liberty carries no power, so the array's sign-off draws every
tile instance at one figure, ``power.macro_mw.cgra_tile`` in
``signoff/array_common.toml``, and the array drop rests on it. Release 1.0 (S27)
drew 20.10 mW, the figure of the routed T9 tile before its ECO (run P1),
which is 7% under the sign-off power of the tile that the array merges
(21.61 mW, S26). The figure is now 21.61 mW, and ``make signoff-array``
stops before it runs when the figure is more than 1% from the
``power_mw`` in ``build/signoff/tile/report.json``. Section 6 gives the
array drop at 21.61 mW on the databases of release 1.0 (run P2) and of
release 1.1 (run C5), whose tile reads 21.57 mW in S33. The
strap pitch study used the platform's layer resistances, while sign-off
takes the kit's own.

The array drop at the flow's earlier figure was estimated on the placed
array of this build (``make array-ir`` on ``4_place.odb``, every tile at 50.3 mW,
the array's own cells at vectorless activity, placement parasitics). The
summary is given below.

=====  ==================  ==================
Net    At the tile pins    At the array cells
=====  ==================  ==================
VDD    7.69 mV (1.10%)     11.94 mV (1.71%)
VSS    7.75 mV (1.11%)     10.55 mV (1.51%)
=====  ==================  ==================

The tile pins stay within the array's 1.4% share, while the worst of the
array's own cells exceeds it. Those cells sit in the east strip beside
the egress (x near 266 um, y near 276 um), next to the column of pads
that the die feeds and the array does not, so their drop would fall if
the die connected those pads to the array's M9, which has not been
analysed. The routed array's sign-off keeps its own cells within the
share (section 6).
