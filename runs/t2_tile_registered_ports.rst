.. ===========================================================================
.. t2_tile_registered_ports.rst : tile placement after the port fix
.. ===========================================================================

==============================================
T2: tile placement with registered PE ports
==============================================

1. Setting
==========

The tile RTL with registered PE operand ports, 3-entry operand queues,
registered eligibility tables and the carry-save MAC (run T1, section 3)
was synthesized at ``INSTR_DEPTH`` 6 and placed at 943 ps with the same
floorplan and repair as run T1.

2. Result
=========

The figures from the flow's reports are compared with run T1 below.

=====================  ===========  ===========
Figure                 T1           T2
=====================  ===========  ===========
``INSTR_DEPTH``        8            6
Synthesized cells      42,715       47,566
Placed cells           49,443       48,863
Cell area              7,115 um2    6,995 um2
Utilization            53.8%        53.9%
SLVT share             2.7%         3.8%
Setup WNS              -368.6 ps    -264.5 ps
Setup TNS              -2,252 ns    -1,168 ns
Hold WNS               -22.5 ps     -22.5 ps
=====================  ===========  ===========

The crossbar paths no longer lead the report. The worst paths now end in
the accumulate stage of one PE::

  Startpoint: g_pe[2].u_pe.x2_b[6]
  Endpoint:   g_pe[2].u_pe.acc[26]                      slack -264.49
  Endpoint:   g_pe[2].u_pe.u_result.g_entry[0].value[3] slack -254.40

3. Cause and next step
======================

At gate level without wires the same stage arrived at about 840 ps, so
about 250 ps come from placement. The placed picture shows each PE spread
over a diamond around its quadrant instead of a compact block, so the
carry tree and the result multiplexer of stage 2 are stretched across
tens of micrometres. The next run fences each PE's stage 2 to its
quadrant and keeps the MAC toward the tile center, as the plan places it.

4. Not checked
==============

Hold was not repaired, scan chains were not stitched, and the run used
the flow's synthesis script, not the ABC script that gave the gate-level
estimate.
