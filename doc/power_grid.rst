.. ===========================================================================
.. power_grid.rst : tile strap pitch, feed points and the IR sum
.. ===========================================================================

==================================
Imperatriz-CGRA tile power grid
==================================

1. Design
=========

The tile grid has M1 and M2 rails on every row pair (0.54 um), M5 straps
running north to south (0.12 um wide) and M6 straps running east to west
(0.288 um wide), which are the tile's VDD and VSS pins. The array's M7
straps (0.544 um) cross the tile at one ninth of the tile pitch in x and land
on the M6 pins. For the 120.42 um tile the pitch in x is 131.328 um, so the
M7 pitch is 14.592 um. Every tile sees VSS straps centred at
3.648 + 14.592k um from its west edge and VDD straps 1.056 um east of them,
eight of each over the M6 pins. The same rule gives the M7 straps that
``flow/array/3_pdn.tcl`` drew over the 117.72 um tiles of run A1.

The tile's share of the IR limit is 1.0% of the 0.70 V supply (7.0 mV) at
workload power, and the grid aims at 6.3 mV. Drop figures in this document
are at the TT corner, the corner of sign-off's power check.

2. Workload power
=================

Each tile's power was taken from the peak workload of the array testbench
(run W1, ``make power-activity power-tiles``). The testbench ran with a SAIF
dump over the whole run, each tile's register bits were set on the flops of
the placed tile of run T3, and the timer propagated the activity through
the logic between them. The hottest tile is (1,1) (``g_row[1].g_col[1]``) at
49.4 mW, which is the tile's power instance. The coolest is (3,0) at
38.8 mW. Clock tree power is missing, because the placed tile has an ideal
clock.

The tile averages 3.5 W/mm2. The north, west and east edge bands and the
south-east corner (PE 3 beside the south band) reach 10 to 15 W/mm2 over
20 um squares, while the crossbar region in the centre draws 0.5 to
1.5 W/mm2. The worst drop is therefore found in the edge bands at every
pitch, and the crossbar needs far fewer straps than the rest of the tile.

3. Strap pitch
==============

The pitch follows the strapping-period method of the FlexiVia ROM compiler
paper (sections 3 and 4): the worst drop is computed for each strap period
and weighed against the routing that the straps take. Each grid was drawn on
a copy of the placed tile of run T3 by ``flow/tile/power_grid.tcl``, loaded
with the activity of tile (1,1), fed at the M7 landings and solved with
``analyze_power_grid`` (runs G1, ``make power-grid``). The cost is the number
of M5 and M6 tracks over the crossbar region (46.44 um square, 967 M5 and
726 M6 tracks) on which a minimum-width wire would come closer to a strap
than the layer's spacing.

The results are listed below. Where two pitches are given, the second one
applies over the crossbar region, where only every sixth or twelfth strap
is kept.

=============  ========  ========  =========  ==========  ===========  ===========
Pitch (um)     VDD (mV)  VSS (mV)  Worst (%)  At 1.25 x   M5 tracks    M6 tracks
=============  ========  ========  =========  ==========  ===========  ===========
21.6           83.33     79.54     11.90      14.88       16 (1.7%)    48 (6.6%)
14.4           58.14     58.60     8.37       10.46       24 (2.5%)    72 (9.9%)
10.8           43.63     51.08     7.30       9.12        32 (3.3%)    48 (6.6%)
7.2            26.35     30.07     4.30       5.37        56 (5.8%)    108 (14.9%)
5.4            17.60     19.31     2.76       3.45        62 (6.4%)    108 (14.9%)
3.6            10.79     10.61     1.54       1.93        104 (10.8%)  156 (21.5%)
2.7            8.22      9.23      1.32       1.65        126 (13.0%)  209 (28.8%)
1.62           4.58      5.47      0.78       0.98        215 (22.2%)  366 (50.4%)
2.16 / 10.8    6.29      7.13      1.02       1.27        41 (4.2%)    60 (8.3%)
1.8 / 21.6     7.48      8.37      1.20       1.50        24 (2.5%)    36 (5.0%)
1.8 / 10.8     5.30      5.87      0.84       1.05        40 (4.1%)    60 (8.3%)
=============  ========  ========  =========  ==========  ===========  ===========

Drop is close to proportional to the pitch, because the rails, the via
stacks from M2 to M5 and the M5 to M6 vias each carry a current that grows
with it. Feeding every M6 strap along its whole length lowered the drop at
5.4 um only from 19.3 to 16.5 mV, so the M6 between landings is a small
part. Wider straps gained less per track than a finer pitch: at 5.4 um, M5
straps of 0.408 um gave 12.1 mV for 170 M5 tracks, against 10.8 mV for
104 tracks at 3.6 um (``POWER_M5_WIDTH`` set for the script).

A single pitch meets the share only at 1.62 um, which takes half of the M6
tracks over the crossbar. The grid chosen is therefore a pitch of 1.8 um
with every sixth strap kept over the crossbar region, which gives it
10.8 um there, and ``flow/tile/4_pdn.tcl`` draws it. Its worst drop is
5.87 mV (0.84%, 16% under the share), at the north edge band, and the crossbar region itself drops 3.3 mV. The crossbar loses
40 M5 and 60 M6 tracks, against 32 and 48 for a plain 10.8 um grid. Keeping
only every twelfth strap raises the crossbar to 8.4 mV, and a pitch of
2.16 um leaves the edge bands at 7.1 mV.

Outside the crossbar the 1.8 um straps take about 22% of the M5 and 45% of
the M6 tracks, estimated from the 1.62 um and 2.7 um grids. Whether the
edge bands and PE quadrants still route with that is shown only by routing
the tile. The M3 and M4 tracks under the via stacks are not counted.

4. Sign-off feed points
=======================

Sign-off feeds the tile's own drop analysis at the M7 landings through
``[power] sources`` in ``signoff/tile.toml``, so that the M6 between
landings is counted at the tile level. The list is written by
``flow/tile/power_sources.tcl`` from the tile's grid database
(``make power-sources``), with one point per M7 strap over each M6 strap
of its net. It must be written again whenever the grid changes.

5. IR sum over the tile instances
=================================

Static drop adds over the two levels and scales with current. For every
tile instance i and each rail, ``scripts/ir_sum.tcl`` checks

  1.25 x (D_array,i + D_tile x P_i / P_named) <= 3% of 0.70 V = 21.0 mV

where D_array,i is the worst drop among the voltages of instance i's pins in
the array's sign-off ``ir/NET.voltage.csv``, D_tile is the worst drop in the
tile's own sign-off output, P_i is the instance's workload power from run
W1 and P_named is that of the power instance. ``make check-ir-sum`` runs it
on the sign-off outputs of both levels, and fails when a file, a column, an
instance or a voltage is missing. ``make check-ir-sum-cases`` runs it on the
made-up inputs in ``tests/cases/ir_sum``: one that passes, one in which a
tile passes with the power instance's power and fails with its own, and one
without voltages at one tile's pins. Both failing cases must fail with
exactly their listed findings.

The sum has been run only on the made-up inputs, because no sign-off IR
output of the routed array exists yet.

6. Limits of these figures
==========================

The figures come from a placed tile with placement parasitics, an ideal
clock and propagated logic activity. The layer and via resistances are those
of the platform's ``setRC.tcl``, while sign-off takes the kit's own, so the
routed sign-off figure can differ. The edge bands set the worst drop, so a
change to the port logic's power or to the bands' density moves it.
