.. ===========================================================================
.. t4_tile_committed_rebuild.rst : tile placement rebuilt from the repository
.. ===========================================================================

==============================================
T4: tile placement rebuilt from the repository
==============================================

1. Setting
==========

Run T3 was made in a build folder of its own, before comment and
view-script edits. Run T4 rebuilt ``build/tile`` with ``make tile-place``
(8 threads) from commit ``e0218a5``. The placement stage was then split in
two, global placement with electrical repair (``5_global.tcl``) and setup
repair with legal placement (``5_place.tcl``), so that CI can stop after
global placement, and the rebuild was repeated from the split scripts.

2. Result
=========

The flow's figures at SS, with ideal clocks, 5% OCV and the specification's
uncertainty, are compared below.

=====================  ===========  ===========  ============
Figure                 T3           T4           T4, split
=====================  ===========  ===========  ============
Synthesized cells      52,920       52,920       52,920
Placed cells           54,091       54,090       54,093
Cell area              7,512 um2    7,512 um2    7,512 um2
Utilization            53.7%        53.7%        53.7%
SLVT share             0.8%         0.8%         0.8%
Setup WNS              -22.5 ps     -24.4 ps     -25.1 ps
Setup TNS              -0.288 ns    -0.582 ns    -0.624 ns
Hold WNS               -27.8 ps     -27.8 ps     -27.8 ps
Placement time         960 s        903 s        651 + 273 s
=====================  ===========  ===========  ============

The split gives nearly the same database as the single stage, 0.7 ps and
three cells apart, because the electrical repair now starts from a
database read back from disk. Before setup repair the worst slack is
-586.7 ps.
The worst placed endpoint is the switch's epoch register
(``u_switch.epoch[15]``, -24.4 ps), followed by the result-queue clock-gate
enables of PEs 2 and 3 and the credit flags of the north and south outputs.
The trial netlist's target of -47 ps is met from the committed scripts.

3. Not checked
==============

Hold is from ideal clocks. The clock tree and routing are in later runs.
