.. ===========================================================================
.. a14_array_own_cells.rst : array own cells, scan order and tile hold margin
.. ===========================================================================

===============================================
A14 and A15: array own cells, hold behind tiles
===============================================

Release 1.0's routed array (A13) holds 18,086 own cells against the
plan's 14,000 for its own logic. This record traces the hold, repair and
clock tree cells of A13 to their causes, gives the A12 hold endpoint's
cause, and records runs A14, A14B and A15, which take the reductions.

1. Setting
==========

Every run starts from A13's synthesis, floorplan and grid (copied from
C3's build folder) and uses release 1.0's tile views (T14 after its ECO).
The stages are the flow's own scripts, run one at a time outside make, at
eight threads, each from the database of the stage before. The own cells
are counted by ``scripts/array_cells.tcl`` after every stage. A14 ran from
placement to the GDS and sign-off, A15 from placement to the final
database, and A14B ran the clock stage and global routes on A14's placed
database.

2. Where A13's own cells went
=============================

The classes of A13 are given below, with the cause found for each.

=================  ======  ===============================================
Class              Cells   Cause
=================  ======  ===============================================
logic              12,817  synthesis, with the tie cells of the tied tile
                           inputs
hold buffers       2,327   1,734 on scan steps between flops of two clock
                           nets, 347 on register D pins, the rest on logic
electrical repair  1,481   444 in the ``scan_en`` tree, 320 port buffers,
                           the rest on high-fanout selects and long nets
clock tree         1,033   116 trunk and line buffers, about 900 below the
                           taps and clock gates
lockup latches     428     419 between scan flops of two clock branches
=================  ======  ===============================================

The hold buffers on scan inputs were traced in run C2 (section 6 of
``c2_clean_signoff.rst``): the chains were ordered by position alone, so
consecutive flops often hung on different clock nets.

2.1 Electrical repair
---------------------

Each repair buffer was followed back through the other repair buffers to
the net that it serves (A13, ``6_route.odb``). The nets with the most are
listed below.

=================================  =======  ==================================
Net                                Buffers  Kind
=================================  =======  ==================================
``scan_en``                        444      241 fanout, 173 placement, 22
                                            slew, 8 wire
``u_controller.rst_n``             26       16 placement, 10 fanout
``read_select`` of both FIFOs      9 to 15  placement and fanout, each bit
(16 nets)
``tile_reload_done[1]``, ``[7]``   14 each  placement, slew
port buffers                       320      one for each switching port
=================================  =======  ==================================

Timing-driven placement had already split ``scan_en`` into a tree of 173
buffers whose leaves drive about 58 scan enable pins each, within the slew
limit. Electrical repair after placement then held every net to a fanout
of 24, a bound of the flow alone, and split each leaf again, which gave
the 241 fanout buffers. The placement log shows the step:

.. code-block:: text

   [INFO RSZ-0035] Found 242 fanout violations.
   [INFO RSZ-0038] Inserted 456 buffers in 259 nets.

The slew margin of 35% on the global routes inserted 92 and 9 buffers.
The slews of A13's global routes and extracted wires were compared at
every input pin of the array's cells (SS). Among pins at 180 ps or more
after extraction, the extracted slew is at most 1.69 times the
global-route slew (median 0.98, 99th percentile 1.47), so a margin under
35% is not supported, and it was kept. The worst extracted slew on an
array cell is 245.9 ps (``u_controller.cell_36/D``), against 320 ps.

2.2 Clock tree
--------------

The tree builder's buffers below each tap or clock gate of A13 are given
below by branch.

==========================  ====  =======  =====  ======================
Branch                      Nets  Buffers  Sinks  Extent of the sinks
==========================  ====  =======  =====  ======================
egress FIFO entries         8     200      1,290  7 um by 180 um each
ingress lane entries        36    180      1,418
ingress FIFO entries        8     168      1,094  8 um by 120 um each
``core_clk`` strip taps     4     122      785    up to 34 um by 424 um
egress lane entries         24    120      881
``stream_clk`` strip taps   7     41       227
other gated clocks          3     73       405
==========================  ====  =======  =====  ======================

The FIFO entries lie in columns along the 12 um strips, and the tree
builder gives each gated net an H-tree with up to 15 registers a leaf, so
a gated lane entry of 35 registers takes a root and four leaves. The
strip taps' trees, whose leaves the tool clustered by the buffers' load
limit alone, took about nine registers a leaf. With leaf clusters of up
to 24 registers within 60 um (A14B and A15) the strip taps took 85
buffers instead of 122, and the gated trees did not change.

3. The hold endpoint of A12
===========================

A12 left ``g_row[3].u_row.live_tags[1]`` at -0.4 ps at FF after the ECO.
Its D input is driven by ``sideband_live_tags[1]`` of tile (3,0) through
one OA21 gate, and the register sits in the south channel at (30.7 um,
8.9 um), below that tile's sideband pins, on a leaf of the west strip's
tree. The path on A12's extracted wires (FF, before the ECO) reads:

.. code-block:: text

                 43.9   12.2  145.9 ^ g_row[3].g_col[0].u_tile/core_clk (cgra_tile)
      1    3.3   19.6  174.4  320.3 v g_row[3].g_col[0].u_tile/sideband_live_tags[1] (cgra_tile)
      1    0.8    5.8   14.4  334.9 v g_row[3].u_row.cell_13/Y (OA21x2_ASAP7_75t_L)
      8    5.6    9.0   16.2  329.0 ^ clkbuf_leaf_52_core_clk_west_delay_1/Y (BUFx8_ASAP7_75t_L)
                  9.0    0.3  329.2 ^ g_row[3].u_row.live_tags[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                               -3.9   slack (VIOLATED)

The tile pin is 8 buffers from the root (root, tap and six padding
stages), and the register 17 (trunk, strip path, delay line, a five-level
tree and a leaf buffer for far loads), 183 ps later. The tile's 174 ps from its pin to the output and 15 ps of
gate leave almost nothing. The slack was +0.85 ps in the clock stage,
whose hold margin is 0, and +8.8 ps on the global routes, above the 5 ps
margin there, so neither repair touched it. From the global routes to the
extracted wires the tile pin moved 17.8 ps earlier (163.7 to 145.9 ps)
and the register's clock 6.0 ps (335.2 to 329.2 ps), so the path lost
12.7 ps. The ECO's one swap (the OA21 gate to RVT) gave 3.5 ps. Its
clock buffers serve more registers than a swap may move.

The global routes overestimate the trunk's delay to every tile pin. The
late arrival at FF falls from 181.3 to 187.8 ps on the global routes to
165.7 to 167.6 ps extracted (A13), while the clock pins of the row
registers that capture tile outputs moved from 6 ps (the register above)
to 37 ps (A13). Every hold path that starts in a tile therefore loses up to
the tile pins' shift less its capture clock's. The routing stage now
finds the registers whose hold path from a tile output is within 21 ps
(the 5 ps margin and a 16 ps shift) and repairs them with 16 ps more hold
uncertainty at their clock pins, which is removed before the stage's
reports. On A12's global routes this picks exactly
``g_row[3].u_row.live_tags[1]``.

4. Changes
==========

The flow changes are listed below with the run that first carried each.

=======================================  ====  ======================================
Change                                   Run   Setting or script
=======================================  ====  ======================================
scan segments grouped by clock net,      A14   ``flow/array/scan.tcl``
groups taken by mean y
fanout bound of 64 instead of 24 at      A14   ``ARRAY_PLACE_MAX_FANOUT``
placement
16 ps more hold uncertainty behind tile  A14   ``ARRAY_TILE_HOLD_SHIFT``,
outputs during repair on global routes         ``6_global_route.tcl``
each group swept from its end nearer     A15   ``flow/array/scan.tcl``
the previous flop
leaf clusters of 24 registers within     A14B  not kept (section 5)
60 um
=======================================  ====  ======================================

A14 swept every clock group from its south end, so each gated column
ended with a jump back to the foot of the next group, and the global
routes of A14 carried 96 wire buffers on scan nets against 14 in A13.
A15 sweeps each group from its end nearer the previous flop and carries
38. The margin behind the tiles selected no register on A14's global
routes and one on A15's.

5. Results
==========

The own cells by class are compared below. The figures of A14 and A15 are
the same on the global routes and on the final database, since the ECO
swaps cells without adding any.

=================  ======  ======  ======  ======  ======
Class              A13     A12     A14     A14B    A15
=================  ======  ======  ======  ======  ======
logic              12,817  12,817  12,817  12,817  12,817
clock tree         1,033   1,036   1,027   992     991
lockup latches     428     52      46      49      54
hold buffers       2,327   596     681     526     570
electrical repair  1,481   1,579   1,102   1,094   1,040
total              18,086  16,080  15,673  15,478  15,472
=================  ======  ======  ======  ======  ======

Timing at each stage is given below, as WNS in ps with setup at SS and
hold at FF, from the flow's own reports. A14B stopped at the global
routes.

=============================  ======  ======  ======  ======
Figure                         A13     A14     A14B    A15
=============================  ======  ======  ======  ======
setup, clock stage             +27.9   +23.4   +23.4   +32.6
hold, clock stage              -0.7    -0.7    -2.9    -2.6
setup, global routes           +17.1   +24.1   +30.0   +27.7
hold, global routes            +5.0    +5.3    +5.2    +5.1
clock pin slew at TT, global   36.1    36.2    54.3    54.2
setup, extracted               +48.0   +66.2   --      +63.1
hold, extracted, before ECO    -2.3    +2.2    --      -11.4
endpoints under 3 ps           15      3       --      34
hold, extracted, after ECO     +1.1    +3.1    --      +3.0
ECO swaps                      16      3       --      65
router markers                 0       0       --      0
detailed route (s)             2,150   2,844   --      2,560
=============================  ======  ======  ======  ======

The larger leaves of A14B and A15 cost the extracted hold. All of A15's
misses before the ECO were the ingress lanes' ``flit_out`` registers,
whose clock pins were also the slowest (54.2 ps at TT on the global
routes), and the worst lost at least 16.5 ps from the global routes:

.. code-block:: text

   A15, 6_eco_hold_before.txt
     slack_ps  endpoint at FF
        -11.4  u_ingress.g_lane[3].u_lane.flit_out[32]$_DFF_P_/D
         -1.1  u_ingress.g_lane[1].u_lane.flit_out[27]$_DFF_P_/D

The ECO closed them with 63 threshold swaps and two clock buffer swaps,
but the saving of 36 tree buffers does not justify a leaf whose wire the
global routes misjudge by that much, nor clock pins within 6 ps of the
limit. The cluster setting was therefore not kept. The scan sweep of A15
ran only together with that setting, so it is not in the flow either,
and the flow as committed is A14's.


6. Sign-off
===========

Sign-off S30 is ``signoff run signoff/array.toml`` on A14 with release
1.0's tile views and GDS (1,839 s in a shared slot). It passed 29 checks,
among them ``slack``, ``clocks``, ``electrical``, ``drc``, ``lvs`` and
``ir``, with setup +66.2 ps at SS and hold +3.1 ps at FF, the flow's own
extracted figures, and 166.3 mW. It failed only ``record``, whose figures
in ``runs/signoff.csv`` are those of A10:

.. code-block:: text

   SIGNOFF FAIL array (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail cell_area_um2: 3186.7, recorded as 3471.9 (within 69.4)
           fail timed_endpoints: 24958, recorded as 25722 (within 514)
           fail wire_length_um: 1.7201e+05, recorded as 1.5438e+05 (within 3.09e+03)

The area and endpoints fall with the hold buffers and lockup latches
removed. The wire grows by 11%, which the longer scan hops between clock
groups account for. The figures were not recorded again.

7. Not run
==========

A14B and A15 were not signed off, and A15 stopped at its final database
without a GDS. The flow as committed (A14's settings) was run stage by
stage outside make, not by one ``make signoff``. The margin behind the tile outputs
selected no register on A14's global routes and one on A15's. On A12's
global routes it was shown to select the register that A12 left, but A12
was not routed again. The own checks of ``make signoff`` (flat timing,
adjacent-tile skew, scan shift, IR sum) were not run on A14, and S30 was
not run with ``--record``. The
breakdowns of section 2 and the slew comparison came from scripts run by
hand on the databases of A12 and A13, which are not part of the flow.
