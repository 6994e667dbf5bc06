.. ===========================================================================
.. t9_tile_route.rst : tile with balanced edge-band clocks
.. ===========================================================================

=============================================
T9: tile with balanced edge-band clocks
=============================================

1. Setting
==========

The tile was built by make at 8 threads, from synthesis to the routed
database, with the RTL of the freeze (``00af862``) and the scripts of
commit ``d34d0dc``. It differs from run T7 in four ways, each aimed at a
miss of sign-off run S4:

* The mesh hold budget is split 10 ps at the inputs and 90 ps at the
  outputs (``constraints/tile.sdc``), in place of 50 ps at each end. The
  sum stays at the 100 ps of skew between adjacent tiles.
* The clock tree balances the number of buffer levels and keeps leaf
  clusters within 20 um (``flow/tile/6_cts.tcl``).
* Nets of more than 100 loads (the registered reset and ``scan_en``) are
  spread through placed trees of at most 16 loads a buffer before the
  first electrical repair, which keeps a fifth of the slew and load limits
  in reserve (``flow/tile/5_global.tcl``, ``flow/common/fanout_tree.tcl``).
* The outline is fixed at 120.42 um, the frozen value.

2. Cause of the T7 misses
=========================

In T7 the credit counters' clock arrived at 241 ps at SS and 158 ps at FF,
against 277 ps and 138 ps at the register that the port budgets count
from. The reference scales by 2.0 from FF to SS and the counters by 1.5.
With cell delay about doubling from FF to SS and wire delay the same at
both, the counters' clock carried about 75 ps of wire delay. They hung on
leaf clusters up to 50 um across, the stock diameter, while the gated
registers, which are three fifths of the tile's 8,165, sit on clock gates
placed among their registers. The input side then needed hold padding
for the -50 ps budget on top of an early capture clock, and the seven
hold buffers on ``mesh_east_flit_in`` cost the setup miss.

3. Results
==========

The clock arrivals of the edge bands against the mean of all registers
are listed below, from the routing stage's extracted timing
(``7_route_arrivals.txt``), as averages over each group. "In" groups are
the registers on mesh input paths, "out" groups those on output paths.

==============  =======  ==========  ==========
Group           Count    SS (ps)     FF (ps)
==============  =======  ==========  ==========
north in        193      +3.0        +4.0
north out       38       -1.1        +1.4
east in         193      -8.7        -5.6
east out        38       -10.5       -5.6
south in        193      +6.4        +5.0
south out       38       +6.1        +5.1
west in         193      +10.9       +6.6
west out        38       +17.8       +11.2
reference       1        -7.6        -4.9
==============  =======  ==========  ==========

Every band keeps the sign of its offset at both corners, and no band
register lies beyond 24.1 ps of the mean at SS or 16.1 ps at FF. After the
tree, on estimated wires, the same groups read within 0.9 ps of these
figures at SS (``6_cts_arrivals.txt``), so routing no longer moves the
bands. The mean arrival is 259.1 ps at SS and 148.7 ps at FF.

The figures after each stage are listed below, setup at SS and hold at the
worst of SS and FF.

=====================  ===========  ===========  ===========  ===========  ===========
Figure                 Placement    Clock tree   Global       Global       Routed,
                                                 route        route,       extracted
                                                              repaired
=====================  ===========  ===========  ===========  ===========  ===========
Setup WNS              -16.4 ps     -10.6 ps     -29.6 ps     -2.4 ps      -6.4 ps
Setup TNS              -0.393 ns    -0.011 ns    -1.064 ns    -0.002 ns    -0.007 ns
Hold WNS               +10.1 ps     +4.1 ps      -0.4 ps      +8.6 ps      +7.9 ps FF
Cells                  54,212       57,010       --           --           60,413
=====================  ===========  ===========  ===========  ===========  ===========

Two endpoints miss setup after routing: ``u_switch.g_output[3]`` flit
register from the through mask (-6.4 ps) and ``switch_error_q`` from
``mesh_south_valid_in`` (-0.6 ps). Hold at FF is +7.9 ps, and at SS
+29.9 ps. Detailed routing ended without a marker. The cells take
7,991 um2 of the 13,985 um2 core (57.1%), 1.4% of them SLVT.

The stage times are listed below.

============  ==========  ==================================================
Stage         Wall time   Note
============  ==========  ==================================================
1_synth       45 s
5_global      466 s       trees of 16 buffers on the reset and 697 on
                          ``scan_en``
5_place       149 s
6_cts         579 s       2,229 hold buffers, mostly on scan shift paths
7_route       4,980 s     global route 270 s, repair 1,612 s, detailed
                          route 3,022 s
============  ==========  ==================================================

The repair on the global routes took 1,612 s against about 3,900 s in T7,
because far fewer hold paths were within the margin.

4. Not run
==========

T9 carries the RTL of the freeze, before the change for bench run
``stale_tag`` (``runs/rtl_freeze.rst``), so it is not the tile that is
signed off. Its finishing stage, views and timing ECO were run to try the
ECO stage and to give the array a routed tile to route against.
