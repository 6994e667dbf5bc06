.. ===========================================================================
.. a6_array_flow.rst : array flow closure judged on the global routes
.. ===========================================================================

===================================================
A6: array flow closure, judged on the global routes
===================================================

1. Setting
==========

The array flow was changed at the causes of the timing items of sign-off
run S5 and built by ``make array-global-route`` at 4 threads
(``THREADS=4 ARRAY_THREADS=4``) through global routing and its repair
(stage ``6_global_route``, now separate from detailed routing). The
figures below are those of the last commit: its stages up to placement
were built twice from scratch with equal results, and its clock and
routing stages were then rebuilt by make in a copy of that folder. No
detailed route was run. For comparison, the flow of commit ``93211c5``
(the flow of A5) was built in a folder of its own on the same tile views
and stopped at the same point, with its routing script cut after the
repair on the global routes. That run is called "before" below.

Both runs read tile views written from the tile's clock-tree database of
the current tile build, one corner a session, with propagated clocks and
placement parasitics. The placed tile's views, which CI uses, give the
tile clock pin the whole tile's clock load (1,709 fF) and no insertion
delay, so the trunk's branches slewed at 3 ns and every clock figure of
the array was meaningless with them. The figures below therefore stand on
a clock-tree tile, as in run A3, and not on the routed tile of the final
build.

2. Causes and fixes
===================

**Scan ports.** Each core ``scan_in`` on the south edge ran straight to
its row 0 tile, about 400 um away, and the flow bounded that path as a
test path (``relax_test_paths``), so repair never buffered it. The chains
now climb from ``scan_in[c]`` through their own segment, ordered by
placement in 3 um bands, to a lockup latch beside the row 0 tile, and
leave the row 3 tile straight to ``scan_out[c]``. The scan ports are moved
along the south edge to their first and last flops. The bound is gone for
every scan port and tile scan pin. Only ``scan_en``, which both sign-off
modes hold constant and which changes only under the shift clock, keeps
a flow bound of one shift period, and it now gets a buffer tree from a
flow fanout bound of 24 and an input buffer, because electrical repair
leaves a port's own net as it is. The row 0 tiles' ``scan_in`` pins are
rewired, so ``signoff/array.toml`` holds them at 0 in equivalence, with
the reason that the tile reads them only through its scan flops.

**Hold buffers.** In a first run of the new chains with the old 15 ps
margin, 6,024 of the clock stage's 8,100 hold buffers sat on scan steps
alone (``SI``). Three things set them: the blanket 15 ps margin, free
registers clocked 30 to 110 ps away from the gated ones in the same
strip, and steps from a strip's tree into the row registers of the
channels, up to 158 ps later. The margin is now set per stage from a
measurement on this run: from the clock stage's placement parasitics to
the global routes, nine in ten scan endpoints lost at most 1.1 ps at FF
and nine in ten others at most 3.9 ps (the worst lost 45 ps, on clock
branches that the routing stage repairs again), so the clock stage
repairs with no margin and the routing stage with 5 ps. The delay lines
of free and port registers are set by measurement to the clock's mean
arrival. A scan step into a flop clocked more than 10 ps later gets a
lockup latch (422 of 5,556 steps), and hold repair may use the kit's
delay cells. The gap between the global routes and extraction could not
be measured here.

**Port clocks.** The ``stream_clk`` strip taps sat at the south ends of
the strips, and the port registers hung behind five fixed buffers. The
taps now sit at the middle of each strip, beside the FIFOs, and each strip
has a delay line for its port registers that is cut or lengthened, back
onto the path that feeds it if need be, until they lie nearest the mean
at all three corners. Port registers more than 20 um from their strip,
the reset synchronizers that placement put in the middle channel up to
120 um away, hang on a second such line. On one line with the others
they came 62.4 ps late at SS while the nearest came 36 ps early, a spread
of 98 ps that left the late side at the limit.

**Output hold.** The egress output registers follow the port line, and
the routing stage repairs hold again after the repair is routed, with the
outputs' ``-min`` in the flow's SDC.

**Resets.** The reset ports' zero input delays counted from the mean
clock arrival, which added the tree latency (550 ps at SS) to a bound of
943 ps that ignores clock latency, and left about 390 ps for the wire to
the synchronizers. They now count from the clock edge. The removal and
hold items on the reset synchronizers follow from the port lines and the
second hold repair.

**Slew.** The clock stage buffers every tree net with a register clock pin
over 40 ps at TT, grouping its loads again at 20 um, so that a lone row
register 127 um from its egress tree gets a buffer of its own. The routing
stage repairs slew once more after its own repair is routed, because one
long scan net was left 28 ps over the 320 ps limit.

**Tile clock pins.** The trunk stages stay equal in buffers and length,
but the global router put the four branches to the tile pins on M2, M4 or
both (from 46 to 20 ohm per um), and the spread grew from 9.1 to 33.3 ps
at SS. Setting the clock layers again did not move them. With
resistance-aware layer assignment all four branches take M6, and the
trunk nets carry a rule of double width and spacing. The spread after
detailed routing and extraction remains to be seen.

**GDS merge.** The merge read the tile GDS into the array's layout, so
every kit cell that the tile uses took a second set of shapes, and a via
cell named alike in both took both shapes. The tile GDS is now read apart:
its kit cells are compared with the kit's and replaced by them, and its
other cells take the tile's name as a prefix. On a test GDS the old merge
doubled ``TAPCELL_ASAP7_75t_L`` (68 shapes for 34) and merged a via; the
new one kept 34 and renamed the via, and stopped on a kit cell with an
added shape. The grid change that went with an earlier form of this fix
was not taken.

3. Results
==========

The flow's own figures are listed below for both runs at each stage,
worst over SS, TT and FF, with the flow's constraints.

========================  ==============  ==============
Figure                    Before          A6
========================  ==============  ==============
Setup WNS, placement      +111.4 ps       +118.6 ps
Setup WNS, clock tree     +22.8 ps        +31.7 ps
Setup WNS, global route   +24.7 ps        +23.8 ps
Hold WNS, global route    +11.0 ps        +4.5 ps
Own cells, placement      13,703          14,214
Own cells, clock tree     23,799          16,770
Own cells, global route   24,614          18,197
Longest core chain step   about 400 um    173 um
========================  ==============  ==============

The test paths before are bounded in the flow, so its setup figure leaves
out the scan port paths. The own cells on the global routes are given by
class below (``make array-cells``).

==================  ========  ========
Class               Before    A6
==================  ========  ========
Logic               12,817    12,817
Scan                10        431
Clock tree          1,379     1,041
Hold                9,505     2,467
Electrical repair   903       1,441
Total               24,614    18,197
==================  ========  ========

The scan class holds the 431 lockup latches. Electrical repair holds 320
port buffers and the ``scan_en`` and reset trees. The clock tree lost 416
dummy loads of the tool. The total stays above the planned 14,000.

The clock figures on the global routes are listed below (reports
``6_global_route_tile_arrivals.txt``, ``_port_registers.txt`` and
``_clock_slews.txt``).

=====================================  ================  ================
Figure                                 Before            A6
=====================================  ================  ================
Tile clock pin spread, SS / TT / FF    33.3 / 30.9 /     12.3 / 8.6 /
                                       29.4 ps           6.2 ps
``stream_clk`` port registers, SS      -59.5 / +125.0    -38.3 / +10.2
from the mean (limit 62.5 ps)          ps                ps
``core_clk`` port registers, worst     +37.5 ps (SS)     -44.7 ps (SS)
(limit 47.2 ps)
Clock pins over 60 ps at TT            22 (187.3 ps)     0 (35.2 ps)
=====================================  ================  ================

Both databases were also timed in the sign-off modes (``func`` with
``array_func.sdc``, ``shift`` with ``array_shift.sdc``) on the global
routes, with the flow's parasitic estimate. The worst slacks are listed
below.

=================================  =================  =================
Check                              Before             A6
=================================  =================  =================
func setup, SS                     -214.4 ps          +23.9 ps
func hold, FF                      +10.9 ps           +4.5 ps
shift hold, FF                     -33.5 ps           +6.1 ps
Output hold, FF, func / shift      +27.4 / -33.5 ps   +28.0 / +59.9 ps
Reset bound, shift, SS             -53.9 ps           +435.9 ps
Reset removal, FF                  +52.3 ps           +18.0 ps
Max slew violations, SS            0                  0
=================================  =================  =================

Before, func setup fails on the scan port paths and shift hold on
``m_axis_tuser[1]``, as in S5. Global routing ended without overflow in
both runs.

The early check of sign-off passed on the placed database (``--early``,
SIGNOFF PARTIAL, 5 checks), and ``signoff run --only equiv,structure``
passed on the netlist of the global routes (equivalence 6 of 6 items, 431
listed latches). Without the hold
on the tile's ``scan_in`` pins equivalence fails, as in run A4. The scan
shift simulation (``scripts/check_scan.py``) shifted all nine chains of
that netlist with the tile's clock-tree netlist, 70,889 scan flops with no
bit wrong, and still fails the broken test chain. The tile's clock-tree
netlist names 713 cells like nets, which a Verilog reader refuses, so
those nets were renamed in a copy for this run. The floorplan check
(``scripts/check_floorplan.tcl``) passed on the placed database. On the
placed tile's views, as CI runs it, placement took 207 s and ended at
+37.1 ps of setup.


4. Not checked
==============

No detailed route, extraction or full sign-off was run, so every figure
above rests on the global routes and the flow's estimate, and the spread
of the tile clock pins after routing is not known. The ``core_clk`` port
registers keep 2.5 ps of the limit, on the early side, where the earliest
are gated egress registers that no delay line moves, and extraction may
take that. The routing stage's 5 ps margin is not backed by a measured gap
to extraction. The tile views come from the tile's clock-tree database,
not the routed tile, and the placed tile's views, which CI uses, still
give the tile clock pin the load of the whole tile. The stream chain
still crosses the array once, from the west strip to the east, behind its
lockup latch. The own cells stay about 4,000 above the planned 14,000.
