.. ===========================================================================
.. c3_release.rst : clean make signoff, release 1.0, and probe A12
.. ===========================================================================

=================================================
C3: clean make signoff and release 1.0, probe A12
=================================================

1. Setting
==========

C3 is one uninterrupted ``make signoff`` of commit ``35edece``, the array
ECO with clock swaps (run E2, ``c2_clean_signoff.rst``), from a fresh
clone into an empty build folder at eight threads. It built the tile
(T14) and the array (A13) from nothing and ran every step once. In the
same folder ``make release-tile`` (S28) ran once the tile's sign-off had
passed, ``make release-array`` (S29) once the array's had, and ``make
handoff`` after the last step. Beside it ran
a CI run, the probe A12 (section 5) and the end of C2's records.

2. Steps
========

The steps and their verdicts are as follows.

=====================  =======  =======  ===============================================
Step                   State    Seconds  Note
=====================  =======  =======  ===============================================
``tile-final``         passed   4,319    T14, 0 router markers
``tile-eco``           passed   640      8 threshold swaps, applied without routing
``array-final``        passed   3,560    A13, 0 router markers
``signoff-tile``       passed   862      S26, SIGNOFF PASS, 29 checks
``signoff-array``      passed   1,271    S27, SIGNOFF PASS, 30 checks
``check-slvt``         passed   7        1.6% (tile), 0.1% (array)
``check-channels``     passed   40       11.988 um widest
``check-skew``         passed   731      worst link 40.9 ps SS, 30.3 TT, 24.9 FF
``check-flat-timing``  passed   1,664    setup +5.9 ps SS, hold +3.1 ps FF
``check-scan``         passed   518      4 tile chains, 9 array chains, 70,921 flops
``check-ir-sum``       passed   988      1.43% at most, tile (3,1), VSS
``reset-x``            passed   17
``check-cases``        passed   53       every own check fails on its bad input
=====================  =======  =======  ===============================================

The run took 11,454 s, and all 13 steps passed:

.. code-block:: text

   signoff: 13 of 13 steps passed in 11454 s

3. Tile (T14, sign-off S26)
===========================

T14 came out as T12 of run C1, not as T13 of run C2, although all three
were built from the same tile inputs: the routing stage's repair read
-5.8 ps setup at SS and +4.0 ps hold at FF on the extracted wires, with
60,572 cells (T13 -12.0 ps, +3.4 ps, 60,575). Every report up to the
clock tree is the same in all three, so the tile flow at eight threads
has two outcomes from its repair on the global routes, and which one a
run takes has not been traced. The ECO made 8 threshold swaps and gave
+5.5 ps and +3.3 ps.

Sign-off S26 gave SIGNOFF PASS with 29 checks passed: setup +5.5 ps at
SS, hold +3.3 ps at FF, 21.61 mW, drop 0.49% (VDD) and 0.62% (VSS).
Under the release bars S28 gave SIGNOFF PASS with 29 checks.

4. Array (A13, sign-off S27)
============================

On T14's views the array's reports through the global routes are the
same files as those of A10 (run ``a10_array_eco.rst``), which was built
on T12: setup +17.1 ps and hold +5.0 ps on the global routes, 18,086
own cells. The detailed route took 2,150 s with no marker. The ECO found
15 endpoints under 3 ps at FF (worst -2.3 ps), made 16 threshold swaps
and left one at +1.1 ps, as in A10:

.. code-block:: text

   eco: 16 threshold swaps, 1 endpoints left under 3 ps
     slack_ps  endpoint without a swap left
          1.1  u_ingress.g_lane[3].u_lane.flit_out[23]$_DFF_P_/SI

The clock swaps found no buffer that they may move for it (the ECO log
reads ``eco: 0 clock buffer swaps``), and the reason was not traced
further. Sign-off S27 gave SIGNOFF PASS with 30 checks passed, ``levels`` included: setup +48.0 ps at SS,
hold +1.2 ps at FF, port registers at most 37.4 ps from the mean, 166.5
mW, drop 1.06% (VDD) and 1.15% (VSS), the figures of S19. Under the
release bars S29 gave SIGNOFF PASS with 30 checks.

The flat timing with T14's SPEF on every tile instance passed in both
modes:

======  ======  =========  ========  ==========
Mode    Corner  Setup      Hold      Mesh hold
======  ======  =========  ========  ==========
func    SS      +5.9 ps    +6.3 ps   +105.6 ps
func    FF      +261.0 ps  +3.1 ps   +33.3 ps
shift   SS      +524.2 ps  +23.8 ps  +105.6 ps
shift   FF      +688.5 ps  +4.1 ps   +33.3 ps
======  ======  =========  ========  ==========

The array's chains hold 8,675 to 8,709 flops on ``core_clk`` and 1,390 on
``stream_clk``, and each tile's four chains 2,042 or 2,043. The IR sum is
at most 1.43% of the supply on tile (3,1), VSS, at 1.25 times the
workload drop.

``make handoff`` then wrote 35 files (767 MB) with a manifest that names
commit ``35edece``. Its IR table passes on all 16 instance rails. A first
start of ``make handoff`` ran beside ``check-ir-sum`` and began the same
power bench build in ``build/power``, and was stopped after five minutes
so that the step of C3 ran alone; ``check-ir-sum`` passed, and the
hand-off was started again once C3's steps had ended.

5. Probe A12: scan chains grouped by clock net
==============================================

C2's own cells were 18,251, of which 2,432 were hold buffers, and section
6 of ``c2_clean_signoff.rst`` found most of them on scan steps between
flops of different clock nets. A12 tried an order that groups each
segment's flops by the clock net at their pin and takes the groups in
order of mean y, each swept in bands as before. It ran the array's
stages from placement to the ECO on T13's views (commit ``0d085a4`` with
that change to ``flow/array/scan.tcl``, outside make, placement to global
route at eight threads and the rest at six). The change is not in the
flow.

==================================  ==========  ==========
Figure                              A11         A12
==================================  ==========  ==========
own cells on the global routes      18,251      16,080
hold buffers                        2,432       596
lockup latches and scan cells       465         52
electrical repair                   1,496       1,579
setup WNS at SS, global routes      +14.4 ps    +33.6 ps
hold WNS at FF, global routes       -4.8 ps     +6.6 ps
longest scan hop, core chains       232.7 um    355.4 um
router markers                      0           0
hold WNS at FF before the ECO       -12.6 ps    -3.9 ps
endpoints under 3 ps, before        18          21
hold WNS at FF after the ECO        -0.8 ps     -0.4 ps
==================================  ==========  ==========

The own cells fall by 2,171, nearly all hold buffers and lockup latches,
and timing on the global routes improves. After the ECO one endpoint is
left at -0.4 ps at FF, a tile's sideband output into
``g_row[3].u_row.live_tags[1]``, for which the clock swaps found no
buffer that they may move. A12 was not signed off. The
change needs that endpoint closed before it goes into a clean run.
