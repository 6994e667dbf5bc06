.. ===========================================================================
.. t1_tile_first_place.rst : first tile placement at 943 ps
.. ===========================================================================

=====================================
T1: first tile placement at 943 ps
=====================================

1. Setting
==========

The first complete tile RTL (``INSTR_DEPTH`` 8) was synthesized and placed
at 943 ps on the designed floorplan (square outline at 52% starting
utilization, edge bands, PEs in quadrants) with timing repair at SS.

2. Result
=========

The figures from the flow's reports are given below.

=====================  ===========
Figure                 Value
=====================  ===========
Synthesized cells      42,715
Placed cells           49,443
Cell area              7,115 um2
Utilization            53.8%
SLVT share             2.7%
Setup WNS              -368.6 ps
Setup TNS              -2,252 ns
Hold WNS               -22.5 ps
Legal placement time   1,810 s
=====================  ===========

The worst path ran from a PE result head through the crossbar request,
the arbiter of a PE operand port and the result pop into a PE result-queue
clock gate::

  g_pe[3].u_pe.u_result.g_entry[0].value[33]/CLK (SDFHx1)        0.0
  u_switch.g_arbiter[4].u_arbiter ...                            777.0
  g_pe[0].u_pe.u_result.g_entry[2].u_gate.u_icg/ENA (ICGx1)    1226.0
  slack (VIOLATED)                                             -368.6

3. Cause and fix
================

A grant to a PE operand port arrived about 900 ps into the cycle at gate
level, and the PE then needed about 150 ps to write its queue through a
clock gate and to compute the next ``port_ready``. The crossbar now
captures each PE operand port in a register like the neighbour outputs,
each operand queue is 3 entries deep so that a token can be on its way
while the queue is counted, and the epoch eligibility is read from
registered tables. The MAC keeps its product in carry-save form until the
accumulate stage. At gate level, without wires, WNS moved from -268 ps to
+30 ps (Yosys with ``synth -booth`` and OpenSTA at SS).

The cell count is far above the planned 28,000. With the fix the tile
synthesized to 49,685 cells at depth 8, so ``INSTR_DEPTH`` was set to 6,
the smallest accepted value.

4. Not checked
==============

Hold was not repaired in this run, scan chains were not stitched, and the
8,496 scan inputs of the swapped flops were left out of the unconstrained
endpoint check until stitching.
