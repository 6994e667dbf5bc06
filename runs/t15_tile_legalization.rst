.. ===========================================================================
.. t15_tile_legalization.rst : tile mirroring and route-stage legalization
.. ===========================================================================

=====================================================
T15 and T16: tile mirroring and locked legalization
=====================================================

1. Setting
==========

Run R1 traced the tile's two outcomes to ``optimize_mirroring``, whose
order follows memory addresses. Commit ``d902f60`` replaced it in the
placement and clock stages by ``flow/common/mirror.tcl``, one pass in
database order that mirrors a cell about its vertical axis where that
shortens its signal nets in x. On T14's legalized placement it mirrored 13,706
cells for 3,375.9 um less wire in 45 s, against 3,432.6 um by
``optimize_mirroring``, and two runs wrote the same DEF. The legalizer
puts every cell back in its row's orientation, so mirroring changes only
what the stages after it see before their own legalization.

T15 and T16 are the tile stages from placement on, run by ``make
tile-eco`` in a clone of the flow with T14's synthesis, floorplan, pins,
grid and global placement copied in (their stamps unchanged). T15 used
the mirroring pass alone. T16 ran the routing stage again from T15's
clock tree database with the changes below.

2. T15: a region packed whole
=============================

T15's placement and clock stages read as T14's did (clock stage: setup
+1.4 ps, hold +3.1 ps, against +2.1 and +2.5 ps). The routing stage's
repair on the global routes inserted about the same cells as T14's (3,229
hold buffers against 3,243), but its legalization then moved 8,319 cells
by more than 2 um, nearly all of the crossbar region, and grew the wire
length by 32%:

.. code-block:: text

   T14  total displacement      10553.9 u    legalized HPWL  285881.3 u   (+4%)
   T15  total displacement      68095.1 u    legalized HPWL  361916.4 u   (+32%)
        [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs

The incremental global route after it had not ended after 40 minutes,
and the run was stopped. The crossbar region was 54% full (1,172 of
2,157 um2 in T14's repaired placement), so space was not short. Once one
member of a region can't be placed near where it stands, the legalizer
packs the whole region by a far worse method. T14 met the same in the
west input band (1,257 cells moved, up to 25.6 um), and T11 before it.
Which region falls depends on small differences in the repair, so the
stage's outcome hung on it.

3. T16: legalization with the old cells locked
==============================================

The second repair round already locks the cells that stood before it.
The first round now does the same, and the attempts are listed below.

======  ==================================================  =================================
Run     Cells locked during the first legalization          Outcome
======  ==================================================  =================================
T16     every cell with its master of before the repair     DPL-0017 on a resized flop
                                                            (``u_input.slot[8]``, west band)
T16b    as T16, except within 5 um of every new or          307 of 60,000 locked, crossbar
        resized cell, after a failure                       packed whole again (68,095 u)
T16c    as T16, except within 10 um of each cell that       four cells in a row failed, one
        failed, repeated                                    legalization of 100 s each; stopped
T16d    every cell that kept its width, except within       see section 4
        5 um of every cell that grew, then as T16c
======  ==================================================  =================================

A threshold or pin swap keeps the footprint, so such a cell keeps its
site. Only new cells and cells that grew need room, and only around the
latter are old cells freed.

4. Result of T16d
=================

With 57,201 cells on their sites and 104 grown cells freed around, the
first attempt still could not place the west band's flop, and the second,
with 42,723 cells locked, went over the cliff in spite of the locks:

.. code-block:: text

   legalization: 57201 cells kept their site, 104 grew
   [ERROR DPL-0017] cannot place instance u_switch.g_input\[1\].u_input.slot\[8\]$_DFFE_PP_.
   total displacement      94076.7 u
   legalized HPWL         349596.4 u
   legalization: 42723 cells locked, attempt 2
   6324 cells moved more than 2 um

The run was stopped there. Locking does not keep the legalizer's
fallback from moving thousands of free cells by up to 25 um, and the flop
``u_input.slot[8]`` of the west input band, which no variant could place
among its neighbours, is where every T16 attempt began to fail. Why it
has no site within reach was not found.

5. Outcome
==========

The placement and clock stages of both levels went back to
``optimize_mirroring`` and the routing stage to release 1.0's unlocked
first legalization, which gave T14's placement in C1, C3 and all 7
plain runs of R1, and T13's in C2. The mirroring pass is correct for repeatability, but it sends
this tile to T15, so the route stage's legalization has to be made safe
before it can return. That remains open, with the repeatability of the
tile flow.

6. Not run
==========

No tile from these changes was routed in detail or signed off, and the
array was not built on one. The array's placement and clock stages
carried the mirroring pass in commit ``ad04748`` only and were never run
with it.
