.. ===========================================================================
.. a8_array_t11_views.rst : array routed on the views of the T11 tile
.. ===========================================================================

=============================================
A8: array routed on the views of the T11 tile
=============================================

1. Setting
==========

A8 is the array flow of commit ``7605ddc`` (slew margin of 35% in the
repair on the global routes, see below) routed to GDS on copies of the
views and GDS of the T11 tile's ECO output, the database that sign-off S10
passed (``make array-final ARRAY_BUILD=build/array_t11
ARRAY_FINAL_VIEWS=build/t11_views
ARRAY_FINAL_GDS=build/t11_views/8_final.gds``, 8 threads, cores 8 to 14).
It ran beside the first clean ``make signoff`` to show early what the
array makes of the signed-off tile. Sign-off run S11 judged it
(``signoff run signoff/array.toml -j 6 --out build/signoff/array_t11 -D
array_dir=build/array_t11 -D tile_views=build/t11_views -D
tile_gds=build/t11_views/8_final.gds``).

2. Slew margin
==============

The one pin over the slew limit in S8 (``g_row[3].u_row.cell_10/A``, a
``BUFx3`` driving 170 um of wire on M3 to M5 across the west strip) read
221 ps on the global-route estimate of A7 and 340.9 ps on sign-off's
extracted wires, 1.54 times more. The repair on the global routes now aims
at 320 / 1.54 = 208 ps, a margin of 35% (``ARRAY_ROUTE_SLEW_MARGIN``);
capacitance keeps 20%. In S11 the ``electrical`` check passed with no
slew, capacitance or fanout item failing.

3. Flow figures
===============

=====================================  ===========  =========
Figure                                 A7 (T10)     A8 (T11)
=====================================  ===========  =========
setup WNS at SS, global routes         +3.7 ps      -1.3 ps
hold WNS at FF, global routes          +4.4 ps      -1.8 ps
router markers                         0            0
detailed route                         2,365 s      3,382 s
own cells on the global routes         18,126       18,253
tile clock pin spread at SS            12.3 ps      12.3 ps
=====================================  ===========  =========

A8's own cells by class: logic 12,817, clock tree 1,044, scan (lockup
latches) 474, hold 2,426, electrical 1,492. The hold repair on the global
routes ended with RSZ-0064 on one scan input,
``scan_in[4]`` to ``g_row[3].u_row.reload_done[1]`` SI (-1.8 ps), which
sign-off then found met.

4. Sign-off S11
===============

S11 ended in SIGNOFF FAIL with 27 checks passed, DRC (3,910 s), levels,
electrical, IR, routing, gate-level simulation and mutants among them.
``record`` failed because ``runs/signoff.csv`` still held the array
figures of S5. ``slack`` failed on hold at FF in both modes, with setup
+65.0 ps:

- ``unit_reset[2]`` QN to ``u_controller.ingress_live_q[0]`` D, -13.7 ps.
  The capture register hangs on two far-load clock buffers
  (``clock_leaf_122909``, ``clock_leaf_52902``), 117 ps after the launch
  register. On the global routes the path had +5.5 ps, at the hold
  margin; extraction added 10.5 ps to the clock skew and took 6.7 ps from
  the data path.
- ``u_egress.u_fifo.g_entry[5].word[41]`` QN to ``g_entry[7].word[41]``
  SI, a scan step between two gated FIFO entries, -0.6 ps.

``lvs`` held the wells row of the time (1,752 wells, see
``runs/w1_lvs_wells.rst``: A8 still had the taps of master L).

5. Gap between the global routes and the extracted wires
========================================================

The hold slack at FF of every endpoint under 30 ps was read in two
sessions of the same constraints (``constraints/array_func.sdc`` and
``constraints/array.sdc``, FF libraries, the T11 tile's FF model): one on
A8's global-route database with ``estimate_parasitics -global_routing``,
one on its final database with sign-off's extracted FF SPEF. The second
reproduces S11's two misses to the 0.01 ps. Over the 4,443 endpoints in
both lists, extracted minus estimated:

=========================  ==========
Statistic                  Gap
=========================  ==========
median                     -0.6 ps
worst 10%                  -2.4 ps
worst 1%                   -4.8 ps
endpoints below -5 ps      41
worst                      -19.5 ps
=========================  ==========

The worst are scan steps inside ingress lanes 0 and 3
(``u_ingress.g_lane[3].u_lane.flit_out[19]`` SI -19.5 ps, entries of lane
0 -12 to -16 ps) and the controller path above (-19.2 ps). A blanket hold
margin of 20 ps would cover them, but 3,631 endpoints are under 20 ps on
the global routes (1,617 under 10 ps), and nine in ten of them lose less
than 2.4 ps; the 15 ps margin of A5 gave about 7,800 hold buffers. The array needs a hold repair on its extracted wires, as
the tile's ECO stage does, to close these without that cost; it has not
been written.
