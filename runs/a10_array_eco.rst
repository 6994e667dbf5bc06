.. ===========================================================================
.. a10_array_eco.rst : flat boundary nets, hold ECO and gated port clocks
.. ===========================================================================

=======================================================
A10: flat boundary nets, hold ECO and gated port clocks
=======================================================

A9, the array of run C1, failed sign-off on hold (-1.3 ps at FF, -0.8 ps
at SS) and on the ``stream_clk`` port skew (67.4 ps against 62.5 ps), and
its flat timing failed on hold (-29.0 ps at FF on the sideband paths).
This record gives the cause of each and the change that followed, run F1
and run E1 on A9's databases, and run A10, the array rebuilt from its
clock stage with both flow changes on the C1 tile (T12).

1. Flat timing at the tile pins (run F1)
========================================

The flat hold miss ran from each tile's ``sideband_live_tags`` and
``sideband_reload_done`` registers to the controller rows. The FF model
of the tile gives 186 ps from ``core_clk`` to ``sideband_live_tags[3]``,
and the flat path read 153 ps. The tile's own timing at FF, written the
way the model is, shows where the 33 ps went: the output inverter drives
17.5 fF of wire inside the tile, and the wire takes 47 ps to the pin.

::

   tile alone, FF, ideal inputs
     27.5   95.8   18.9  184.4 ^ cell_5/Y (INVx2_ASAP7_75t_R)
           164.1   47.0  231.4 ^ sideband_live_tags[3] (out)

   flat, C1 check
      0.5    5.3    4.7  286.7 v g_row[3].g_col[0].u_tile/cell_5/Y (INVx2_ASAP7_75t_R)
      0.7    4.3   12.2  298.9 v g_row[3].u_row.cell_16/Y (OA21x2_ASAP7_75t_L)

sta keeps one parasitic network for each flat net, so a net through a tile
pin carries the wire of whichever SPEF was read last. The flat session read
the array's SPEF again after the constraints, and every tile output lost
its wire inside the tile. Read with the tiles' SPEF last, the same path
has +36.2 ps at FF. That order loses the array's wire on the same nets in
turn, so the session now writes the nets through tile pins once more as
single networks (``scripts/spef_boundary.py``: the array's nodes and, for
every tile pin, the tile's port net renamed into the instance) and reads
them last. On A9 that stitches 1,492 nets through 324 tile port nets.

F1 is ``make check-flat-timing check-skew`` on C1's sign-off outputs of
A9 and T12 (4 threads, 36 minutes for the four timing sessions). The table
gives the check's figures before and after.

===============================  ==============  ================
Figure (A9, C1 tile)             C1 check        stitched (F1)
===============================  ==============  ================
func hold at FF                  -29.0 ps        -1.3 ps
func hold at SS                  -13.1 ps        -0.8 ps
shift hold at FF                 -29.0 ps        -1.3 ps
shift hold at SS                 -13.1 ps        +23.0 ps
func setup at SS                 +5.9 ps         +5.9 ps
mesh-link hold at FF             +69.5 ps        +47.5 ps
mesh-link hold at SS             +157.0 ps       +131.4 ps
adjacent-tile skew, worst, SS    26.9 ps         40.9 ps
adjacent-tile skew, worst, FF    16.8 ps         24.9 ps
===============================  ==============  ================

The hold misses left are the two that sign-off S14 found inside the array
(section 2). The mesh-link hold and the skew moved because the tile's own
wire from its ``core_clk`` pin to its first clock buffer is now counted:
the tile's registers are clocked later against the array's, and the
ingress-to-tile link at FF is the closest. Both flat cases
(``check-flat-timing-case`` and ``check-skew-case``) still fail as they
must.

2. Hold on the extracted wires (run E1)
=======================================

The array repairs hold on the global routes with a 5 ps margin, and on A8
the gap to the extracted wires was under 4.8 ps for 99% of endpoints but
reached -19.5 ps. The two S14 misses are a Gray-code step in the ingress
FIFO (``u_ingress.u_fifo.read_bin[2]`` to ``read_gray[1]``, -1.3 ps at
FF) and a scan step (``u_egress.g_lane[3].u_lane.occupied[0]`` to
``u_egress.pack_data[122]`` SI, -0.8 ps at SS) whose capture clock runs
through a clock gate.

The array flow now extracts the routed array (``6_extract.tcl``, a
session that writes only the SPEF, since extraction drops the router's
patches) and repairs hold on those wires (``6_eco.tcl``). Each endpoint
under 3 ps is slowed by moving cells of its path, the launching register
included, to the next slower threshold flavour, most setup room first. A
flavour keeps the footprint and pins, so every routed wire stays valid and
nothing is routed again. A swap stands only while the setup slack through
the cell stays over 5 ps at SS and its output slew under 200 ps. The
earlier attempt, delay cells with an incremental route, stood at 539
markers in its second pass on A8 and was dropped.

E1 ran the two stages on A9's routed database (3 threads, 64 s for the
extraction and 77 s for the swaps). The flow's extracted hold equals
sign-off's to the tenth of a picosecond at both failing endpoints.

======  ==================  ==================  ===================
Corner  setup WNS           hold WNS            hold under 3 ps
======  ==================  ==================  ===================
SS      +59.4 / +59.4 ps    -0.8 / +6.8 ps      1 / 0
TT      +186.5 / +186.5 ps  +1.2 / +5.6 ps      1 / 0
FF      +245.1 / +245.1 ps  -1.3 / +3.0 ps      29 / 0
======  ==================  ==================  ===================

Figures are before / after the swaps. All 31 swaps are scan flops moved
from LVT to RVT (``SDFHx1_ASAP7_75t_L`` to ``_R``), the launching
registers of scan and FIFO steps with over 300 ps of setup room.

3. Gated stream_clk port registers
==================================

The 90 ``stream_clk`` port registers over the limit in S14 were the
egress AXI4-Stream output registers, behind the east strip's clock gates.
The strip's gates hung on one buffer, while its free and port registers
sat behind delay lines set by measurement, and its 130 gated registers get
a shallow tree. The clock stage's own report showed them 55 ps before the
mean at SS (``5_cts_port_registers.txt`` of A9, early -55.0 ps); the global
routes gave -50.4 ps and the extracted wires -67.4 ps.

::

   A9, 5_cts_register_arrivals.txt
   clock       strip kind   corner  count  mean_ps   min_ps   max_ps
   stream_clk  east  gated  SS        130    519.4    515.7    523.2
   stream_clk  west  gated  SS       1101    581.7    574.4    592.8

The gates of each strip now hang on a delay line of their own, set like
the others by the worst port register behind the gates. A line cut back
onto the shared path now moves only its own loads (on the first try the
west ``core_clk`` gates' line, cut back to the path, took the other lines'
buffers with it and the stage stopped on ODB-0370).

4. Run A10
==========

A10 is the array flow of this record rebuilt from its clock stage on the
C1 tile (T12): ``make array-final`` in a copy of the checkout whose build
folder holds a copy of A9 and links to C1's tile, so that the stages up
to placement were found up to date (8 threads, cores 0 to 7).

==========================================  ==================  ==================
Figure                                      A9                  A10
==========================================  ==================  ==================
stream_clk port registers at SS, clock      -55.0 / +7.3 ps     -6.9 / +9.3 ps
stream_clk port registers at SS, routes     -50.4 / +12.1 ps    -8.4 / +15.6 ps
core_clk port registers at SS, routes       -40.3 / +37.8 ps    -37.6 / +37.4 ps
setup WNS at SS, global routes              -2.2 ps             +17.1 ps
hold WNS at FF, global routes               +4.9 ps             +5.0 ps
own cells on the global routes              18,043              18,086
hold cells on the global routes             2,252               2,327
router markers                              0                   0
detailed route                              3,597 s             2,674 s
stream_clk port registers at SS, extracted  --                  -11.7 / +8.0 ps
core_clk port registers at SS, extracted    --                  -37.4 / +37.9 ps
tile clock pin spread at SS, extracted      --                  3.3 ps
hold WNS at FF, extracted, before ECO       -1.3 ps (E1)        -2.3 ps
hold WNS at FF, extracted, after ECO        +3.0 ps (E1)        +1.1 ps
setup WNS at SS, extracted                  +59.4 ps            +48.0 ps
threshold swaps in the ECO                  31 (E1)             16
==========================================  ==================  ==================

The ECO took 15 FF endpoints, 2 TT and 3 SS under 3 ps to none at SS and
TT and one at FF: ``u_ingress.g_lane[3].u_lane.flit_out[23]`` SI, at
+1.1 ps, with no cell on its path that has setup room left. Its swaps
were 14 scan flops and 2 ``BUFx4`` hold buffers, all from LVT to RVT. The
own cells by class on the global routes were logic 12,817, clock tree
1,033, scan (lockup latches) 428, hold 2,327 and electrical repair 1,481.
The extracted spread of the eight tile clock pins, 3.3 ps at SS, is the
first extracted figure since A5's 31.8 ps.

5. Sign-off S18 and S19, own checks
===================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` then ran in the same copy of
the checkout, with the steps as a graph three at a time. The tile, its
ECO and the array were found up to date, so the steps built nothing:
this is not a run from a clean checkout. Sign-off S18 judged the T12 tile
again and S19 the A10 array, both with ``--record``, which wrote their
figures into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 13 of 13 steps passed in 4199 s

The table gives the array's sign-off figures against those of S14 on A9.

================================  ==============  ==============
Figure                            S14 (A9)        S19 (A10)
================================  ==============  ==============
setup WNS at SS                   +59.4 ps        +48.0 ps
hold WNS                          -1.3 ps (FF)    +1.2 ps
port registers from the mean      67.4 ps         37.4 ps
clock-pin slew at TT              --              32.7 ps
static IR drop, worst rail        1.14%           1.15%
power at TT                       166.5 mW        166.5 mW
DRC                               clean           clean
================================  ==============  ==============

The own checks on the same outputs:

===================  ========  ==================================================
Check                Verdict   Figures
===================  ========  ==================================================
check-flat-timing    PASS      hold +3.1 ps func FF, +6.3 ps func SS, +4.1 ps shift
                               FF; setup +5.9 ps func SS; mesh-link hold +33.3 ps FF
check-skew           PASS      worst 40.9 ps SS, 30.3 ps TT, 24.9 ps FF (20 links)
check-scan           PASS      4 tile chains, 9 array chains, all 70,921 flops
check-ir-sum         PASS      worst 1.427% on ``g_row[3].g_col[1].u_tile`` VSS
check-slvt           PASS      tile 1.6%, array 0.1%
check-channels       PASS      11.988 um widest gap
reset-x              PASS
check-cases          PASS      every own check fails on its bad input
===================  ========  ==================================================

The step times were 973 s for the tile's sign-off (beside the checks of
the routed databases), 1,432 s for the array's (DRC 1,425 s of it), and
567 s to 1,045 s for the checks that followed side by side.

6. Release bars S20 and S21
===========================

``make release-tile`` and ``make release-array`` then ran on the same
outputs, each into its own folder.

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first release run of the array was stopped by the kernel for lack of
memory while the tile's release run and a CI run shared the machine, and
S21 is its repeat alone (1,800 s). These runs are not release 1.0, which
must come from one ``make signoff`` from a clean checkout into an empty
build folder.

7. Not run
==========

No run of this record started from a clean checkout: the build folder
held C1's tile and A9's first four array stages, so ``make signoff`` here
built nothing. ``make handoff`` was not run on A10.
