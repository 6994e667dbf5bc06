.. ===========================================================================
.. t10_tile_eco.rst : tile with the live-tag change, its ECO and sign-off
.. ===========================================================================

=====================================================
T10: tile with the live-tag change, ECO and sign-off
=====================================================

1. Setting
==========

T10 is the tile of run T9 with the PE change for bench run ``stale_tag``
(``runs/rtl_freeze.rst``) and with the fanout trees' nets named apart from
their buffers. It was built by make at 8 threads from commit ``54756a8``
in ``build/tile10``, from synthesis to the routed database. The ECO
(``make tile-eco TILE_ECO_FROM=build/tile10``) and sign-off
(``signoff run signoff/tile.toml -D from_dir=build/tile10``) read it from
there.

The later commits change ``flow/tile/power_common.tcl``, which the grid
stage sources, only in the procedure that annotates the workload
activity, which the grid stage does not call. Make in ``build/tile`` would
still rebuild the tile from the grid stage on, because the stage hashes
the whole file. The ECO was therefore pointed at ``build/tile10``, whose
stamps make does not rebuild. The database is the one that make builds
from commit ``54756a8``, not yet from the last commit.

2. Flow results
===============

The figures after each stage are listed below, setup at SS and hold at the
worst of SS and FF, from the flow's reports.

=====================  ===========  ===========  ===========  ===========  ===========
Figure                 Placement    Clock tree   Global       Global       Routed,
                                                 route        route,       extracted
                                                              repaired
=====================  ===========  ===========  ===========  ===========  ===========
Setup WNS              -19.8 ps     -10.1 ps     -28.0 ps     -8.7 ps      -9.7 ps
Setup TNS              -0.158 ns    -0.010 ns    -1.347 ns    -0.009 ns    -0.010 ns
Hold WNS               +10.0 ps     +2.3 ps      +2.6 ps      +5.8 ps      +0.6 ps FF
Cells                  54,468       57,147       --           --           60,478
=====================  ===========  ===========  ===========  ===========  ===========

Detailed routing ended without a marker (3,901 s of the routing stage's
3,968 s were global route, repair and detailed route, as in T9). The band
arrivals after routing stay within 16.0 ps of the mean at SS and 9.9 ps at
FF (``7_route_arrivals.txt``), the reference register 4.1 ps and 0.7 ps
after it.

==============  =======  ==========  ==========
Group           Count    SS (ps)     FF (ps)
==============  =======  ==========  ==========
north in        193      +2.7        +3.1
north out       38       -2.5        +0.4
east in         193      -6.5        -4.0
east out        38       -9.4        -4.6
south in        193      +3.9        +3.7
south out       38       +8.8        +7.6
west in         193      +2.0        +0.7
west out        38       +3.8        +1.2
reference       1        +4.1        +0.7
==============  =======  ==========  ==========

3. Timing ECO
=============

The routed tile missed setup at one endpoint, ``switch_error_q`` from
``mesh_south_valid_in`` (-9.7 ps at SS), and nine pins broke a slew or
load limit on the extracted wires. Threshold swaps alone left setup at
-7.0 ps, so the full repair ran: slew and load first, then setup and hold.
It added 11 cells and resized one, and 25 nets lost their wires.

::

  eco: 9 slew and load violations, after threshold swaps setup -7.0 ps and hold 0.6 ps
  eco: 11 cells added, 0 removed, 1 resized, 0 moved, 25 nets to reroute

The detailed route with the other wires kept stopped in its first pass on
a pin that the ECO had not touched, as in T7 and T9:

::

  [ERROR DRT-1231] Pin g_pe\[2\].u_pe.g_slot\[3\].value\[15\]$_DFF_P_/SE does not have access point
  routing: a pin without access point, 60491 signal wires destroyed and routed again

In T9 three reruns that each cleared the named pin's net stopped on a
further scan enable pin, so the ECO stage now routes every signal net
again from the kept guides in that case.

The full reroute took 2,684 s and did not converge: 142 markers stood from
the first pass to the 64th (60 end-of-line keep-out, 56 shorts, 15 metal
spacing and 11 others), and the extracted setup came out at -10.4 ps
against +5.1 ps in the ECO's estimate. That database (run T10E) was kept
aside and is not signed off. The cause of the stuck markers was not
traced. The ECO stage as committed therefore does not yet close the tile.

4. Sign-off S6
==============

Sign-off judged the routed T10 tile itself. Its finishing stage
(``flow/tile/8_finish.tcl``) and the GDS stream were run by hand with the
commands of ``mk/tile.mk`` in ``build/tile10``, for the reason in
section 1, and the run was

::

  signoff run signoff/tile.toml -D tile_dir=build/tile10 -D from_dir=build/tile10 -j 12 --record

It took about 19 minutes and ended with SIGNOFF FAIL, 26 checks passed,
slack failed and electrical open:

::

  FAIL  slack        29 of 31 items passed
        fail setup/func/SS: -0.006753 ns (at least 0), mesh_south_valid_in to
             switch_error_q$_SDFF_PN0_/D; 1 of 16618 endpoints miss
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 9 pins over; worst u_switch.cell_1043/A2 0.3254 ns

The slack item "pending/hold" also failed because hold now passes under a
pending row (+0.6 ps at FF), and the row was removed. Every other check
passed, among them clocks (port registers near the mean at every corner),
bench, coverage, mutants (26 of 30 and 18 of 20), gate-level simulation
(24 runs), equivalence, RTL match, crossings, frozen, DRC, LVS, power and
the static drop. The figures are compared with run S4 on T7 below.

=====================================  ================  ================
Figure                                 S4 (T7)           S6 (T10)
=====================================  ================  ================
Setup WNS at SS                        -43.1 ps (86)     -6.8 ps (1)
Hold WNS at FF                         -29.4 ps          +0.6 ps
Pins over the 320 ps slew limit, SS    72 (410.6 ps)     9 (325.4 ps)
Power at workload, TT                  21.60 mW          21.67 mW
Drop VDD / VSS at workload power       0.64% / 0.61%     0.51% / 0.64%
Cell area                              8,145 um2         8,001 um2
=====================================  ================  ================

The workload behind the S6 power figure is the new one with all 32
multipliers busy, read over its steady window (1,802.5 to 16,890.5 ns).

5. Not run
==========

The array was not built on T10. The flat timing of the mesh links at FF
with the new hold split was not run, nor any of the own checks on T10.
The smallest case for the ``array:lvs:wells`` row was not built.
