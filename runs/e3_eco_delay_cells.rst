.. ===========================================================================
.. e3_eco_delay_cells.rst : ECO delay cells routed on the tile and array
.. ===========================================================================

==========================================================
E3: ECO delay cells routed on the release tile and array
==========================================================

1. Setting
==========

Release 1.0 (run C3) ended both timing ECOs with swaps alone. The tile's
ECO on T14 made 8 threshold swaps and signed off at +3.3 ps hold at FF
(S26). The array's ECO on A13 made 16 swaps and left
``u_ingress.g_lane[3].u_lane.flit_out[23]$_DFF_P_/SI`` at +1.1 ps, which
sign-off S27 read as +1.2 ps, because no slower flavour was left on its
path and no clock buffer served it alone. An added cell must be routed,
and every ECO route of the tile so far (T7, T9, T10E, T11E) stopped on
DRT-1231 at a scan enable pin. Run E3 finds what those routes had in
common, lets both ECO stages insert delay cells and route only their
nets, and signs off the result of each level.

Every run of this record starts from the databases of run C3, read from
its build folder and never written there. Every router run used 8
threads through the shared slot queue.

2. DRT-1231 on the tile
=======================

2.1 What the earlier routes shared
----------------------------------

The ECO's threshold swaps are made by ``repair_timing -sequence vt_swap``,
and each swap takes the wires of every net on the swapped cell. On T14
the 8 swaps took 27 wires (``eco_repair.odb`` of C3), and two of the
swapped cells are switch registers (``u_switch.end_quiet[1]``,
``u_switch.through_mask[17]``). Their scan enable and clock nets lost
their wires with them, although no pin of those nets changed.

The four nets that reach untouched registers are listed below.

=================================  ====  ===================================
Net without a wire                 Pins  Loads
=================================  ====  ===================================
``fanout_52583_0_137_net``         10    9 SE pins, switch and PE 3
``fanout_52583_0_493_net``         17    16 SE pins, PE 1 slot registers
``clknet_leaf_131_core_clk_regs``  18    17 register clocks
``clknet_leaf_185_core_clk_regs``  17    16 register clocks
=================================  ====  ===================================

Whenever the ECO went past the swaps, its route started from that
database, so the router had to reconnect every pin of such nets, and
scan enable pins of untouched registers among them. Each route that
stopped (T7, T9, T10E, T11E) named a scan enable pin of a PE register
that the ECO had not touched, and the open nets of sign-off S7 (T11)
included ``fanout_52583_0_137_net`` itself. In T8 the named pin's own net
(``net4204``) still had its wire, and destroying it let the route
finish, so the named net itself need not be without a wire. Clearing one
net, or every net within 3 um, only moved the error to another such pin.

2.2 Reproduction on T14
-----------------------

Two probes ran ``detailed_route`` with the other wires kept (log
``build/repro``, not committed):

=====  ==========================================  =======================  ==========
Probe  Database                                    Nets without a wire      Result
=====  ==========================================  =======================  ==========
R1     T14 ECO output, one BUFx2 before the port   2 (the cut net, the      0 markers
       ``mesh_west_flit_out[23]``                  new net)                 in 989 s
R2     T14 ``eco_repair.odb`` (8 resizer swaps)    27, among them the       31 markers
                                                   four nets above          after two
                                                                            passes
=====  ==========================================  =======================  ==========

In R1 the new cell was legalized without joining the west band's region,
so it went 25.9 um north of its driver (``hold4483`` at x 1.188,
y 63.990 um, the cell at y 89.910 um). The router passes ran 34, 29, 29,
1 and 0 markers, and the 12 M1 and 17 M2 spacing markers of the first
passes came from the untouched layout read afresh and were cleared by
the guide-tile passes. No pin lacked an access point.

In R2 the first pass found 183 markers and the second 31, again without
DRT-1231, so on T14 the unwired scan enable nets do not by themselves
leave a pin without an access point.

2.3 What stays open
-------------------

Neither probe stopped, so the geometry of a pin without an access point
could not be traced on T14: no pin was named, and the straps, pin shapes
and neighbours of the earlier pins belong to layouts that are no longer
kept (T7 to T11). T13 of run C2 came out of the tile flow's other outcome
(``c3_release.rst``, section 3), the one T11 also took, and its swap
database (``eco_repair.odb``, 10 swaps, 30 nets without wires) is the
nearest to the database on which T11's route stopped. A probe on it was
prepared but found no free slot in time and was not run. The cause of
DRT-1231 is therefore narrowed to the unwired nets of untouched
registers, which the fix below no longer creates, and not shown down to
the pin.

2.4 Fix
-------

The ECO no longer routes any net that it did not cut. When setup and the
limits hold after the swaps, the repair stage (``eco.tcl``) adds delay
cells for hold and writes the swaps and a patch (``eco_patch.txt``: each
new cell with its master, place, orientation and region, and each changed
net with its pins). The route stage (``eco_route.tcl``) reads the routed
tile, applies the swaps by a swap of master, which keeps every wire, then
creates the cells and nets of the patch, so that only the nets cut by the
delay cells are without wires, and routes those. The full repair, which
resizes and buffers, still routes from its own database.

The repair stage also looked for the endpoints under the hold margin with
the margin in seconds, while ``find_timing_paths`` takes the SDC's
picoseconds, so it had only ever found endpoints that failed outright.

3. Tile
=======

3.1 ECO (run E3T)
-----------------

``make tile-eco TILE_ECO_FROM=build/tile_from`` ran in the project's own
build folder, with ``build/tile_from`` holding links to T14's routed
database, SPEF and synthesized netlist, so that make judged none of the
release's stages. The hold margin is now 5 ps (``mk/eco.mk``). The swaps
were T14's own 8, after which the flow read +5.4 ps setup and +3.1 ps
hold, and two endpoints stood under the margin:

::

  eco: 0 slew and load violations, after threshold swaps setup 5.4 ps and hold 3.1 ps
  eco: 8 threshold swaps, full repair: 0
  hold: 2 buffers on 2 endpoints left by repair
  max displacement            1.2 u

Both cells (``BUFx2_ASAP7_75t_R``) went into the west edge band's region,
one before ``hold4483`` on ``mesh_west_flit_out[23]`` (x 2.160,
y 63.720 um) and one before ``hold4766`` on ``mesh_west_credit_out``
(x 1.188, y 86.400 um). The route stage applied the 8 swaps and the
patch to the routed tile and routed 4 nets:

::

  routing: 8 threshold swaps applied to the routed tile
  routing: 4 nets of the delay cells to route
  routing: 0 markers left by the router
  tile eco: eco_route took 1130 s

The router's passes left 32, 28, 28 and 0 markers. The first three held
11 M1 and 17 M2 spacing markers in the untouched layout, as in R1, and the
guide-tile pass cleared them by rewiring nets around them. A comparison of
every net's wire with C3's ECO output found 19 changed wires besides the
two new nets: the cut net, 10 data nets and the 6 root nets of the clock
tree (``core_clk_regs``, ``clknet_0_core_clk_regs`` and the four
``clknet_2_*_0_core_clk_regs``), which carry the double-spacing rule. The
clock arrivals moved by up to about 1 ps, which is why the mesh outputs'
hold at FF fell by 1.2 to 1.6 ps (section 3.2).

3.2 Figures
-----------

The table gives the extracted timing of the ECO's output, one corner a
session (``eco_timing.tcl``), for C3 and E3T, and the sign-off of each.

============================  ===========  ===========  ===========  ===========
Figure                        C3 flow      E3T flow     S26 (T14)    S32 (E3T)
============================  ===========  ===========  ===========  ===========
Setup WNS, SS                 +5.5         +6.1         +5.5         +6.1
Hold WNS, SS                  +30.9        +31.0        +30.9        +31.0
Setup WNS, TT                 +99.6        +99.6        +99.6        +99.6
Hold WNS, TT                  +18.3        +18.3        +18.3        +18.3
Setup WNS, FF                 +147.1       +148.8       +147.1       +148.8
Hold WNS, FF                  +3.3         +4.4         +3.3         +4.4
Cells added                   0            2            --           --
Nets routed                   0            4            --           --
Router markers                0            0            0            0
Placed cells                  60,572       60,574       60,572       60,574
============================  ===========  ===========  ===========  ===========

Slacks are in ps. The worst hold endpoint at FF is now
``mesh_north_flit_out[1]`` (+4.4 ps), and the two padded outputs are no
longer among the five worst (+5.4 ps and better).

Sign-off S32 (``signoff run signoff/tile.toml --out build/signoff_d_tile
-D tile_dir=build/tile_eco -D from_dir=build/tile_from``, 16:12 to
16:28, slot of 14 GB) passed every check that applies, ``frozen``,
``lvs``, ``drc`` and ``routing`` among them:

::

  figures: ... power_mw=21.607 period_ns=0.943 setup_slack_ns=0.006134 hold_slack_ns=0.004424 ...
  SIGNOFF PASS tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Its frozen figures against T14's routed database are 2 cells added, 8
resized (the swaps), none moved or removed, and 26 nets rerouted. Hold in
mode ``shift`` at FF is +11.2 ps (S26 +11.1 ps). The drop stays at 0.62%
and the power at 21.61 mW.

4. Array
========

4.1 ECO (run E3A)
-----------------

The array's ECO stage (``6_eco.tcl``) keeps its swaps and adds delay
cells for an endpoint that neither swap kind lifts to the margin, on the
endpoint's own pin and at its register, while the setup slack through the
pin at SS keeps the margin plus 40 ps. It writes ``6_eco_placed.odb``, in
which only the nets cut by the delay cells lack wires. The route stage
(``eco_route.tcl``) stops on any other net without a wire and routes the
cut nets, and the restore stage (``eco_restore.tcl``, section 4.3) puts
back every other wire and judges the routed nets. A session of its own
(``eco_timing.tcl``) extracts the routed result and reports its slacks,
and ``7_finish.tcl`` reads the routed ``6_eco.odb`` as before.

The stages ran by hand on a copy of A13's ``6_route.odb`` and
``6_route.spef`` in ``build/array_e3``, later ``build/array_d2``, with the
environment that ``mk/array.mk`` sets and C3's tile views. ``make
array-eco`` was not run, because make would have rebuilt the array from
synthesis in a folder without C3's stamps.

On A13 the swaps were C3's own 16, and the one endpoint left took one
``HB1xp67_ASAP7_75t_R``, which legalization moved by 0.2 um:

::

  eco: 16 hold endpoints under 3 ps
  eco: 0 clock buffer swaps
  eco: u_ingress.g_lane[3].u_lane.flit_out[23]$_DFF_P_/SI at 3.9 ps after 1 delay cells
  eco: 1 delay cells, 2 nets to route

The path is ``scan_in[2]``, ``hold3223`` (``HB4xp67_ASAP7_75t_R``) and
``input1915`` (``BUFx4_ASAP7_75t_R``) into the SI pin, all at the slowest
flavour already. The cell went between ``input1915`` and the SI pin. The
estimate of +3.9 ps is low, because the cut net loses its extracted wire
until it is routed.

The route stage found only the two cut nets without wires, as it must,
and started at 16:28 in a slot of 12 GB. Its first pass over the array
took 754 s and found 541 markers in the layout read afresh, almost all
spacing between existing shapes, where the tile's first pass had found
28:

::

  eco route: 2 nets without a wire, 2 cut by delay cells
  [INFO DRT-0199]   Number of violations = 541.
  Viol/Layer          M1     M2     M3
  Metal Spacing      149    381      3
  Short                0      0      2
  eolKeepOut           0      0      6

Its second pass stood at 536 markers at 70% when the job was stopped.

4.2 Markers in the untouched layout
-----------------------------------

A13's own route ended with 0 markers (``6_route_drc.rpt`` is empty). The
router's checker (``drt::check_drc``, in eight bands over the die) was
run on A13's ``6_route.odb`` as written, and on E3A's placed database:

=============================  =======  ====  ====  ====  ====  ====
Database                       Markers  M1    M2    M3    M4    M6
=============================  =======  ====  ====  ====  ====  ====
A13 ``6_route.odb``            241      16    115   96    11    3
E3A ``6_eco_placed.odb``       246      16    120   96    11    3
=============================  =======  ====  ====  ====  ====  ====

Every marker of A13 is also in E3A, and the 5 more of E3A lie on two
nets at x 5.2 to 8.3 um, y 399.0 um, in the west strip. So the markers
belong to A13's layout as read back, not to the ECO's cell. All but one
lie in the strips (142 in the west strip, 98 in the east strip) and the
last on a tile pin at the edge of tile (2,0). Of the 241, 219 name a
single net, which marks a spacing between two shapes of that net:

::

  violation type: Metal Spacing
    srcs: net:net1367
    bbox = (1.7510, 319.2120) - (1.7590, 319.2300) on Layer M2

In the written wires the net has two vias ``VIA23`` 36 nm apart at
y 319.221 um, whose M2 pads end at x 1.751 and start at x 1.759 um, and an
M2 segment between them, ``( 1737 319221 ) ( 1773 * )``, which covers that
gap with its default extension. The checker reports the gap as if the
segment were not there. Of the 241 markers, 175 lie on such a jog of the
marked net (a segment shorter than 60 nm, mostly 36 nm, between two via
pads), 58 more at a via pad of the marked net or beside such a jog, and 8
elsewhere on M4 and M6. Sign-off's deck passed the same wires in S27.

The two router sessions differ in nothing else that was found. Both read
the same tile abstract (``rel4_build/tile_eco/final/cgra_tile.lef``),
take M2 to M7 from the database (``detailed_route`` no longer accepts
``-bottom_routing_layer`` or ``-top_routing_layer``), use no block vias
(``Number of DEF vias: 0``) and run with the same options, and
``6_route.tcl`` writes ``6_route.odb`` straight after the route, changing
no wire before it (``check_supplies`` only reads). The markers therefore
come from the router reading its own short jogs back from the database,
which its repair passes then try to clear by rewiring the nets around
them.

4.3 Fix
-------

The route stage now stops after the fewest passes that the router
accepts (``-droute_end_iter 1`` gives two) and writes
``6_eco_routed.odb``. A new stage, ``eco_restore.tcl``, opens
``6_eco_placed.odb`` as a second database beside it, gives every routed
net that the ECO did not cut its wire back from there (the raw wire data
is copied, and both databases share the technology and the object order),
and compares each such wire with the placed database, stopping on any
difference. The router's checker then judges the cut nets against the
wires put back, in a window 2 um around their points, and the stage stops
on any marker of which a cut net is a source. Markers between held wires
in the window are counted but do not stop it. The result is
``6_eco.odb``, which ``eco_timing.tcl`` and ``7_finish.tcl`` read as
before.

The stop on an unwired net was shown failing on a made-up database
(``tests/cases/eco_route``, ``make array-eco-route-case``, 20 s): its
delay cell cuts one net, and a third net has lost its wire.

::

  eco route: 3 nets without a wire, 2 cut by delay cells
  Error: eco_route.tcl, 38 eco route: 3 nets without a wire against 2 cut by the ECO: net_drive eco_delay_net_0 net_side
  array-eco-route-case: PASS, the route stage stops as it must

The marker stop of ``eco_restore.tcl`` was seen failing once, on A13
itself with ``net1367`` and ``net2500`` named as routed nets (4 markers on
them, 110 between held wires in the window).

4.4 Route (run E3A)
-------------------

The fixed stages ran by hand in ``build/array_d2`` on the same
``6_eco_placed.odb``, with the environment of ``mk/array.mk`` and C3's
tile views, each in a slot of the shared queue. The route started at
17:40 and took 1,548 s, and its two passes left 541 and 531 markers, none
of them on a cut net:

::

  eco route: 2 nets without a wire, 2 cut by delay cells
  [INFO DRT-0199]   Number of violations = 541.
  [INFO DRT-0199]   Number of violations = 531.
  eco route: 531 markers in the router's last pass, 0 nets without a wire

The restore stage took 20 s:

::

  eco restore: 275 held nets rewired by the router
  eco restore: checked window 3.913 -1.235 8.957 99.083 um
  eco restore: 0 markers on the routed nets, 0 between held wires in the window, 275 nets restored

The two routed nets are ``net1915`` (``input1915`` to the delay cell) and
``eco_delay_net_05343`` (the delay cell to the SI pin). The first runs
about 97 um up the west strip from the input buffer beside the
``scan_in[2]`` pin, which the window follows. Every other wire of
``6_eco.odb`` equals A13's, so the 275 nets that the router's second pass
rewired keep A13's wires.

An earlier run of the same route (17:12 to 17:40) ended in a Tcl error
after its passes, because the script was edited while the session was
reading it. Its summary, written just before, gave the same counts: no
marker on the routed nets and 275 held nets rewired.

``eco_timing.tcl`` (51 s) and ``7_finish.tcl`` (144 s, 636,816 fillers)
ran side by side, then ``7_gds.py``. The ``scan_in[2]`` path now reads
+37.8 ps of hold at FF, since the routed ``HB1xp67_ASAP7_75t_R`` adds
48.8 ps there, where the ECO stage's estimate without the cut nets'
wires gave +3.9 ps:

::

     0.5   12.8   33.1  277.9 ^ hold3223/Y (HB4xp67_ASAP7_75t_R)
    13.9   21.8   20.7  298.6 ^ input1915/Y (BUFx4_ASAP7_75t_R)
     0.6   11.0   48.8  347.4 ^ eco_delay_05349/Y (HB1xp67_ASAP7_75t_R)
                        37.8   slack (MET)

Sign-off S31 (``signoff run signoff/array.toml --out
build/signoff_d2_array -D array_dir=build/array_d2`` with C3's tile views
and GDS, 18:18 to 18:39, slot of 12 GB) passed every check that applies,
``drc``, ``lvs`` and ``routing`` among them:

::

  PASS  drc          3 of 3 items passed, 1256 s
  figures: ... wire_length_um=1.5438e+05 power_mw=166.47 period_ns=0.943 setup_slack_ns=0.048028 hold_slack_ns=0.003073 ...
  SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its worst hold endpoint at FF is
``u_ingress.u_fifo.g_entry[5].word[88]$_DFF_P_/SI`` at +3.1 ps, in both
modes. The deck found 0 violations beyond the stock block's, the router
figure of the routing check is 0, and the drop is 1.15%.

4.5 Figures
-----------

The table gives the extracted timing of the array's ECO output, one
corner a session (``eco_timing.tcl``), for C3 and E3A, and the sign-off
of each.

============================  ===========  ===========  ===========  ===========
Figure                        C3 flow      S27 (A13)    E3A flow     S31 (E3A)
============================  ===========  ===========  ===========  ===========
Setup WNS, SS                 +48.0        +48.0        +48.0        +48.0
Hold WNS, SS                  +6.3         +6.3         +6.3         +6.3
Setup WNS, TT                 +193.9       +193.9       +193.9       +193.9
Hold WNS, TT                  +4.1         +4.1         +4.1         +4.1
Setup WNS, FF                 +270.0       +270.0       +270.0       +270.0
Hold WNS, FF                  +1.1         +1.2         +3.1         +3.1
Hold of flit_out[23] SI, FF   +1.1         +1.2         +37.8        --
Cells added                   0            --           1            --
Nets routed                   0            --           2            --
Router markers, routed nets   --           --           0            0
Held nets rewired, restored   --           --           275          --
Placed cells                  18,086       18,086       18,087       18,087
============================  ===========  ===========  ===========  ===========

Slacks are in ps, in mode ``func``. Mode ``shift`` gives the same hold
figures. The worst hold endpoints at FF are scan inputs of the ingress
FIFO and lanes at +3.1 ps, which the swaps left as in C3, so the delay
cell lifted the array's worst hold at FF from +1.2 to +3.1 ps in
sign-off, and setup stays at +48.0 ps at SS.

5. Failed or not run
====================

The following was not run or did not pass.

- DRT-1231 was not reproduced on T14, and a probe on T13's swap database
  was not run (section 2.3). The fallback of the tile's route stage
  (clearing around the named pin, then a full reroute) is kept for the
  full repair, whose own database still carries the unwired nets of
  resized and swapped cells, and was not exercised.
- The tile's route stage still lets the router rewire untouched nets
  around the markers that it reads in its own wires (19 nets on E3T, the
  clock tree's root nets among them). The array's restore stage was not
  carried over to the tile.
- Why the router reads its short jogs as gaps was traced from the marker
  positions and the written wires only. The router's source is not
  installed, so the reader itself was not examined, and the 8 markers
  not at a jog or a via pad were not explained.
- The restore stage judges the routed nets only in the window around
  them. Elsewhere the held wires are proven equal to A13's raw data, and
  the router's 531 markers there were left to sign-off's deck.
- ``eco_changes.txt`` of the tile still counts the 29 nets whose wires
  the resizer took in the repair session (``nets_rerouted``), although
  the route stage routed only the 4 nets of the patch.
- The make targets of the array's ECO (``make array-eco``, and
  ``array-final`` through it) were checked with ``make -n`` only, which
  lists ``eco_route``, ``eco_restore`` and ``eco_timing`` in that order.
  The stop on a marker of a routed net was seen only on A13 with two of
  its own nets named as routed (section 4.3), and not as a test case,
  since it needs a routed array.
- S31 judged the ``6_eco.odb`` of the restore stage before its last
  change, the stop on a marker report entry without sources. The changed
  stage was rerun on the same routed database with the same result (275
  nets restored, 0 markers), but its output went no further.
- The route stage's second pass is wasted work (about 12 minutes of the
  1,548 s), since its rewiring is undone. ``-droute_end_iter 1`` is the
  fewest passes that the router accepts, and its single-step mode was not
  tried.
- The views of the E3T tile were written, but the array was neither
  placed nor judged on them. E3A and S31 use C3's tile views and GDS,
  and the array's ``levels`` check is set to read S26's tile sign-off
  (copied into ``build/signoff/tile``), not S32.
- Flat timing, adjacent-tile skew, scan, the IR sum and the other own
  checks were not run on either level.
