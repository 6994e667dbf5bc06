.. ===========================================================================
.. c2_clean_signoff.rst : make signoff from a clean checkout, and run E2
.. ===========================================================================

=========================================================
C2: make signoff from a clean checkout, and the ECO of E2
=========================================================

1. Setting
==========

C2 is one uninterrupted ``make signoff`` of commit ``19b08ea``, run from a
fresh clone into an empty build folder (``build`` linked to an empty folder
under /var/cache) at eight threads. It built the tile (T13) and the array
(A11) from nothing and ran every step once. Beside it ran the mutant run
M2 (``mutant_proofs.rst``), a CI run, ``make release-tile`` on T13 (S24)
and, after the array's sign-off, run E2 and its sign-off (section 5).

2. Steps
========

The steps and their verdicts are as follows.

=====================  =======  =======  ===============================================
Step                   State    Seconds  Note
=====================  =======  =======  ===============================================
``tile-final``         passed   4,805    T13, 0 router markers
``tile-eco``           passed   718      10 threshold swaps, applied without routing
``array-final``        passed   4,309    A11, 0 router markers
``signoff-tile``       passed   952      S22, SIGNOFF PASS, 29 checks
``signoff-array``      failed   1,275    S23, slack: hold -0.8 ps at FF, one endpoint
``check-slvt``         passed   8        1.6% (tile), 0.1% (array)
``check-channels``     passed   40       11.988 um widest
``check-skew``         passed   636      worst link 42.6 ps SS, 32.0 TT, 26.6 FF
``check-flat-timing``  failed   1,400    hold -0.8 ps at FF in both modes, same endpoint
``check-scan``         passed   450      9 chains, 70,921 flops
``check-ir-sum``       passed   771      1.42% at most, tile (3,1), VSS
``reset-x``            passed   19
``check-cases``        passed   50       every own check fails on its bad input
=====================  =======  =======  ===============================================

The run took 12,507 s, and 11 of 13 steps passed.

3. Tile (T13, sign-off S22)
===========================

The tile's inputs are the same as those of T12 (run C1, commit
``7605ddc``), yet the routing stage's repair came out as in T11 rather
than T12: -96.0 ps before its second round, then -12.0 ps setup at SS and
+3.4 ps hold at FF on the extracted wires (T12 -95.8, -5.8 and +4.0 ps),
and 60,575 cells (T12 60,572). Every earlier report of the tile flow,
from synthesis to the clock tree, is the same file as in T12, so the
difference starts in the repair on the global routes. The tile flow at
eight threads therefore has two outcomes on the same inputs so far. The
ECO made 10 threshold swaps and gave +6.1 ps setup and +3.1 ps hold.

Sign-off S22 gave SIGNOFF PASS with 29 checks passed: setup +6.1 ps at
SS, hold +3.2 ps at FF, 21.61 mW, drop 0.49% (VDD) and 0.62% (VSS), and
the record check passed against S18's figures. Under the release bars
(S24, ``make release-tile``) the tile also gave SIGNOFF PASS with 29
checks.

4. Array (A11, sign-off S23)
============================

The array was placed and routed on T13's views in 4,309 s (detailed route
2,578 s, no marker). On the global routes the repair stopped on one scan
input at -4.8 ps (``RSZ-0064``), which the detailed route closed. On the
extracted wires the ECO found 18 endpoints under its 3 ps margin at FF
(worst -12.6 ps), made 36 threshold swaps and left one:

.. code-block:: text

     slack_ps  endpoint without a swap left
         -0.8  u_controller.ingress_live_q[0]$_SDFF_PN0_/D

Sign-off S23 found the same endpoint and nothing else:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 158 s
           fail hold/func/FF: -0.000826 ns (at least 0), unit_reset[2]$_DFF_P_/QN to u_controller.ingress_live_q[0]$_SDFF_PN0_/D; 1 of 12678 endpoints miss, by 0.000826 ns in all
   SIGNOFF FAIL array (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The other figures of S23 are setup +60.9 ps at SS, port registers at
most 40.9 ps from the mean (``core_clk``, limit 47.2 ps), 166.6 mW, drop
1.15% (VDD) and 1.19% (VSS). DRC, LVS, levels and record passed. The flat
check found the same path at -0.8 ps at FF in both modes; flat setup was
+6.1 ps at SS, flat hold +7.5 ps at SS and mesh-link hold +50.3 ps at FF.

The path is the synchronous core reset from ``unit_reset[2]`` through an
inverter, a buffer and an AND gate to the controller register. Its launch
clock reaches ``unit_reset[2]`` at 258.1 ps at FF, and its capture clock
reaches ``ingress_live_q[0]`` at 373.8 ps, behind two far-load buffers of
the clock stage (``clock_leaf_122909`` and ``clock_leaf_52902``, 71.6 ps
together) that serve this register alone:

.. code-block:: text

     2   26.51   14.27   20.41  302.17 ^ clkbuf_leaf_51_core_clk_west_delay_1/Y (BUFx8_ASAP7_75t_L)
     1    1.03    9.30   56.80  358.97 ^ clock_leaf_122909/Y (BUFx8_ASAP7_75t_L)
     1    0.59    5.54   14.81  373.78 ^ clock_leaf_52902/Y (BUFx8_ASAP7_75t_L)
                  5.54    0.05  373.82 ^ u_controller.ingress_live_q[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The ECO had already moved ``unit_reset[2]`` and the inverter ``cell_6`` to
R, so every cell of the data path was at the slowest flavour and the
threshold swaps had nothing left. The register has 681 ps of setup room at
SS on its other input path, so an earlier capture clock costs nothing.

5. Clock swaps in the ECO (run E2, sign-off S25)
================================================

The ECO now gives such an endpoint an earlier capture clock. It walks
back from the register's clock pin over the buffers that serve at most
``ARRAY_ECO_CLOCK_REGISTERS`` (4) registers and no port register, clock
gate or tile, and moves each to the next faster flavour, nearest the
register first. A swap stands only while the endpoint gains and every
register below the buffer keeps 5 ps of setup room at SS on its inputs
and 3 ps of hold on the paths that it launches.

E2 ran the changed ``flow/array/6_eco.tcl`` (commit ``35edece``) on A11's
routed database and SPEF, then ``7_finish.tcl`` and ``7_gds.py`` as the
make rules run them, in a folder of its own:

.. code-block:: text

   eco: 18 hold endpoints under 3 ps
   eco: 2 clock buffer swaps
   eco: 38 threshold swaps, 0 endpoints left under 3 ps

========================  ==========  ==========
Figure (A11, flow, FF)    ECO of C2   ECO of E2
========================  ==========  ==========
hold WNS                  -0.8 ps     +3.0 ps
endpoints under 3 ps      1           0
setup WNS at SS           +60.9 ps    +60.9 ps
swaps                     36          36 + 2
========================  ==========  ==========

Both clock swaps are ``BUFx8_ASAP7_75t_L`` to ``BUFx8_ASAP7_75t_SL``
(``clock_leaf_52902`` and ``clock_leaf_122909``).

Sign-off S25 judged E2's database with the same configuration, its own
``--out`` and C2's tile (``signoff run signoff/array.toml --out FOLDER -D
array_dir=FOLDER -D tile_views=build/tile_eco/final -D
tile_gds=build/tile_eco/8_final.gds``, about 1,600 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 171 s
   SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +60.9 ps at SS and hold +3.0 ps at FF (+7.5 ps at SS), power
166.6 mW, and the drop and port registers are as in S23. ``make check-flat-timing`` on
S25's netlist and SPEF with C2's tile passed in both modes:

======  ======  =========  ========  ==========
Mode    Corner  Setup      Hold      Mesh hold
======  ======  =========  ========  ==========
func    SS      +6.1 ps    +7.5 ps   +132.5 ps
func    FF      +243.3 ps  +3.0 ps   +50.3 ps
shift   SS      +523.6 ps  +21.8 ps  +132.5 ps
shift   FF      +689.3 ps  +3.4 ps   +50.3 ps
======  ======  =========  ========  ==========

Both swapped buffers serve one register each, and the worst setup, the
hold at SS and the port register figures are those of S23.

6. Hold buffers on scan inputs
==============================

A script run by hand on A10's ECO database (not committed) followed every
hold buffer forward to the pins that it feeds. Of the 2,327 hold buffers,
1,726 feed the SI pin of a scan flop, one buffer to each such pin, and in
every one of these 1,726 cases the flop that drives the path sits on
another clock net than the flop that captures it. The largest groups are
the gated clocks of the FIFO entries, for example:

.. code-block:: text

   SI endpoints with hold buffers: same clock net 0, different 1726, other 0, buffers 1726
        6 clknet_2_0__leaf_u_ingress.g_lane\[3\].u_lane.entry_clk\[1\] -> clknet_2_0__leaf_u_ingress.g_lane\[3\].u_lane.entry_clk\[4\]

The chains are ordered by placement alone, so consecutive flops often
hang on different clock nets whose arrivals differ enough for the step
to need a hold buffer. Ordering each segment by clock net first
could remove many of these steps; it has not been tried.

7. Not run
==========

``make release-array`` was not run on A11, because S23 already fails the
item that the release bars would judge first. ``make handoff`` was not
run on C2's outputs, so the hand-off was last built from C1. E2 is not a
clean run: its database is C2's, changed by the new ECO stage outside
make. A ``make signoff`` of commit ``35edece`` from a clean checkout (C3)
was started once E2 had passed; it is recorded in ``c3_release.rst``.
