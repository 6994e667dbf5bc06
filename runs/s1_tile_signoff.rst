.. ===========================================================================
.. s1_tile_signoff.rst : first full sign-off run of the routed tile
.. ===========================================================================

======================================
S1: first full sign-off of the tile
======================================

1. Setting
==========

The routed tile of run T5 was judged by every check of ``signoff run`` with
no ``--only``, from commit ``edbd89e``:

.. code-block:: text

   signoff run signoff/tile.toml -D tile_dir=build/tilebe -j 3 --out build/tilesign/signoff

T5 is older than the committed flow in three ways. Its grid is the plain
10.8 um grid, its clock-tree stage is a draft that sized the 144 clock gates
without cloning them and inserted no input buffers, and its routing stage
ran ``repair_design`` without slew and capacitance margins. Its synthesized
netlist is identical to that of ``build/tile`` (same checksum), and the RTL
under ``rtl/`` had not changed since commit ``3f8d50c``, before both
syntheses. The bench files carried uncommitted edits during the run. The
run took 3,809 s.

2. Result
=========

The verdict line was:

.. code-block:: text

   SIGNOFF FAIL tile (not signed off): 20 passed; failed: mutants, rtl, ir, slack, clocks, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The checks that passed include routing (no marker, open or short), drc
(no marker outside the 13 rules that stock blocks break, on 36 of 169
windows), lvs, grid, equiv, crossings, sdc, constrained, exceptions,
corners, parasitics, bench, coverage (96.8% of lines, 90.6% of branches),
gatesim, size and structure. The port registers lie within 25.8 ps of the
mean clock arrival at SS (limit 47.2 ps).

The flow's own figures for T5 are set against those of sign-off below.

=============================  ========================  ======================
Figure                         T5 flow report            S1 sign-off
=============================  ========================  ======================
Setup WNS, ``func``, SS        -41.8 ps (finishing)      -41.8 ps, 52 endpoints
Hold WNS, ``func``, SS         +9.2 ps                   +9.2 ps
Hold WNS, ``func``, TT         not read                  -3.1 ps, 2 endpoints
Hold WNS, ``func``, FF         -10.4 ps (routing stage)  -10.6 ps, 293 endpoints
Hold WNS, ``shift``, FF        not read                  -10.4 ps, 39 endpoints
Clock pin slew at TT           not read                  106.6 ps (limit 60)
Signal slew over the limit     not read                  156 pins at SS
Static drop, VSS               7.30% (pitch analysis)    1.76% (limit 1.0%)
Mutants caught, all            --                        13 of 30 (bar 26)
Mutants caught, control        --                        16 of 20 (bar 14)
=============================  ========================  ======================

3. Causes and fixes
===================

3.1 Setup at SS
---------------

.. code-block:: text

   fail setup/func/SS: -0.041774 ns (at least 0), mesh_south_valid_in to sideband_error$_SDFF_PN0_/D; 52 of 16408 endpoints miss, by 0.3497 ns in all

The worst path runs from ``mesh_south_valid_in`` through six gates of the
switch's buffer overflow decode into the sticky ``sideband_error`` register,
after the 613 ps input delay. This is an RTL fault. Commit ``00af862``, made
after the run, registers the switch's error before it joins the sticky flag,
which removes the path. The other misses are crossbar paths from the PE
result queues and input slots to the output registers and credit counters
(down to -19.3 ps), and east mesh inputs into their buffer (down to
-12.8 ps). Each of those inputs passes five hold buffers, which cost about
175 ps at SS, while the same endpoints keep 19 to 28 ps of hold slack at FF.
The committed flow repairs timing only on global-route parasitics, so it
would leave misses of the same kind. The fix is one more round of hold and
setup repair on the extracted parasitics in the routing stage, with the
changed nets routed again.

3.2 Hold at FF and TT
---------------------

.. code-block:: text

   fail hold/func/FF: -0.010637 ns (at least 0), mesh_south_flit_in[28] to u_switch.g_input[2].u_input.ring[100]$_DFFE_PP_/D; 293 of 16408 endpoints miss, by 0.713 ns in all
   fail hold/shift/FF: -0.010424 ns (at least 0), g_pe[1].u_pe.g_slot[2].value[12]$_DFF_P_/QN to g_pe[1].u_pe.g_slot[5].value[12]$_DFF_P_/SI; 39 of 16408 endpoints miss, by 0.1106 ns in all

Of the 293 endpoints in ``func``, 239 are reached from mesh flit inputs,
15 from mesh credit and valid inputs and 39 through scan hops. The mesh
inputs were repaired with a 6 ps margin on global-route parasitics and lost
it at extraction. Each of the flit input endpoints keeps 45 to 79 ps of
setup slack at SS, so the extracted repair of 3.1 can close both checks.
The scan hops, in both modes, run from one register straight into the scan
input of a register behind another clock gate. In T5 every gate drives 30
to 43 registers, and on the worst hop 30 ps of the capture clock's arrival
at FF lies on the gated net of 38 registers. The committed clock-tree stage
clones every gate so that no copy drives more than 22 registers, which
shortens that net.

3.3 Clocks and electrical
-------------------------

.. code-block:: text

   fail slew/func/TT: 106.6 ps (at most 60), g_pe[1].u_pe.g_slot[4].value[35]$_DFF_P_/CLK; 1743 of 8132 pins over
   fail slew/func/SS: 156 pins over; worst u_switch.cell_580/A1 0.3793 ns (at most 0.32), u_switch.cell_1434/B1 0.3792 ns (at most 0.32)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: mesh_east_valid_in, mesh_north_valid_in, mesh_south_valid_in, mesh_west_valid_in, sideband_epoch[1]

Every clock pin over the limit is behind one of the 144 unsplit clock
gates (instruction slots, result entries, operand queue entries and
configuration words), which the gate cloning of the committed clock-tree
stage addresses. The worst signal slews are PE result flit bits that an
INVx1 drives to eight crossbar loads, and at FF a BUFx24 net of 63 loads.
The committed routing stage repairs with 20% slew and capacitance margins,
and the committed clock-tree stage buffers every input that meets logic.

3.4 Drop
--------

.. code-block:: text

   fail drop/VDD: 1.7013 % (at most 1), 11.9 mV at clkbuf_leaf_121_core_clk_regs (51.516, 118.53)
   fail drop/VSS: 1.7647 % (at most 1), 12.4 mV at clkbuf_leaf_121_core_clk_regs (51.516, 118.8)

The run fed the tile at the landings of the 10.8 um grid, as
``signoff/tile.toml`` listed them at commit ``edbd89e``. The worst point
lies near the north edge, 8.5 um above the topmost M6 strap that the M7
landings feed. The committed grid (1.8 um straps, thinned over the
crossbar) was not judged. Sign-off gives the named tile 20.9 mW, clock tree
included, while the pitch analysis takes 49.4 mW for the same tile and
finds 7.30% drop for this grid, so the two do not agree.

3.5 Other checks
----------------

The tile's design description runs the array testbench with
``+test=workload`` alone, while the array's runs all twelve tests, so the
tile's own mutant draw caught 13 of 30. The description should list the
same twelve runs. The ``rtl`` check failed on 82 registers of PE 3 because
the RTL under ``rtl/`` was edited while the run was in progress (the check
read it at 12:15 and again at 12:54). A second run of that check alone, on
an export of the RTL of commit ``edbd89e``, passed 5 of 5 items. Those edits
were committed after the run (``00af862``), so T5 is now older than the RTL
and ``rtl`` will fail on it until the tile is rebuilt. The ``record`` check
gave an error because ``runs/signoff.csv`` has no row for the tile.

4. Not checked
==============

The committed flow has not been taken through routing, so none of the
fixes named above for the clock-tree and routing stages or for the grid was
judged. The extracted repair of 3.1 has not been run. ``crossings`` did not
search mode ``shift``, and ``drc`` read 36 of 169 windows. Antennas are not
judged on ASAP7. The tile's scan shift simulation passed through all four
chains of 2,033 flops on the sign-off netlist, and the SLVT share is 1.4% of
57,569 cells. Flat timing, mesh-link skew and the per-instance drop sum need
the routed array and were not run.
