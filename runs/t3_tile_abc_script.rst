.. ===========================================================================
.. t3_tile_abc_script.rst : tile placement with the delay ABC script
.. ===========================================================================

==========================================
T3: tile placement with a delay ABC script
==========================================

1. Setting
==========

The RTL of run T2 was synthesized with a delay-oriented ABC script (AIG
restructuring with structural choices, then buffering and sizing against
the period) in place of ABC's default script, and placed with the same
floorplan. The flow also leaves ``scan_en`` out of setup repair, because
setup from ``scan_en`` to about 8,000 scan-enable pins in one 943 ps cycle
led the repair at -369 ps while sign-off holds ``scan_en`` constant in both
modes. The run was made in a build folder of its own.

2. Result
=========

The figures from the flow's reports are compared with run T2 below.

=====================  ===========  ===========
Figure                 T2           T3
=====================  ===========  ===========
Synthesized cells      47,566       52,920
Placed cells           48,863       54,091
Cell area              6,995 um2    7,512 um2
Tile side              --           120.42 um
Utilization            53.9%        53.7%
SLVT share             3.8%         0.8%
Setup WNS              -264.5 ps    -22.5 ps
Setup TNS              -1,168 ns    -0.288 ns
Hold WNS               -22.5 ps     -27.8 ps
Placement time         1,901 s      960 s
=====================  ===========  ===========

The worst path now runs from a PE result-queue head through the switch's
epoch and route logic and ``g_arbiter[3]`` into the west output's credit
flag (-22.5 ps). The trial netlist's target of -47 ps is met.

3. Not checked
==============

Comments, the Liberty list script and the view script changed after the
run, so ``make`` rebuilds every stage; that rebuild was not read. Hold is
from ideal clocks before any tree. The tile is 120 um square against the
planned 80 um, so the array outline of run A1 must be derived again from
this tile.
