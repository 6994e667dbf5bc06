.. ===========================================================================
.. a5_array_route.rst : array routed by make on the frozen tile
.. ===========================================================================

=================================================
A5: array routed by make on the frozen tile
=================================================

1. Setting
==========

The array was built by ``make array-final`` at 8 threads from commit
``9c7b1d6``, from synthesis to the merged GDS, against the routed views
and GDS of the tile of run T7. The commit changed four things after run
S3:

* The core chains' array segments follow the row 3 tile and end at
  ``scan_out``, so that every tile input keeps the RTL's connection.
* Every output port gets a buffer of its own (163 inserted).
* Electrical repair keeps 20% of the slew and load limits in reserve.
* Setup and hold repair margins rise from 10 and 5 ps to 20 and 15 ps.

The stage times are listed below.

============  ==========  ==================================================
Stage         Wall time   Note
============  ==========  ==================================================
1_synth       34 s
2_floorplan   17 s
3_pdn         222 s
4_place       440 s
5_cts         487 s       7,798 hold buffers
6_route       5,406 s     global route 144 s, repair 247 s (814 hold
                          buffers), detailed route 4,749 s
7_finish      304 s
7_gds         40 s
============  ==========  ==================================================

2. Results of the flow
======================

The flow's figures after each stage are listed below, worst over the
three corners.

=====================  ===========  ===========  ===========================
Figure                 Placement    Clock tree   Routed, on global routes
=====================  ===========  ===========  ===========================
Setup WNS              +139.7 ps    +19.9 ps     +17.6 ps
Hold WNS               -7.8 ps      +13.1 ps     +10.2 ps
Own cells              13,724       22,908       23,738
Tile clock pin spread  --           9.1 ps SS    31.8 ps SS, 28.0 ps FF
=====================  ===========  ===========  ===========================

Global routing ended without overflow (M3 13.6%, M7 0.17%), and
detailed routing without a marker after four passes. Of the own cells,
68 (0.3%) are SLVT. The hold margin of 15 ps cost about 7,800 hold
buffers in the clock stage, most of them on scan shift paths, so the own
logic is 4,600 cells larger than in run A4. The spread of the tile clock
pins grew from 9.1 to 31.8 ps between the clock stage and the routed
database, against 20 ps planned. It has not been traced yet.

3. Sign-off
===========

Run S5 (``signoff run signoff/array.toml -D tile_views=build/tile/final
-D tile_gds=build/tile/8_final.gds -j 8 --record``, about 5,700 s) judged
the array against the T7 tile and ended with SIGNOFF FAIL, 20 checks
passed. Four of the failing checks (equiv, rtl, ir, record) failed only
on pending rows of run S3 that no longer fail, which were removed. The
other findings are listed below.

============  ======  ==============================================================
Check         State   Finding
============  ======  ==============================================================
slack         fail    setup -514 ps at SS from ``scan_in[4]`` to the row 0 tile's
                      ``scan_in[0]``: each core ``scan_in`` now runs straight to the
                      top row over the array's height, and the flow bounds it as a
                      test path; chain tails to ``scan_out[6]`` -82.3 ps; output hold
                      -36.8 ps at FF on 148 of 163 outputs (``m_axis_tuser[1]``
                      worst); hold -43.0 ps at FF from ``stream_reset`` into
                      ``u_ingress.packet_config``; removal -4.5 ps at FF into the
                      ingress FIFO's read synchronizer
electrical    fail    one pin over the 320 ps slew limit (328 ps, a row register's
                      SI); no port without a buffer
clocks        open    ``stream_clk`` port registers 150 ps after the mean (limit
                      62.5 ps), one ``core_clk`` port register 54.4 ps (limit
                      47.2 ps), clock slew 101 ps at TT on 8 egress clock pins
gatesim       open    all 24 runs stopped at time 0 on the ``no_overflow``
                      assertion of ``pe_operand_queue``; with the design's
                      assertions switched on at the first reset release the 24
                      runs pass on this netlist (``--only gatesim``, commit
                      ``dbbb8c5``)
lvs           open    1,752 n-wells without a tap, the 219 well stripes of each
                      tile; the tile cell in the merged GDS equals the tile GDS,
                      which passes alone (S4), so the row names the check
levels        open    the tile's own sign-off (S4) is FAIL
============  ======  ==============================================================

Equivalence, the drop (1.04% on VDD and 1.14% on VSS at the tile pins and
the array's cells, every tile at 21.60 mW, against the array's 1.4%
share), DRC (303 of 1,512 windows, only rules that stock blocks also
break), the bench, coverage and mutants (27 of 30 and 20 of 20) pass.
The scan change cured equivalence on the row 0 tiles and moved the long
wire from inside the chains to their ports, where the flow does not
repair it.
