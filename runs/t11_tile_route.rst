.. ===========================================================================
.. t11_tile_route.rst : tile with the overflow registers, route and ECO
.. ===========================================================================

=====================================================
T11: tile with the overflow registers, route and ECO
=====================================================

1. Setting
==========

T11 is the tile with each edge buffer's overflow registered beside it
(``runs/rtl_freeze.rst`` 1.4), built by ``make tile-eco`` at 8 threads in
``build/tile`` from synthesis on. The routing stage gained a last
electrical repair after the timing passes (T10's nine slew pins over the
limit were all on one INVx1, ``pe_result_flit[42]``, that setup repair had
left on eight crossbar pins), a report of the legalizer's largest moves,
a second repair round when legalization leaves a miss, and a saved
database of the repaired placement (``7_repair.odb``).

2. First attempt: legalization and the written database
========================================================

Repair on the global routes reached +15.0 ps setup and +11.5 ps hold, but
legalizing its 3,295 new cells repacked the region of the east input
buffer (``band1``): 1,257 cells moved more than 2 um, up to 25.6 um
(``reports/7_route_moves.txt``), and setup fell to -96.0 ps. The second
round brought it back to +10.0 ps. It had taken its list of cells to lock
after its own repair, so its new cells were locked too: three of them
(``load_slew9503``, ``wire9499``, ``rebuffer9495``) stayed on top of other
cells. The router ended with two M1 markers beside them, and the database
could not be written::

  routing: 2 markers left by the router
  [ERROR ODB-0390] order_wires failed: net net9503, shorts to another term at wire point (73845 57969)

The second round now takes its list before its repair, and every
legalization of the stage ends with ``check_placement``.

3. Second attempt: route
========================

The figures after each stage are listed below, from the flow's reports,
setup at SS and hold at the worst of SS and FF.

=====================  ===========  ===========  ===========  ===========  ===========
Figure                 Placement    Clock tree   Global       Second       Routed,
                                                 route        round        extracted
=====================  ===========  ===========  ===========  ===========  ===========
Setup WNS              -18.1 ps     +2.1 ps      -31.2 ps     +9.4 ps      -12.0 ps
Setup TNS              -0.304 ns    0            -2.148 ns    0            -0.035 ns
Hold WNS               +9.3 ps      +2.5 ps      -1.5 ps      +11.5 ps     +3.4 ps
=====================  ===========  ===========  ===========  ===========  ===========

The router left no marker after 3,018 s for the stage (1,107 s of it
repair). The routed tile has 60,575 placed cells, 1.6% SLVT, 57.1% of the
core. The worst setup path after extraction runs from the crossbar's
``through_mask`` register to an east output register (-12.0 ps); the old
path from ``mesh_south_valid_in`` into ``switch_error_q`` is gone.

4. ECO
======

With the ECO's margins of 5 ps (setup) and 6 ps (hold), threshold swaps on
10 cells gave +6.1 ps setup and +3.1 ps hold, so the ECO went on to full
repair, added one hold buffer, and routed its two nets with the other
wires kept. The router stopped on DRT-1231 (a scan enable pin in PE 3's
operand queue 4). The error as caught carries only its code, so the new
per-pin rounds could not name the pin, and the stage fell back to a route
of the whole tile from the guides, which left 243 markers (run T11E, kept
in ``build/tile11_eco_failed``, not signed off).

On T10 the flow and sign-off read the same hold at FF (+0.6 ps) and
sign-off read setup 2.9 ps better. The hold margin is now 3 ps, and the
ECO route reads the pin of a DRT-1231 from the router's log lines
(``utl::teeStringBegin``). With it the ECO on T11 stops after the
threshold swaps::

  eco: 0 slew and load violations, after threshold swaps setup 6.1 ps and hold 3.1 ps
  eco: no further repair
  eco: 0 cells added, 0 removed, 0 resized, 0 moved, 0 nets to reroute

The ECO route still ran the router, because it counted 30 nets of the
routed T11 that have no wire of their own. The router stopped on the
same DRT-1231 pin; the new round cleared 360 wires around it, and the
second round ended with 198 markers (kept in
``build/tile11_eco_reroute``, not signed off). The ECO route now runs the
router only when the repair stage took the wires of some net
(``nets_rerouted`` in its change report). The per-pin rounds did not
converge on the one case where they ran.

5. Sign-off S7
==============

``signoff run signoff/tile.toml -j 9 --record`` judged the ECO's output
of this last run (the routed T11 with 10 threshold swaps), about 22
minutes::

  figures: ... power_mw=21.605 period_ns=0.943 setup_slack_ns=0.006335 hold_slack_ns=0.003107 ...
  SIGNOFF FAIL tile (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical

Setup is met at +6.3 ps (SS) and hold at +3.1 ps (FF); no pin breaks the
slew limit, so the two pending rows of S6 (setup, slew) failed as rows
under which nothing fails, and are removed. IR drop 0.49% (VDD) and 0.62%
(VSS), mutants 26 of 30 and 18 of 20, DRC, gate-level simulation,
equivalence and the bench pass. The miss is 30 signal nets without a
wire::

  fail opens: 30 of 60615 signal nets open: fanout_52583_0_137_net (g_pe[3].u_pe.route_union[1]$_SDFFE_PN0P_/SE on V1 at 46.629 36.765 um does not reach fanout_52583_0_137/Y), _38831_ (u_switch.cell_1501/Y on M1 at 70.939 63.684 um does not reach u_switch.cell_1533/A), ...

The routing stage's router left no marker and printed no warning, and the
database written after it already lacks the wires of these nets (the
ECO counted 30 nets without a wire on reading it). T10, routed by the
same stage without the second repair round, had none (S6 passed routing
and lvs). The cause is not found; the slack figures above stand on 30
nets without parasitics. The three failing items were listed as pending
with this run, in ``signoff/pending`` (now ``tb/pending``).

6. The open nets and sign-off S9
================================

The 30 nets were the nets of the 10 cells that the ECO's threshold swaps
changed: the routed T11 has a wire on every net, and the ECO's own count
of nets that lost their wire gave 30 after the swaps, with or without the
end of the incremental global route. The resizer's swap takes the wires
of the swapped cell's nets. When threshold swaps alone meet the margins,
the ECO now writes the swaps to ``reports/eco_swaps.txt`` and the route
stage applies them to the routed database by a swap of master, which
keeps every wire::

  eco: 10 threshold swaps, swaps alone: 1
  routing: 10 threshold swaps applied to the routed tile
  routing: 0 nets without a wire

Sign-off S9 on that output (``signoff run signoff/tile.toml -j 14
--record``, about 20 minutes)::

  figures: ... power_mw=21.609 period_ns=0.943 setup_slack_ns=0.006074 hold_slack_ns=0.003192 ...
  SIGNOFF FAIL tile (not signed off): 25 passed; failed: routing, lvs, parasitics

The three failures are the pending rows of S7 under which nothing fails
any more: no net is open. Setup is met at +6.1 ps (SS), hold at +3.2 ps
(FF), with no slew miss, and every other check passes. The rows were
removed and sign-off run again (S10).

7. Sign-off S10
===============

With the three rows removed from the pending list, ``signoff run
signoff/tile.toml -j 14 --record`` on the same database, about 17
minutes::

  figures: ... power_mw=21.609 period_ns=0.943 setup_slack_ns=0.006074 hold_slack_ns=0.003192 ...
  SIGNOFF PASS tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The database is the one ``make tile-eco`` built in ``build/tile`` and
``build/tile_eco`` at the commits of this record; a clean ``make
signoff`` from an empty build folder has not yet rebuilt it.
