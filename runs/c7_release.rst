.. ===========================================================================
.. c7_release.rst : clean make signoff with spare cells
.. ===========================================================================

==============================================
C7: clean make signoff with spare cells (1.2)
==============================================

1. Setting
==========

C7 is one uninterrupted ``make signoff SIGNOFF_RUN_FLAGS=--record`` of
commit ``b6db6ef`` from a fresh clone into an empty build folder at eight
threads, the first with spare clusters at both levels (stages
``4_spares`` of the tile and ``3_spares`` of the array). It was meant to
make release 1.2. It does not: the array misses setup at SS, so release
1.1 stays the last release.

Run C6, the same command on commit ``49dcfd3``, was ended by the stop of
the machine that ran it while its tile was written to GDS. Commits after
``49dcfd3`` change no input of a flow stage, so C7 repeats its course.

Beside C7 ran the debugging steps of the tile exercise (from
``tile-eco`` on), then ``make exercises`` on C7's folder
(``x1_exercises.rst``) and run A20 (section 7), so its steps after
``tile-eco`` took longer than they would alone.

2. Steps
========

The steps, their states and times are given below.

=====================  =======  =======  ===============================================
Step                   State    Seconds  Note
=====================  =======  =======  ===============================================
``tile-final``         passed   3,801    T19, 0 router markers
``tile-eco``           passed   1,743    32 cells added, 1 threshold swap
``array-final``        passed   5,990    A19, 0 router markers, 1 ECO delay cell
``signoff-tile``       passed   1,228    S37, SIGNOFF PASS, 27 checks
``signoff-array``      failed   2,435    S38, SIGNOFF FAIL on slack, 27 checks passed
``check-slvt``         passed   10       1.4% (tile), 0.3% (array)
``check-channels``     passed   52       11.988 um widest
``check-skew``         passed   715      worst link 38.8 ps SS, 29.3 TT, 24.4 FF
``check-flat-timing``  failed   1,546    setup -9.0 ps at SS (2 endpoints), hold +3.2 ps FF
``check-scan``         passed   505      4 tile chains (8,205 flops, spares included),
                                         9 array chains, 71,284 flops
``check-ir-sum``       passed   867      1.52% at most, tile (3,1), VSS
``reset-x``            passed   13
``check-cases``        passed   67       11 cases, every own check fails on its bad input
=====================  =======  =======  ===============================================

The run took 15,515 s, and 11 of its 13 steps passed:

.. code-block:: text

   signoff: 11 of 13 steps passed in 15515 s

The two failed steps fail on the same two array endpoints. Flat timing
reads them as the array's sign-off does, and every other flat check
passes (hold +3.2 ps at FF in ``func`` and +4.4 ps in ``shift``).

3. Tile (T19, sign-off S37)
===========================

T19 repeats T18 stage by stage: placement read -22.7 ps of setup, the
clock stage +1.1 ps, and the route +5.9 ps with 0 router markers in
2,728 s. The ECO repaired 12 slew pins with 15 buffers, swapped one
threshold and added 17 hold buffers, 32 cells in all, and routed its 62
nets with 0 markers. Its
own extracted timing read +6.5 ps setup at SS and +4.9 ps hold at FF.

Sign-off S37 gives SIGNOFF PASS, with 27 checks passed and 7 not
applicable (lock, macros, antenna, rebuilt, levels, faults, record):

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

The hold margin at FF is +5.0 ps, 0.2 ps below release 1.1's +5.2 ps.
The tile ECO repairs hold to a margin of 5 ps (``TILE_ECO_HOLD_MARGIN``),
so its worst endpoint ends at that margin, and release 1.1's figure lay
0.2 ps above it by chance. A margin of 6 ps in the tile ECO is the fix to
try; it was not run.

4. Array (A19, sign-off S38)
============================

A19 was built on T19's views. It routed with 0 markers in 2,426 s. On
the extracted wires the ECO found setup at -9.0 ps at SS and 8 hold
endpoints under 3 ps at FF; it swapped 8 cells to a slower threshold and
gave one scan input a delay cell, which left hold at +3.2 ps at FF. The
ECO repairs only hold, so setup stays at -9.0 ps.

Sign-off S38 fails on that setup miss alone, with 27 checks passed. Two
endpoints miss, by 16.6 ps in all:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 174 s
           fail setup/func/SS: -0.00896 ns (at least 0), u_ingress.g_lane[3].u_lane.read_select[8]$_SDFFE_PN0P_/QN to u_ingress.g_lane[3].u_lane.flit_out[6]$_DFF_P_/D; 2 of 12392 endpoints miss, by 0.01658 ns in all
   SIGNOFF FAIL array (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Hold at FF is +3.2 ps, the power 179.7 mW (0.5% over release 1.1's) and
the drop 1.00% (VDD) and 1.07% (VSS). Release 1.1's worst path, from
``u_egress.g_lane[0].u_lane.head_valid`` to lane 2's head clock gate,
was looked at again. Its kind of path, a lane's ``head_valid`` to the
enable of the head clock gates, read -155.3 ps before the clock stage's
setup repair (on lane 3's gate), which met it, and in S38 the worst of
them, from lane 1's ``head_valid`` to lane 2's gate, reads +89.0 ps. The
early gate clock stays, since the gates hang on the shortest line of
their strip, and the path is no longer the array's worst.

The worst setup path runs inside the west strip, from
``u_ingress.g_lane[3].u_lane.read_select[8]`` to ``flit_out[6]`` of the
same lane, and carries three hold buffers (``HB4xp67``, 421 ps of its
885 ps):

.. code-block:: text

   ^ u_ingress.g_lane[3].u_lane.read_select[8]$_SDFFE_PN0P_/CLK    536.06
   v u_ingress.g_lane[3].u_lane.cell_309/Y (OAI22x1_ASAP7_75t_R)   938.71
   v hold2585/Y (HB4xp67_ASAP7_75t_R)                             1056.78
   v u_ingress.g_lane[3].u_lane.cell_314/Y (OR4x1_ASAP7_75t_L)    1114.67
   v hold3402/Y (HB4xp67_ASAP7_75t_R)                             1251.54
   v hold2586/Y (HB4xp67_ASAP7_75t_R)                             1417.60
     clock core_clk at flit_out[6]                                1424.17
                                                                    -8.96 slack (VIOLATED)

The cause lies in the clock stage. Its hold repair found 516 endpoints
under 0 ps, the worst at a spare flop's scan enable, and inserted 983
hold buffers, against the 624 of release 1.1's whole array:

.. code-block:: text

   [INFO RSZ-0046] Found 516 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -230.725 | -19709.143 | spare_j00_flop_0/SE
   [INFO RSZ-0032] Inserted 983 hold buffers.

The spare flops of each strip hang on a line of their own, but the line
cannot bring them to the mean arrival: after its second pass the west
line stands at 0 stages and still 75.0 ps off (``5_cts_delay_lines.txt``),
because the tree reaches the flops in the channels through long branches
with a buffer of their own. The repair then delays every input of those
flops and of registers on the same branches, and on the lane 3 paths it
took the setup room that the route then needed: +1.0 ps at global route,
-9.0 ps extracted. Run A18, the same flow on release 1.1's tile, read
+46.1 ps at global route with 717 hold buffers, so the new tile's views
moved the array's placement enough to change the tree.

5. Spare cells
==============

The spares of both levels by master, from ``flow/common/spare_report.tcl``
on T19's and A19's final databases, are given below.

===========================  ======  ======
Master                       Tile    Array
===========================  ======  ======
``NAND2x1_ASAP7_75t_L``      72      150
``NOR2x1_ASAP7_75t_L``       72      150
``INVx1_ASAP7_75t_L``        72      150
``AOI21x1_ASAP7_75t_L``      36      75
``OAI21x1_ASAP7_75t_L``      36      75
``BUFx2_ASAP7_75t_L``        36      75
``HB1xp67_ASAP7_75t_L``      36      75
``SDFHx1_ASAP7_75t_L``       36      66
``SDFHx2`` to ``SDFHx4``     0       9
``TIELOx1_ASAP7_75t_L``      36      75
``TIEHIx1_ASAP7_75t_L``      36      75
total                        468     975
share of the level's cells   0.77%   5.6%
===========================  ======  ======

Nine of the array's 75 spare flops were upsized by the repair, which may
resize a spare flop because it stays free of ``dont_touch`` for the tree
builder. The array's share is far above the plan's 1%, since the rule of
at most 40 um between clusters along every channel sets 75 clusters for
an array of 17,524 own cells. With the tiles' own, the whole array
holds 4,719 spares in 505,172 cells (0.93%).

The reach of the spares is given below, as Manhattan distances between
cell centres.

=========================================  ==========  ==========
Figure                                     Tile        Array
=========================================  ==========  ==========
largest, logic cell to nearest cluster     33.2 um     66.2 um
largest, register to nearest spare flop    33.2 um     22.2 um
=========================================  ==========  ==========

The tile's farthest cell (``u_switch.cell_5005``) lies in the crossbar
centre, where no cluster stands. The array's farthest is a tie cell of
row 0's tiles in the north strip, which holds no logic and no cluster
but where the strips and the vertical channel end. The free-track
reports found tracks on every layer around every cluster at both levels
(36 clusters on M2 to M6, 75 on M2 to M7).

6. Cost of the spares
=====================

The table compares release 1.1 (C5) with C7 from the sign-off reports.
Slacks are in ps, in mode ``func``.

============================  =================  =================
Figure                        C5 (1.1)           C7
============================  =================  =================
tile setup SS                 +5.9               +6.5
tile setup TT, FF             +109.2, +153.7     +110.2, +158.1
tile hold SS, TT              +29.9, +17.3       +32.3, +19.6
tile hold FF                  +5.2               +5.0
tile hold FF, ``shift``       +9.0               +9.6
tile cells                    60,652             60,956
tile area (um2)               7,986              8,023
tile wire (um)                327,629            328,549
tile power (mW)               21.57              21.71
tile drop VDD, VSS            0.51%, 0.61%       0.53%, 0.65%
array setup SS                +45.8              -9.0
array setup TT, FF            +230.7, +273.6     +190.9, +255.7
array hold SS, TT             +7.5, +7.2         +10.8, +10.4
array hold FF                 +3.1               +3.2
array hold FF, ``shift``      +3.1               +3.2
array port registers (ps)     31.0               40.2
array own cells               15,658             17,524
array area (um2)              3,184              3,457
array wire (um)               173,851            187,366
array power (mW)              178.7              179.7
array drop VDD, VSS           0.98%, 1.13%       1.00%, 1.07%
global route overflow         0, 0               0, 0
============================  =================  =================

The array's own cells by class (``scripts/array_cells.tcl`` on
``7_final.odb``) are given below. The tile's were not counted by class in
release 1.1; on T19 the same classes give 54,054 logic, 468 spare, 421
clock tree, 8 lockup, 5,317 hold, 577 electrical and 111 setup repair
cells.

=================  ============  ============
Class              A16 (C5)      A19 (C7)
=================  ============  ============
logic              12,821        12,818
spare              0             975
clock tree         1,032         1,097
lockup latches     49            87
hold buffers       624           1,147
electrical repair  1,132         1,400
total              15,658        17,524
=================  ============  ============

At the tile level the spares cost 0.6% of power and 0.3% of wire, with
setup at SS 0.6 ps better and hold at FF 0.2 ps worse. At the array
level they cost far more than their own 975 cells, through the clock
stage's hold repair (section 4).

7. Attempt on the array's setup (run A20)
=========================================

A20 reruns A19 from its placement (``4_place.odb``, copied) with one
change: every hold repair of the clock stage and of the global-route
stage takes ``-setup_margin`` at the flow's 20 ps setup margin
(``ARRAY_SETUP_MARGIN``), so that a hold buffer may not take a path's
setup below it. The clock stage was not bound by it (setup +58.5 ps after
its setup repair, the same 983 hold buffers). On the global routes the
two repairs inserted 16 and 2 hold buffers, where A19's inserted 16 and
106, and the second stopped short on the lane 3 registers:

.. code-block:: text

   0 |       0 |       0 |            0 |    +0.0% | -22.447 | -309.271 | g_row[2].u_row.live_tags[3]$_SDFF_PN0_/D
   final |   0 |       2 |            0 |    +0.0% |   1.149 |   0.000 | u_ingress.g_lane[3].u_lane.flit_out[1]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The figures at global route are given below.

======================  ==========  ==========
Figure                  A19 (C7)    A20
======================  ==========  ==========
setup WNS at SS (ps)    +1.0        +32.6
hold WNS (ps)           +5.0        +1.7
hold buffers inserted   122         18
======================  ==========  ==========

The same ``flit_out`` registers of lane 3 limit setup at SS and hold at
FF, so the margin only moves the miss from setup to hold. Which start
point sets their hold, and how their clock differs between the corners,
was not traced. A20's detailed
route was ended by the kernel for memory beside C7's checks (it ran with
the highest OOM score on purpose), so its extracted figures are not
known. The cause to remove is the spare flops' late clock, which sets
the clock stage's 983 hold buffers, and the lane 3 skew.

8. Misses and what was not run
==============================

- The array misses setup at SS by 9.0 ps (S38 and flat timing), so
  release 1.2 is not made. One attempt of three (A20) was run, to global
  route only. The spare flops' line and the lane 3 skew are the causes
  to remove next.
- The tile's hold at FF is +5.0 ps against release 1.1's +5.2 ps. No
  attempt was run; a hold margin of 6 ps in the tile ECO is the first.
- The array's own cells are 17,524 against 16,000.
- The release bars (``make release``), ``make handoff`` and the layout
  pictures as release pictures were not run on C7, since it is not a
  release. ``make release-images`` drew C7's tile with its spares
  (``doc/images/tile_spares.png``) without touching any stamp.
- The spare report's figures (section 5) come from
  ``flow/common/spare_report.tcl`` run by hand on C7's final databases,
  as ``make spare-lists`` runs it within the hand-off.
