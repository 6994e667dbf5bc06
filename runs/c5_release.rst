.. ===========================================================================
.. c5_release.rst : clean make signoff and release 1.1
.. ===========================================================================

=========================================
C5: clean make signoff and release 1.1
=========================================

1. Setting
==========

C5 is one uninterrupted ``make signoff SIGNOFF_RUN_FLAGS=--record`` of
commit ``93cd241`` from a fresh clone into an empty build folder at eight
threads. Against release 1.0 (run C3, ``c3_release.rst``) the commit
carries the array's scan chains grouped by clock net, the fanout bound
and the hold margin behind tile outputs (run A14), the delay cells of
both ECOs (runs E3T and E3A), and the two changes of run R2: mirroring by
a pass in database order at both levels, and grouped cells moved back
inside their regions before each legalization.

Run C4 came before it: the same command on commit ``d0e4f10``, which
still used ``optimize_mirroring``. It was stopped after 62 minutes, in
its tile routing stage, once R2 had found the cause of the region
packing. Its tile had taken T13's course from inputs equal to C3's: the
clock stage mirrored 17,372 cells where C3's mirrored 17,373, and the
routing stage's hashes of ``6_cts.odb`` and ``7_repair.odb`` (``1254aed9``
and ``8fe25f28``) are those of T13 in run R1. C4 is the second run in
which ``optimize_mirroring`` split equal inputs, this time in the clock
stage.

2. Steps
========

Beside C5 ran the repeat runs of R3 (``r3_repeat_stages.rst``), so the
tile ECO and the array flow took longer than in C3 (6,306 s for
``array-final`` against 3,560 s). The steps and their times are given
below.

=====================  =======  =======  ===============================================
Step                   State    Seconds  Note
=====================  =======  =======  ===============================================
``tile-final``         passed   4,025    T17, 0 router markers
``tile-eco``           passed   1,559    56 cells added, 3 threshold swaps
``array-final``        passed   6,306    A16, 0 router markers, 4 ECO delay cells
``signoff-tile``       passed   918      S33, SIGNOFF PASS, 27 checks
``signoff-array``      passed   1,482    S34, SIGNOFF PASS, 28 checks
``check-slvt``         passed   7        1.2% (tile), 0.1% (array)
``check-channels``     passed   64       11.988 um widest
``check-skew``         passed   683      worst link 38.8 ps SS, 32.0 TT, 28.7 FF
``check-flat-timing``  passed   1,484    setup +5.9 ps SS, hold +3.1 ps FF
``check-scan``         passed   475      4 tile chains, 9 array chains, 70,921 flops
``check-ir-sum``       passed   846      1.47% at most, tile (3,1), VSS
``reset-x``            passed   16
``check-cases``        passed   43       every own check fails on its bad input
=====================  =======  =======  ===============================================

The run took 14,857 s, and all 13 steps passed:

.. code-block:: text

   signoff: 13 of 13 steps passed in 14857 s

3. Tile (T17, sign-off S33)
===========================

T17 is the first tile with the region fix. Its routing stage legalized
the repair's 3,291 new cells with 1,495.6 um of displacement and kept
the repair's timing (setup +4.3 ps, hold +5.5 ps on the global routes),
so the second repair round was not needed (``r2_region_legalization.rst``).
Routed and extracted, it read -11.9 ps setup at SS and +0.7 ps hold at FF
with 0 router markers. The ECO made 3 threshold swaps, repaired 9 slew
and load pins (9 buffers on 6 nets), and added 47 hold buffers, 56 cells
in all, whose 111 cut nets were routed with 0 markers; two further nets
lost their wire to the router and were routed with them. Its own timing
read +5.9 ps setup at SS and +4.9 ps hold at FF.

Sign-off S33 gives SIGNOFF PASS, with 27 checks passed and 7 not
applicable (lock, macros, antenna, rebuilt, levels, faults, record):

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

4. Array (A16, sign-off S34)
============================

A16 was built on T17's views. It routed with 0 markers. The ECO found 10
hold endpoints under 3 ps on the extracted wires, moved 10 registers and
buffers to a slower threshold, and gave two scan inputs of the egress
(``g_lane[3].u_lane.g_entry[1].stored[6]`` and ``live_tags[1]``) 3 and 1
delay cells. Its route read 483 markers in A16's own wires and rewired
271 untouched nets around them, and the restore stage put every one of
those back and found 0 markers on the 6 routed nets. The ECO's own
timing read +45.8 ps setup at SS and +3.1 ps hold at FF.

Sign-off S34 gives SIGNOFF PASS, with 28 checks passed and 6 not
applicable (lock, frozen, antenna, rebuilt, faults, record):

.. code-block:: text

   SIGNOFF PASS array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The array's own cells by class (``make array-cells`` on ``7_final.odb``)
are given below with those of release 1.0 and run A14.

=================  ============  ============  ============
Class              A13 (C3)      A14           A16 (C5)
=================  ============  ============  ============
logic              12,817        12,817        12,821
clock tree         1,033         1,027         1,032
lockup latches     428           46            49
hold buffers       2,327         681           624
electrical repair  1,481         1,102         1,132
total              18,086        15,673        15,658
=================  ============  ============  ============

The four more logic cells are the ECO's delay cells.

5. Before and after
===================

The table compares release 1.0 (C3) with C5 at both levels, from the
sign-off reports. Slacks are in ps, in mode ``func`` unless named.

============================  =================  =================
Figure                        C3 (1.0)           C5 (1.1)
============================  =================  =================
tile setup SS                 +5.5               +5.9
tile setup TT, FF             +99.6, +147.1      +109.2, +153.7
tile hold SS, TT              +30.9, +18.3       +29.9, +17.3
tile hold FF                  +3.3               +5.2
tile hold FF, ``shift``       +11.1              +9.0
tile cells                    60,572             60,652
tile area (um2)               7,981              7,986
tile wire (um)                335,219            327,629
tile power (mW)               21.61              21.57
tile drop VDD, VSS            0.49%, 0.62%       0.51%, 0.61%
array setup SS                +48.0              +45.8
array setup TT, FF            +193.9, +270.0     +230.7, +273.6
array hold SS, TT             +6.3, +4.1         +7.5, +7.2
array hold FF                 +1.2               +3.1
array hold FF, ``shift``      +1.2               +3.1
array port registers (ps)     37.4               31.0
array own cells               18,086             15,658
array area (um2)              3,472              3,184
array wire (um)               154,378            173,851
array power (mW)              166.5              178.7
array drop VDD, VSS           1.06%, 1.15%       0.98%, 1.13%
IR sum, worst rail            1.43%              1.47%
``make signoff`` (s)          11,454             14,857
============================  =================  =================

The array draws every tile at 21.61 mW in C5 (``macro_mw``), against
20.10 mW in C3, which is most of its higher power. Its wire grew by 13%
with the scan chains grouped by clock net (run A14 read 172,010 um).

6. Own checks
=============

Flat timing over both levels, with the nets through tile pins stitched
from both SPEFs, is given below in ps.

=====  ======  ======  =====  =========
Mode   Corner  Setup   Hold   Mesh hold
=====  ======  ======  =====  =========
func   SS      +5.9    +18.8  +82.0
func   FF      +245.2  +3.1   +18.4
shift  SS      +529.8  +16.1  +82.0
shift  FF      +712.1  +3.6   +18.4
=====  ======  ======  =====  =========

Every hold endpoint at FF is at +3.1 ps or more in flat timing as in the
array's own sign-off. The other own checks are in the table of section 2.

7. Release bars and hand-off
============================

Once ``make signoff`` had ended, the folder was brought to commit
``22d58e0``, which empties ``tb/pending`` and records S33's and S34's
figures in ``runs/signoff.csv`` and changes no flow, script or
constraint. ``make release-tile`` (S35) and ``make release-array`` (S36)
then ran side by side:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both pass the release bars, the ``record`` check included, which now
compares each level with the figures that S33 and S34 recorded.

``make handoff`` wrote 35 files from the same folder, with the manifest
at ``22d58e0``, and the IR table passed on all 16 instance rails (1.47%
at most). ``make doc-ir-table`` wrote section 7 of the grid datasheet
from C5's table and reports.

Before the hand-off, ``make array-image`` was run in the release folder
without the tile ECO's views. It rewrote the placed tile's views and the
array's stage stamps for them, then stopped for want of a tile GDS. The
first ``make handoff`` found the stamps changed back, began to rebuild
the array and was stopped after ``2_floorplan`` (the same bytes as
before, ``9b1723b0``). Every stamp then held C5's content again (it
equals the repeat run's), and their dates were set back under their
outputs', so the second ``make handoff`` rebuilt nothing. The routed
databases, GDS and sign-off outputs of C5 were not touched.

8. Misses and what was not run
==============================

- Array setup at SS is +45.8 ps against release 1.0's +48.0 ps. The path
  runs from ``u_egress.g_lane[0].u_lane.head_valid`` to the enable of
  lane 2's head clock gate, whose clock arrives 267 ps before the launch
  register's. A14 read +66.2 ps on the same flow, so the figure follows
  the placement of the egress strip. The ECO repairs only hold and does
  not hold setup to release 1.0's figure.
- The tile ECO's route rewired 2 nets that the ECO did not cut (113
  nets without a wire against 111 cut). The array's restore stage is not
  applied to the tile; S33 passes on the result.
- The array ECO's route read 483 markers in A16's own wires, as in E3A,
  and the restore stage put back 271 rewired nets.
- The layout pictures of T17 and A16 in ``doc/images`` were drawn from
  C5's databases by hand, not by a make target of the release folder.
