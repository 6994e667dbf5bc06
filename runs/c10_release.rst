.. ===========================================================================
.. c10_release.rst : clean make signoff with the configuration register
.. ===========================================================================

=========================================================
C10: clean make signoff with the configuration register
=========================================================

1. Setting
==========

C10 is one ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a fresh clone
into an empty build folder at eight threads. It lays out both levels once
with the RTL of commit ``2d2843c``: configuration flits for a tile reach its
configuration unit through a register beside the west buffer, a column-0
tile keeps one credit of its east output for configuration from a column-1
header to the release, in place of the east hold, and a held PE queues
new-epoch tokens from each header that it takes (interface sections 4.5
and 4.6). The run began at ``2d2843c``. Before the tile's sign-off step
started, the clone was brought to commit ``58754cb``, which adds the reload
bench runs ``generator_other_row``, ``column1_first`` and
``second_packet_token`` to both sign-off configurations, the target
``reload-order`` and the renumbered mutant survivor table, and changes no
input of a flow stage. So both sign-offs ran on the bench of ``58754cb``.

A first start at commit ``340a986`` was stopped after its ``reset-x`` step
failed in 3 s: Icarus does not take a genvar compare in a port connection
(``rtl/cgra_switch.sv:451``, 560 elaboration errors). Commit ``2d2843c``
selects the east output's reserve in a generate branch instead, and
``make reset-x`` passed on it before the run was started again.

The first try at the mend removed the ingress's column-1 wait together
with the east hold. On that RTL the reload bench run
``column0_then_column1`` hung (1 of 2 end tokens on every lane after 4,000
cycles): the column-1 target, held from its header, stopped taking the
column-0 generator's results, so the generator never drained. The wait was
put back before the run, and the same set with the column-1 packet first
still hangs (``column1_then_column0``, ``make reload-order``, row D7 of
the review table).

2. Steps
========

The steps of ``make signoff``, their states and times are given below.
``release-tile``, ``release-array`` and ``handoff`` ran by hand in the same
folder afterwards.

=====================  =======  =======  ===============================================
Step                   State    Seconds  Note
=====================  =======  =======  ===============================================
``tile-final``         passed   5,798    T22, 0 router markers
``tile-eco``           passed   3,665    88 cells added, 12 threshold swaps, 705 markers
``array-final``        passed   7,528    A23, 0 router markers, 2 ECO delay cells
``signoff-tile``       passed   1,408    S48, SIGNOFF PASS, 27 checks
``signoff-array``      passed   2,163    S49, SIGNOFF PASS, 28 checks
``check-slvt``         passed   11       1.4% (tile), 0.2% (array)
``check-channels``     passed   56       11.988 um widest
``check-skew``         passed   970      worst link 46.9 ps SS, 37.6 TT, 32.4 FF
``check-flat-timing``  passed   2,177    setup +3.7 ps SS, hold +3.0 ps FF (``func``),
                                         +4.2 ps FF (``shift``)
``check-scan``         passed   632      4 tile chains (8,255 flops), 9 array chains
                                         (71,684 flops)
``check-ir-sum``       passed   1,142    1.51% at most, tile (3,1), VSS
``ir-sum-reload``      passed   482      1.51% at most, tile (3,1), VSS; 1.50% on the
                                         reloading tile (1,0)
``reset-x``            passed   19
``check-cases``        passed   80       every own check fails on its bad input
``release-tile``       passed            S50, SIGNOFF PASS, 28 checks
``release-array``      passed            S51, SIGNOFF PASS, 29 checks; own-bench mutants
                                         27 of 30 and 20 of 20
``handoff``            passed            49 files, manifest at ``58754cb`` (``runs/signoff.csv``
                                         as the run wrote it)
=====================  =======  =======  ===============================================

The run took 21,332 s, and all 14 of its steps passed:

.. code-block:: text

   signoff: 14 of 14 steps passed in 21332 s

Beside the run ran the reload bench builds, the tile's mutant check and
mutant proofs of run M3, the message model's full runs and one CI run, so
its steps took longer than they would alone (the tile stages 5,798 s
against C9's 4,234 s).

3. Tile (T22, sign-off S48)
===========================

The tile stages took 5,798 s, the route 4,120 s of it with 0 router
markers, beside the reload bench builds and mutant runs of the session.
The flow read -18.5 ps of setup at placement, -1.1 ps after the clock
stage, -40.6 ps on the global routes before repair and +15.1 ps after it,
and -8.6 ps setup with +2.4 ps hold on the extracted routed tile. The worst
path before the global-route repair ended at the new flag
``u_switch.g_output[3].u_output.data_credit_ok``, whose input is the
credit count's next value, as for ``credit_ok``.

The ECO found 14 slew and load violations, so it ran the full repair: 12
threshold swaps, 23 buffers for slew and 44 hold buffers, 88 cells in
all, with 171 nets routed again. Its own extraction read +5.7 ps setup and
+6.2 ps hold. The ECO route took 2,225 s and ended with 705 router
markers, where C9's ended with 352:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 705.
   routing: 705 markers left by the router

They are 329 shorts, 213 end-of-line keep-outs, 80 metal spacings, 38
end-of-line spacings, 36 cut spacings and 9 cut shorts, most on the nets
of the ECO's new buffers (``net9427`` to ``net9436``,
``eco_hold_net_*``). The count stayed at 705 from the router's fourth
iteration to its 64th. Sign-off's DRC and its trace of the GDS to the
cells' pins both pass, and the markers were not followed further.

Sign-off S48, at commit ``58754cb``, gives SIGNOFF PASS with 27 checks:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

Setup at SS is +3.7 ps, from ``g_pe[1].u_pe.port_end_ready`` through the
arbiter to the clock gate of PE 3's result entry 3. Hold at FF is +6.5 ps
at ``mesh_north_flit_out[25]``. Tile power is 21.78 mW, 0.8% over the
array's ``macro_mw`` of 21.61 mW, and the drop is 0.53% on VDD and 0.65%
on VSS (at the ECO's slew buffer ``load_slew3711``).

4. Array (A23, sign-off S49)
============================

A23 was built on T22's views. Its clock stage began at -69.4 ps setup and
-210.4 ps hold at SS before its repairs. The hold repair found 356
endpoints and inserted 587 hold buffers, where C9's found 340 and
inserted 30:

.. code-block:: text

   [INFO RSZ-0046] Found 356 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 587 hold buffers.

The clock stage ended at +22.7 ps setup and -0.3 ps hold, with the
egress lanes' head clock gates as the worst setup endpoints, and the
global routes at +17.8 ps setup and +5.1 ps hold after 50 more hold
buffers. The route took 3,283 s with 0 markers. On the extracted wires
the ECO read -9.4 ps hold at FF on ``u_ingress.in_data[108]`` SI. It made
7 threshold swaps and 2 delay cells, routed their 3 nets in 2,194 s and
restored the others, with 0 markers on the routed nets. Its own
extraction read +59.7 ps setup at SS and +3.0 ps hold at FF. The array's
own cells are 17,184: logic 12,902, spares 975, clock tree 1,162, scan
lockup 84, hold 637 and electrical repair 1,424 (``make array-cells``),
306 more than A22, nearly all of them hold buffers and electrical repair.

Sign-off S49, at commit ``58754cb``, gives SIGNOFF PASS with 28 checks:

.. code-block:: text

   SIGNOFF PASS array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup at SS is +59.7 ps, from egress lane 0's ``head_valid`` to the head
clock gate of lane 3, so the scan lockup path that limited A22 (+19.3 ps)
is no longer the worst. Hold at FF is +3.0 ps. The port registers sit
41.6 ps (``core_clk``, limit 47.2 ps) and 37.1 ps (``stream_clk``, limit
62.5 ps) from the mean at SS. Power is 179.5 mW and the drop 1.05% on
VDD and 1.10% on VSS, both at the egress's output clock gate in the east
strip.

5. Mutants and bench
====================

Both sign-offs ran the twelve runs of the locked array testbench and 23
extra runs: 22 of the reload bench, the five new ones among them, and the
workload bench. By the design's own bench the tile's draw catches 27 of
30 mutants and 18 of 20 in control logic, and the array's 28 of 30 and 20
of 20. Line and branch coverage are 99.2% and 99.1% on the tile and
99.5% and 99.5% on the array with every bench, and 98.8% and 98.7% on the
tile by the own bench alone. The tile's survivors are answered in run M3
(``mutant_proofs.rst``).

6. Release bars and own checks
==============================

S50 (``make release-tile``) and S51 (``make release-array``) give
SIGNOFF PASS under the release bars with 28 and 29 checks. Against release 1.1, C10 keeps the array's setup (+59.7
ps against +45.8 ps) and both levels' power, the tile's within 0.99%, and
misses the tile's setup at SS by 2.2 ps (+3.7 against +5.9 ps) and the
array's hold at FF by 0.1 ps (+3.0 against +3.1 ps). The array's own
cells are 17,184 against at most 16,000. These stay as rows in
``tb/pending``, and release 1.2 is not made.

The IR sum of every tile instance at 1.25 times the workload power is
given below for both windows, worse rail of each tile.

=================  ============  ============
Tile instance      Steady        Reload
=================  ============  ============
(3,1)              1.510% VSS    1.510% VSS
(0,1)              1.496% VSS    1.495% VSS
(2,1)              1.493% VSS    1.493% VSS
(1,0), reloading   1.487% VSS    1.504% VSS
=================  ============  ============

7. Misses and what was not run
==============================

- The tile ECO route left 705 router markers. Sign-off's DRC and LVS pass,
  and the markers were not traced in the GDS.
- The reload set with a column-1 consumer's packet before its column-0
  producer's hangs (``make reload-order``, review row D7). It is not among
  the sign-off runs.
- The array's draw leaves survivor 1 (``header_for[1]`` of tile (1,1)
  stuck at 1, which keeps PE 1 from counting as committed while it is
  held) and survivor 27 (the end-token absorb term of tile (3,0)'s west
  output, which the array ties). Under the release bars (S51) survivor 32
  (PE 2 of tile (0,1), the B-token pop of queue 1) is left too, which only
  the reload bench catches. After the run, the reload bench run
  ``held_after_commit`` was added to both configurations: it passes on the
  RTL (seeds 1 to 4) and fails on the RTL with ``pe_header`` of PE 1 held
  at 1 (seeds 1 to 4, epoch 1 never ends on lane 1). It was not part of
  C10's sign-offs. No proof or test was run for survivor 27.
- The exercises X1 and X2 were not run on C10.
- The hold buffers of the array's clock stage rose from 30 to 587; the
  cause was not traced.
