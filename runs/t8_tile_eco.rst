.. ===========================================================================
.. t8_tile_eco.rst : timing ECO on the routed tile of run T7
.. ===========================================================================

=============================================
T8: timing ECO on the routed tile of run T7
=============================================

1. Setting
==========

The ECO starts from the routed database of run T7 (``7_route.odb``) and
the SPEF that the routing stage extracted from it, and leaves the RTL and
the tile's stage scripts as they are. ``make tile-eco`` runs it in
``build/tile_eco`` in the following steps.

================  =====================  ==================================================
Step              Script                 Work
================  =====================  ==================================================
repair            ``eco.tcl``            repair at SS and FF on the extracted parasitics,
                                         legalization of new and resized cells, incremental
                                         global route of the changed nets
detailed route    ``eco_route.tcl``      detailed route, markers, extracted timing
finish            ``8_finish.tcl``       fill, final database, netlist, SDC
views, timing     ``views.tcl``,         timing models and SPEF, and timing at one corner
                  ``eco_timing.tcl``     a session, at SS, TT and FF
================  =====================  ==================================================

Sign-off of the ECO is configured in ``signoff/tile_eco.toml``, with the
tile's limits, modes, port budgets and power settings, and the T7 routed
database as its frozen start.

The run was made by hand in ``build/tile_eco``, with the environment that
``mk/eco.mk`` sets and repair margins of 5 ps for setup and 6 ps for hold.
Repair ran at 2 threads (705 s) and the detailed route at 6 (2,780 s,
pin access included). The make targets themselves were not run.

2. Cause of the earlier failure
===============================

The first ECO script (tried on the routed tile of run T5) extracted the
layout in the session that then routed it. Its detailed route counted
733,985 violations at half of the first pass, against 4,159 at the same
point of the first route of run T7. ``extract_parasitics`` rewrites
the wire of every net into ordered paths and drops the router's patch
shapes. On the T7 database it changed the wires of all 60,507 signal
nets, and the patches written in the DEF fell from 94,302 to 329:

::

  _00001_  before  + ROUTED M3 ( 7245 27225 ) ( * 30285 ) ... 27 path and via entries,
                   NEW M2 ( 6885 11835 ) RECT ( -23 -9 0 9 )
           after   + ROUTED M1 ( 6453 31365 ) VIA12 ( 6561 * ) VIA23 ... 2 paths, no patch

The router therefore started from a damaged layout on every net, not
from the few nets that the repair had changed. Guides were not the cause.
Every signal net of ``7_route.odb`` carries its guides.

3. Fix
======

The ECO never extracts in a session that routes. Repair reads the routing
stage's SPEF with ``read_spef -corner`` for SS and FF, and the constraints
are read after it, so that the port budgets count from the same reference
register as in sign-off. The flow's figures then agree with sign-off's on
the T7 tile within 0.2 ps (table in section 4).

Before repair the script records, for every net, the cells, footprints and
places of its pins. After ``global_route -start_incremental``, repair and
a ``detailed_placement`` in which every unchanged cell is ``LOCKED``, only
nets whose record changed lose their wires (``odb::dbWire_destroy``).
A change of threshold flavour keeps the footprint and needs no new wire.
``global_route -end_incremental`` then routes those nets, and the detailed
route runs in a session of its own.

``repair_timing -hold`` left the mesh credit counters short at FF
(RSZ-0064, -16.8 ps), because it pads the part of the credit path that the
setup-critical arbitration shares. The script then puts BUFx2 cells, one
at a time, on the input pin of each such hold path that has the most setup
slack at SS, and stops where less than 30 ps of setup slack is left.
Nine buffers on five counters brought the estimate to -1.5 ps.

With the wires of unchanged nets kept, the router stopped ten minutes in:

::

  [ERROR DRT-1231] Pin g_pe\[1\].u_pe.g_queue\[6\].u_queue.entry\[99\]$_DFF_P_/SE
  does not have access point

No cell within 3 um in x and 1.2 um in y of that flop lies on a changed
net. The routing step now destroys the wire of that pin's net
(``net4204``) too, and the route then finished without a marker.

4. Results
==========

The figures before and after the ECO are listed below. Setup is at SS and
hold at the corner named. The flow's figures come from ``eco_timing.tcl``
with one corner loaded and the SPEF of the finishing stage, and those of
T7 from the sign-off run of ``signoff/tile.toml`` on the T7 tile.

=========================  ============  ============  ==============  =============
Figure                     T7, flow      T7, sign-off  ECO repaired,   ECO routed,
                                                       estimated       extracted
=========================  ============  ============  ==============  =============
Setup WNS, SS              -43.3 ps      -43.1 ps      +2.4 ps         -7.6 ps
Setup TNS, SS              -0.957 ns     --            0               -0.022 ns
Hold WNS, SS               -2.2 ps       -1.9 ps       --              +28.6 ps
Hold WNS, TT               --            -19.2 ps      --              +17.3 ps
Hold WNS, FF               -29.6 ps      -29.4 ps      -1.5 ps         -0.4 ps
Slew violations, SS        73            73            0               4
Worst slew, SS             436 ps        --            --              321 ps
Router markers             0             0             --              0
Placed cells               60,712        60,712        60,820          60,820
SLVT share                 1.9%          --            --              2.1%
=========================  ============  ============  ==============  =============

The T7 flow column is the ECO session's own reading of the T7 SPEF, with
the constraints read after it, which moves setup from the routing
report's -45.1 ps to -43.3 ps. The ECO added 108 cells, resized 24 to
other footprints and made 94 threshold swaps, and 254 nets were routed
again. The router's first pass ended with 1,115 violations,
against 20,215 in the first route of T7, and the second with none.

The worst setup path after the ECO is one that hold padding lengthened:

::

  mesh_east_credit_in -> u_switch.g_output[1].u_output.credit_count[2]   -7.71
      clock at the reference register 277.21, at the counter 241.09 (SS)
      hold10557, hold10563 (BUFx2, added by the ECO)  80.29

The credit counters of the four output ports sit in a window that the
clock closes from both sides. At SS their clock arrives 36 ps before the
reference register of the port budgets, and at FF 20 ps after it (T7's
worst hold path, 158.44 ps against 138.37 ps). The reference register
hangs behind a clock gate and the counters do not. Buffers alone cannot
meet both checks there with the estimates used in repair, because the new
nets were timed without wires (EST-0027) and came out about 10 ps slower
at SS once routed.

5. Failed or not run
====================

The following was not run or did not pass.

- Setup at SS misses by 7.6 ps on the credit counters, and hold at FF by
  0.4 ps. A second round was not run. It would need the counters' clock
  moved towards the reference, or hold padding judged with routed wires.
- Four pins at SS and seven at FF exceed the 320 ps slew limit by up to
  11 ps, all on ``net3498``, a 69-load net behind the BUFx24 ``wire3499``.
- The views (``make tile-eco-views``) were not written. The GDS was
  streamed by hand with the commands of ``mk/eco.mk`` and reported no
  warning.
- ``signoff run signoff/tile_eco.toml`` was run with
  ``--only timing,electrical,routing,placement`` alone, into
  ``build/h3sign``. It agrees with the flow's figures:

  ::

    PASS  placement    4 of 4 items passed, 36 s
    FAIL  electrical   9 of 13 items passed, 577 s
            fail slew/func/SS: 4 pins over; worst u_switch.g_output[0].u_output.cell_57/B 0.3209 ns
            fail slew/func/FF: 7 pins over; worst u_switch.g_output[0].u_output.cell_43/A 0.3314 ns
    FAIL  slack        28 of 30 items passed, 584 s
            fail setup/func/SS: -0.007589 ns ... 8 of 16618 endpoints miss, by 0.0217 ns in all
            fail hold/func/FF: -0.000394 ns ... 1 of 16618 endpoints miss, by 0.000394 ns in all
    PASS  routing      6 of 6 items passed, 1082 s

  The frozen check and the rest of sign-off were not run.

6. Rebuild by make
==================

``make tile-eco`` was then run in ``build/tile_eco`` at 8 threads from
commit ``39d5791`` (repair 507 s, detailed route 2,938 s, finish 256 s,
GDS, the three views and the timing of each corner). Its extracted
timing at FF gives hold -0.4 ps, as the run by hand did; its reports are
in ``build/tile_eco/reports``. Sign-off of the rebuilt ECO was not run.
