.. ===========================================================================
.. t7_tile_route.rst : frozen tile built to GDS by make
.. ===========================================================================

===============================================
T7: frozen tile built to GDS by make
===============================================

1. Setting
==========

The tile was built by make at 8 threads from the frozen RTL (commit
``00af862``) and the stage scripts of commit ``c0c89d8``, which carry
15 ps of setup and hold margin into the repair on the global routes. The
scripts of every later commit up to ``9c7b1d6`` leave the tile's stage
hashes unchanged, so the database is the one that make builds from those
commits. Synthesis to routing ran in ``build/tile7`` and the folder was
then moved to ``build/tile``. Because the stage hashes name the build
folder, make ran the floorplan and pin stages again there (25 s and 16 s,
the same inputs) and the later databases were dated after their stamps,
so that make took them as built. Finishing, GDS and the three routed
views (``make tile-final tile-views-final``) then ran in ``build/tile``.

The stage times are listed below.

============  ==========  ==================================================
Stage         Wall time   Note
============  ==========  ==================================================
1_synth       128 s
5_global      600 s
5_place       391 s
6_cts         1,449 s
7_route       9,189 s     repair on the global routes about 3,900 s
8_finish      307 s
gds           27 s
views         481 s       SS, TT and FF (185, 149 and 147 s), each in its
                          own session
============  ==========  ==================================================

2. Results of the flow
======================

The figures after each stage are listed below, at SS for setup and hold
unless a corner is named.

=====================  ===========  ===========  ===========  ===========  ===========
Figure                 Placement    Clock tree   Global       Routed,      Final, SS
                                                 route,       extracted
                                                 repaired
=====================  ===========  ===========  ===========  ===========  ===========
Setup WNS              -22.8 ps     -19.6 ps     -49.4 ps     -45.1 ps     -43.1 ps
Setup TNS              -0.776 ns    -0.086 ns    -1.745 ns    -1.119 ns    -0.936 ns
Hold WNS               -27.7 ps     -22.3 ps     -27.8 ps     -29.4 ps FF  -1.9 ps
Cells                  54,093       --           --           60,712       60,712
=====================  ===========  ===========  ===========  ===========  ===========

Global routing ended without overflow (M2 49.5%, M3 47.4%, M5 15.5%,
M6 6.2%), and detailed routing without a marker. The cells take
8,145 um2 of the 13,985 um2 core (58.2%), and 1,177 of them (1.9%) are
SLVT. After the tree the east band's registers sat 16.4 ps before the
mean arrival of 274.3 ps at SS, the other bands within 6.8 ps of it.

3. Cause
========

Every failing setup path starts at an east mesh input. The worst one,
from the extracted routing report, is listed below::

  mesh_east_flit_in[16] -> u_switch.g_input[1].u_input.ring[88]    -45.13
      clock network delay (propagated)       278.71   launch, mean
      input external delay                   613.00
      hold5643 .. hold5641, hold6969         five BUFx2 in series, 150 ps
      cell_640/Y (OA21x2)                     37.58
      hold10463, hold5607                     two BUFx2, 89 ps
      clock network delay at the ring        230.65   capture

The input ring register is behind a clock gate, whose branch arrives 48 ps
before the mean that the port budget counts from, and the path carries
seven hold buffers. The budget's hold side (-50 ps against the mean at FF,
with 15 ps of margin) asks for about 95 ps of delay at FF, which costs
about 2.4 times as much at SS. The worst hold paths are the credit inputs
(``mesh_east_credit_in`` -29.4 ps at FF), whose counters sit in the
output band. ``sideband_error`` still misses by about 20 ps after the
tree, through the overflow decode of the mesh valid inputs.

4. Fix for the next run
=======================

The gated ring registers of each input buffer take the band's clock
arrival, so that both ends of a mesh input path count from the mean. The
hold margin on mesh inputs comes down to what the flow-to-sign-off gap
needs. Both are left to the next tile build and to a timing ECO on this
database.

5. Sign-off
===========

Run S4 (``signoff run signoff/tile.toml -j 4 --record``, 3,950 s) judged
this tile and ended with SIGNOFF FAIL, 22 checks passed. Its figures
stand in ``runs/signoff.csv``. The checks that did not pass are listed
below.

============  ======  ==========================================================
Check         State   Finding
============  ======  ==========================================================
slack         fail    setup -43.1 ps at SS (86 endpoints, 0.936 ns in all), hold
                      -29.4 ps at FF, -19.2 ps at TT and -1.9 ps at SS on
                      ``mesh_east_credit_in``; hold in ``shift`` passes
electrical    open    72 pins over the 320 ps slew limit at SS (worst 410.6 ps),
                      43 at FF (worst 436.3 ps), in the north output port logic
mutants       open    23 of 30 caught in the tile's draw (bar 85%), control draw
                      above its bar
rtl           fail    only the pending row of run S2 (595 registers), which no
                      longer fails and was removed
============  ======  ==========================================================

Equivalence, LVS, DRC, the gate-level simulation (24 runs), coverage,
crossings, clocks and the static drop pass. The drop is 0.64% on VDD and
0.61% on VSS at the workload power of 21.60 mW, fed at the 465 M7
landings of each net, within the tile's 1.0% share. The flow's extracted
figures and sign-off's agree to 0.1 ps in setup and hold at FF.
