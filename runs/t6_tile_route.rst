.. ===========================================================================
.. t6_tile_route.rst : tile routed from the repository with the new grid
.. ===========================================================================

====================================================
T6: tile routed from the repository, 1.8 um grid
====================================================

1. Setting
==========

The tile was built in ``build/tile`` at 8 threads from commit ``edbd89e``:
the RTL before the freeze, the grid of 1.8 um M5 and M6 straps thinned to
10.8 um over the crossbar (``doc/power_grid.rst``), input buffers on inputs
that feed logic, and slew and capacitance margins of 20% at global route.
Synthesis, floorplan and pins were reused from run T4, whose inputs were
unchanged. The routing stage was stopped once by the machine running out
of memory, with another detailed route beside it, and was started again
by hand with the same script and environment as make. The finishing stage
and the GDS stream were also run by hand, because make would have built
the tile again from the frozen RTL.

The stage times are listed below.

============  ==========  ==================================================
Stage         Wall time   Note
============  ==========  ==================================================
4_pdn         78 s        930 M7 landings on the M6 pins
5_global      515 s
5_place       315 s       same placement as T4 (-25.1 ps, 54,093 cells)
6_cts         1,027 s
7_route       5,141 s     global route 413 s, repair 785 s, detailed 3,943 s
8_finish      5 min       approximate time
gds           4 min       approximate time
============  ==========  ==================================================

2. Results
==========

The figures after each stage are listed below, at SS for setup and at the
corner named for hold.

=====================  ===========  ===========  ==================  ===========
Figure                 Placement    Clock tree   Global route,       Routed,
                                                 after repair        extracted
=====================  ===========  ===========  ==================  ===========
Setup WNS              -25.1 ps     -47.4 ps     -90.7 ps            -84.1 ps
Setup TNS              -0.624 ns    -0.065 ns    -3.99 ns            -3.31 ns
Hold WNS               -27.8 ps     -12.5 ps     -14.3 ps            -14.1 ps FF
Cells                  54,093       57,170       --                  57,585
=====================  ===========  ===========  ==================  ===========

Global routing ended without overflow, with M2 at 48.8%, M3 at 48.1%, M5
at 16.2% and M6 at 6.5% of their resources after the grid's blockages.
Detailed routing left no marker. The edge bands sat within -18.4 to
+5.6 ps of the mean clock arrival at SS after the tree.

3. Cause
========

After the tree only ``sideband_error`` missed (-47.4 ps, section 1.2 of
``runs/rtl_freeze.rst``), and the next endpoint by 3.5 ps. Repair on the
global routes brought setup to -25.7 ps before legalization, and the
figure fell to -90.7 ps once the repaired cells were legalized and the
changed nets routed again. The extracted report names three groups:

::

  rst_n$_DFF_P_ -> g_pe[1].u_pe.g_slot[5].u_gate.u_icg_1/ENA    -84.12
      wire3854/Y (BUFx24_ASAP7_75t_R)   61 loads   220.90 ps
      g_pe[1].u_pe.cell_1588/Y (BUFx2)   8 loads   150.04 ps
  mesh_east_flit_in[15] -> u_switch.g_input[1].u_input.ring[51]   -50.07
      seven hold buffers, 277 ps from the port to the AO21
  g_pe[2].u_pe.u_result...value[34] -> u_output.credit_count[2]  -39.96
      two hold buffers after the arbiter

The synchronous reset reaches the PE's instruction registers and clock
gate enables through long-wire buffers that electrical repair put on the
global routes. The east mesh inputs carry seven hold buffers in series,
which the three hold passes at FF left there. Of 265 failing endpoints,
189 are input buffer slots and rings of the switch.

4. Fix for the next run
=======================

Run T7 carries the frozen RTL and 15 ps of setup and hold margin at global
route. The reset fan-out and the stacked hold buffers on mesh inputs are
not yet addressed by the flow. A timing ECO on the extracted layout was
tried on the routed tile of run T5 and was stopped, because its detailed
route counted 733,985 violations at half of the first pass.

5. Not run
==========

Views of this tile were not written, and the array was not routed against
it. Sign-off on it is recorded in ``runs/runs.rst``.
