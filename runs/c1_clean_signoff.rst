.. ===========================================================================
.. c1_clean_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

========================================
C1: make signoff from a clean checkout
========================================

1. Setting
==========

C1 is ``make signoff`` run from a fresh clone into an empty build folder
(``build`` linked to an empty folder under /var/cache), pinned to eight
cores. It was started at commit ``7605ddc`` and built the tile from
nothing through ``tile-final`` (5,754 s, run T12). During ``tile-eco``
run W1 showed that the array's tap master caused the array's lvs wells
finding, so C1 was stopped, the clone moved to commit ``b2c9207`` (array
taps of the tile's master) and ``make signoff`` was started again in the
same folder. The tile's inputs are the same at both commits, and the stage
stamps hash content, so ``tile-final`` was found up to date (1 s) and every
later step ran from the start. C1 is therefore not one uninterrupted run.
A second clone of ``b2c9207`` started into an empty folder for that
purpose (R1) was stopped during its tile route, once C1's array sign-off
showed misses that no run of that commit could close, to free the cores.

Besides the steps of ``make signoff``, the array was judged once more with
``--record`` (run S14, which writes ``runs/signoff.csv``) and both levels
with ``--release`` (``make release-tile`` and ``make release-array``).

2. Steps
========

The steps of ``make signoff`` at ``b2c9207``, with their verdicts and
times, are as follows.

=====================  =======  =======  ===============================================
Step                   State    Seconds  Note
=====================  =======  =======  ===============================================
``tile-final``         passed   1        built before the restart in 5,754 s
``tile-eco``           passed   373      8 threshold swaps, applied without routing
``array-final``        passed   5,254    A9, 0 router markers
``signoff-tile``       passed   1,498    S12, SIGNOFF PASS
``signoff-array``      failed   237      S13, killed by the kernel (out of memory)
``check-slvt``         passed   10       1.6% (tile), 0.1% (array)
``check-channels``     passed   38       11.988 um widest
``check-skew``         passed   483      worst link 26.9 ps SS, 20.5 TT, 16.8 FF
``check-flat-timing``  failed   1,263    hold -13.1 ps SS, -29.0 ps FF
``check-scan``         passed   597      9 chains, 70,921 flops
``check-ir-sum``       failed   917      no array drop, since S13 was killed
``reset-x``            passed   17
``check-cases``        passed   48       every own check fails on its bad input
=====================  =======  =======  ===============================================

The run took 10,736 s after the restart, 10 of 13 steps passed.

3. Tile (T12, sign-off S12)
===========================

The tile rebuilt from the clean checkout differs slightly from T11, which
had been built across several commits: the routing stage's repair read
-95.8 ps before its second round (T11 -96.0 ps) and ended at -5.8 ps setup
at SS and +4.0 ps hold at FF on the extracted wires (T11 -12.0 and +3.4
ps), with no router marker. The ECO made 8 threshold swaps (T11 10) and
gave +5.5 ps and +3.3 ps. Sign-off S12 on the ECO's output gave SIGNOFF
PASS with 29 checks passed: setup +5.5 ps, hold +3.3 ps, 21.606 mW.

4. Array (A9, sign-off S13)
===========================

The array was placed and routed on the ECO's views and GDS in 5,254 s
(detailed route 3,597 s, no marker). On the global routes setup read
-2.2 ps at SS and hold +4.9 ps at FF; the own cells are 18,043 (logic
12,817, clock tree 1,037, lockup latches 451, hold 2,252, electrical
1,486), and the tile clock pins spread 12.3 ps at SS.

The ``signoff-array`` step of C1 (S13) was killed after 237 s, when the
kernel ran out of memory with a second array sign-off (S14) and an ECO
route of another array running beside it. S14 is the same command with
``--record`` and its own ``--out``, started on the same database:

- SIGNOFF FAIL, 26 checks passed, DRC, LVS (7 of 7 items, the wells item
  included), electrical, IR, routing, gate-level simulation and mutants
  among them.
- ``slack``: setup +59.4 ps at SS; hold -1.3 ps at FF
  (``u_ingress.u_fifo.read_bin[2]`` to ``read_gray[1]`` D) and -0.8 ps at
  SS (``u_egress.g_lane[3].u_lane.occupied[0]`` to
  ``u_egress.pack_data[122]`` SI), one endpoint each in both modes.
- ``clocks``: ``stream_clk`` port skew 67.4 ps against 62.5 ps at SS, 90
  of 308 port registers over (``u_egress.out_data[46]`` 67.4 ps before the
  mean). A8, the same flow on the T11 tile's views, passed this item. On
  the global routes of A9 the earliest ``stream_clk`` port register sat
  50.4 ps before the mean at SS (A8 34.8 ps), so the 12 ps left under the
  limit did not cover the 17 ps that extraction added.
- ``levels``: S14 started before S12 had judged the tile's GDS, so it
  found no run of the tile's own; the tile's GDS has been judged since
  (S12, S15).
- Power 166.5 mW at TT, drop 1.05% (VDD) and 1.14% (VSS).

``runs/signoff.csv`` holds S14's figures for the array.

5. Own checks
=============

``check-ir-sum`` needs the array drop of the ``signoff-array`` step, which
S13 did not write. Run by hand on S14's drop (``tclsh scripts/ir_sum.tcl
-supply 0.70 -array build/signoff/record/array/ir -tile
build/signoff/tile/ir -power build/power/tiles.tsv -named
'dut.g_row[1].g_col[1].u_tile'``), it passes with 1.43% at most (tile
(3,1), VSS, 1.25 times the workload drop, hottest tile 20.25 mW).

Flat timing of A9 with the T12 tile's SPEF on every instance:

======  ======  =========  ========  ==========
Mode    Corner  Setup      Hold      Mesh hold
======  ======  =========  ========  ==========
func    SS      +5.9 ps    -13.1 ps  +157.0 ps
func    FF      +220.6 ps  -29.0 ps  +69.5 ps
shift   SS      +528.8 ps  -13.1 ps  +157.0 ps
shift   FF      +691.5 ps  -29.0 ps  +69.5 ps
======  ======  =========  ========  ==========

The hold misses run from the tiles' ``sideband_live_tags`` and
``sideband_reload_done`` registers to the controller rows' ``live_tags``
and ``reload_done`` (tiles (3,0), (1,0) and (0,0), -29.0 to -6.8 ps at
FF), plus one core ``scan_in`` path at -7.6 ps. Sign-off, which times the
tile by its Liberty model, finds these paths met. On the worst path the
flat timing reaches the tile's ``sideband_live_tags[3]`` pin 153 ps after
the tile's clock pin (116.6 ps of the tile's own tree, 31.9 ps clock to
output, 4.7 ps inverter), while the FF model's arc from ``core_clk`` to
that pin gives 186 ps at its smallest load (1.44 fF). The model is 33 ps
slow on this arc, which hides the hold miss at the top; why
``write_timing_model`` gives that figure has not been traced.

6. Release runs
===============

``make release-tile`` (S15) gave SIGNOFF PASS under the release bars, 29
checks passed, with the same figures as S12. ``make release-array`` (S16)
was started on A9 after S14 had written the record. A second run of the
``signoff-array`` step (S17, ``make signoff-array``) was started to give
the hand-off its array drop. Both ended in SIGNOFF FAIL with 28 checks
passed and only ``slack`` and ``clocks`` failing, with S14's figures
(hold -1.3 ps at FF, ``stream_clk`` port skew 67.4 ps); ``levels`` and
``record``             passed once S12 had judged the tile and S14 had written the
record. Both read the pending list of ``b2c9207``, which did not yet hold
these two misses. Release 1.0 has therefore not been made: the tile passes
the release bars, the array does not.

The run is not a single uninterrupted ``make signoff`` (section 1), and
R1, the run that would have been, was stopped.

7. Hand-off
===========

``make handoff`` ran in C1's folder after S17 had written its drop (10
minutes, run with a raised OOM score so that the sign-off runs beside it
came first). Its manifest lists 35 files (767 MB): GDS, netlist, LEF,
Liberty and SPEF at SS, TT and FF and the SDC of both modes for each
level, the bump map, both grid descriptions, the IR table and the peak
workload's figures and SAIF of every tile instance. The IR table passes
on all 16 instance rails (1.43% at most). The manifest names commit
``b2c9207-modified``, because the clone's ``runs/signoff.csv`` had been
rewritten by S14's ``--record``. The tile powers of the workload are taken
on the tile's clock-tree database (``build/tile/6_cts.odb``), as
``power.mk`` sets it, not on the routed tile.
