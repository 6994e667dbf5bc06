.. ===========================================================================
.. a4_array_route.rst : routed array, merged GDS and first sign-off run
.. ===========================================================================

==============================================
A4: routed array and its first sign-off run
==============================================

1. Setting
==========

The array was built again from its floorplan in a build folder of its own,
at 4 threads, against the views and GDS of the routed tile of run T5: the
grid and placement of run A3, the clock stage (``5_cts.tcl``), global
routing with repair and detailed routing on M2 to M7 (``6_route.tcl``),
fillers and the final database (``7_finish.tcl``), and the GDS with the
tile's GDS merged (``7_gds.py``). The logs of every stage but the clock
stage, whose log was lost (section 6), show the T5 tile's LEF. The routed
database was not rebuilt after the fixes below, so ``7_finish`` and the GDS
step were called through make with the earlier databases held old (``make
-o``). Sign-off then ran on the result in full (``signoff run
signoff/array.toml`` with the T5 tile's views, 4 jobs).

The stage times are listed below.

============  ==========  ===============================================
Stage         Wall time   Note
============  ==========  ===============================================
2_floorplan   20 s
3_pdn         255 s
4_place       526 s
5_cts         532 s
6_route       6,795 s     global route 110 s, repair 146 s, detailed
                          route 6,319 s
7_finish      334 s       637,033 fillers
7_gds         30 s
image         10 s
============  ==========  ===============================================

2. Results of the flow
======================

Global routing ended without overflow (M3 13.3% used, M7 0.16%), and
detailed routing without a marker::

  [INFO DRT-0199]   Number of violations = 291.
  ...
  route: 0 violations after detailed routing

The flow's figures at SS after each stage are listed below. The routing
figures are read on the global routes. The spread is that of the eight
tile clock pins.

=====================  ============  =====================  ============
Figure                 Clock tree    Global route, before   Routed
                                     repair
=====================  ============  =====================  ============
Setup WNS              +19.0 ps      -169.2 ps              +1.1 ps
Hold WNS               +3.3 ps       -37.3 ps               +1.1 ps
Own cells              18,842        --                     19,151
Clock pin spread, SS   9.1 ps        --                     14.5 ps
Clock pin spread, FF   5.4 ps        --                     8.5 ps
=====================  ============  =====================  ============

Repair on the global routes added 311 hold buffers. The own cells take
3,468 um2, of which 80 cells (0.4%) are SLVT. The merged GDS holds the eight tiles at the floorplan's places,
and the tile LEF that the routing and finishing stages read is byte for
byte the LEF written from the T5 database whose GDS was merged.

3. Faults found and fixed
=========================

The finishing stage stopped on the first run::

  [ERROR DPL-0050] No fillers found for RVTN.

Repair leaves RVT and SLVT cells among the LVT ones, and each flavour
needs fillers of its own implant. The stage now lists the fillers of all
three flavours.

Sign-off could not read the final netlist::

  ERROR: Cannot add cell `\core_clk_east_0' because a signal with the
  same name was already created

The clock stage named each trunk buffer after the net that it drives,
which Verilog does not allow. 56 trunk buffers were affected. The stage
now names the buffer ``NAME_buffer``. The routed database was not built
again. Its 56 buffers were renamed in the same way by a one-off script
before ``7_finish`` was run a second time.

The static drop stopped with a feed point off its strap::

  error drop/VSS: power.sources: ['M9', 70.3125, 531.0] lies on no wire
  of VSS

The VSS straps on M9 end at y = 528.0 um, under the top row of pads, so
the upper feed point of the four VSS pads in that row lay past them. The
grid stage now keeps only points that lie on a strap of their net, and
the four points were taken out of ``[power] sources``. The tile's Liberty
carries no power, so every tile instance was also given the workload
power of the hottest tile (20.94 mW, ``macro_mw``) from the tile's own
sign-off run on the T5 tile.

The channel check stopped on the routed database, because it read a
wire's shapes by a method that ``dbWire`` does not have in Tcl. It now
reads them through the wire decoder.

4. Sign-off
===========

The sign-off run (``build/arraybe/signoff``, 4 jobs, 8,872 s) ended with
SIGNOFF FAIL, 19 checks passed. Its findings are listed below. The static
drop is that of a second run of ``ir`` alone (``build/arraybe/signoff_ir``)
after the fixes of section 3.

============  ======  =============================================================
Check         State   Finding
============  ======  =============================================================
lock, design  pass
size          pass    cells inside the tile not counted
structure     pass
crossings     pass
equiv, rtl    fail    8 of 1,312 tile inputs differ: ``scan_in[3:0]`` of both row 0
                      tiles
grid          pass
placement     pass
coverage      pass
macros        pass
bench         pass    16 of 16 runs
lvs           fail    1,752 n-wells reach no tap, the first at x = 203.202 um,
                      on the centre line of the column 1 tiles
electrical    fail    3 pins over the 320 ps slew limit (worst 624 ps at
                      ``cell_5/A``, the reset AND), 10 ports with no buffer
parasitics    pass
corners       pass
slack         fail    setup -18.1 ps at SS (``m_axis_tready`` into the egress FIFO
                      read select, 6 endpoints), hold -28.8 ps at SS and -15.1 ps at
                      FF, output hold on ``m_axis_tdata`` -30.6 ps at FF
routing       pass
exceptions    pass
clocks        fail    port registers 66.7 ps from the mean on ``core_clk`` and
                      109.3 ps on ``stream_clk`` at SS (limits 47.2 and 62.5 ps),
                      clock slew 95.6 ps at TT on one row register
constrained   pass
sdc           pass
power         pass    tile power from its Liberty only in this run
ir            fail    1.99% on VDD (13.9 mV) and 1.73% on VSS, at tile pins, with
                      every tile at 20.94 mW (limit 1.4%)
gatesim       fail    all 24 runs stop at time 0 on the ``no_overflow`` assertion
                      of ``pe_operand_queue`` from a random start
mutants       fail    above both bars, so the pending row must go
drc           pass    303 of the 1,512 windows, 196,544 markers in 17 rules that
                      stock blocks also break
levels        fail    no run of the tile's own has judged this tile GDS
goals         pass    link rate 100%
record        error   ``runs/signoff.csv`` has no row for the array
============  ======  =============================================================

The setup figure read by the flow on the global routes was +1.1 ps. With
the extracted wires of the detailed routes it is -18.1 ps, on a path from
an input port. The gate simulation starts the tile's registers at random,
and the assertion, which is disabled only by the tile's registered reset,
fires before that reset is first sampled. The working tree's RTL and
testbench were being changed while this run read them, so the bench,
coverage, mutant and gate simulation results belong to no commit.

5. Own checks
=============

Only the checks below had run when this record was written. Each was
run with the array's sign-off outputs of this run and the tile's sign-off
outputs of the T5 tile.

==================  ======  ===================================================
Check               State   Figure
==================  ======  ===================================================
check-channels      pass    widest gap 11.988 um (limit 12 um)
check-ir-sum        fail    worst 4.61% on VDD at tile (1,1): 13.9 mV of the
                            array and 11.9 mV of the tile scaled to its
                            power, times 1.25 (limit 3%), all 16 rails over
==================  ======  ===================================================

The tile's own drop is that of the T5 grid (12.35 mV, 1.76% against its
1.0% share). The array's drop already exceeds its share with every tile at
the hottest tile's power.

6. Not checked
==============

The DRC deck ran on a fifth of the windows, as sign-off draws them. The
scan shift simulation, the mesh-link skew and
flat timing were queued behind the sign-off run, within the thread budget,
and have no result here. The clock-tree log of this database was written
over by a later restart of that stage, which was stopped before it wrote
a database, so the clock-tree figures come from the reports that the stage
wrote at the time. The routed database was edited once
outside the flow, for the trunk buffer names. The fix of the feed points
has not been run through the grid stage.
