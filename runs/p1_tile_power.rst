.. ===========================================================================
.. p1_tile_power.rst : tile workload power, sign-off against the flow
.. ===========================================================================

==================================================
P1: tile workload power, sign-off against the flow
==================================================

1. Setting
==========

Two figures stood for the hottest tile, ``g_row[1].g_col[1]``, in the
workload run. Sign-off run S4 read 21.60 mW (``power_mw`` 21.6044) on the
routed tile of run T7 with extracted parasitics at TT. The flow's own table
(``make power-tiles``, ``build/power/tiles.tsv``) read 49.0 mW on the placed
tile, and the grid pitch analysis (run G1) was made at 49.4 mW. The array's
``macro_mw`` had been set to the sign-off figure, while the IR sum took its
instance weights from the flow's table.

Every measurement below was made on the tile of run T9 (``5_global.odb``,
``5_place.odb``, ``6_cts.odb`` and the routed ``7_route.odb``, before its
timing ECO and finishing), with the RTL and bench of commit ``93211c5``.
The committed bench prints
no mark at the edges of its steady window, so a copy of it in the build
folder printed the two figures of section 3 at the points where it sets
``window_start`` and ``window_end``. The runs were the following.

=====  ==================================================================
Run    Work
=====  ==================================================================
P1-a   workload SAIF of the array RTL over the whole run and over the
       steady window (``make power-activity`` on the bench copy)
P1-b   the flow's power on ``5_global``, ``5_place`` and ``6_cts``, with
       the annotation as committed before this run and as changed by it
P1-c   sign-off's power check alone (``signoff run ... --only power``) on
       a copy of ``5_place`` with 713 nets renamed, for tile (1,1) over
       the window and over the whole run, and for tile (3,0) over the
       window
P1-d   sign-off's gate-level activity of P1-c (its ``activity.tcl``) read
       into the flow's own session on ``5_place`` and ``6_cts``, with
       placement parasitics
P1-e   sign-off's power check alone on the routed ``7_route.odb`` of T9,
       for tile (1,1) over the window and over the whole run
P1-f   the flow's annotation as changed by this run, on the same routed
       database with the parasitics that P1-e extracted
=====  ==================================================================

The check of P1-c counted the activity of every pin and then stopped,
because a placed database has no wires to extract:

.. code-block:: text

   ERROR power        0 of 1 items passed, 1337 s
           error run: extraction found no routed net; see .../parasitics/SS.log

P1-d puts that activity into the flow's session instead, so that the two
activity methods meet on the same netlist, parasitics and corner. The
routed database gave sign-off's own figure in P1-e. The databases of T9
also hold 713 nets that share a cell's name (``fanout_47970_0_0``), which the
check's netlist reader refuses (``Cannot add cell `\fanout_47970_0_0'
because a signal with the same name was already created``). The copy
renames those nets only. The fanout trees of later builds name their nets
apart from their buffers (commit ``54756a8``).

2. Cause of the gap
===================

2.1 Window, corner and leakage
------------------------------

Both figures read the whole workload run (21,732 cycles), and both were
taken at TT. The window is therefore not the cause. The steady window
covers 16,000 of those cycles, and the workload is busy for most of the
rest, so the whole run draws 1.35% less than the window (table of 2.3).
Leakage is 0.055 mW at TT, 0.3% of the tile.

2.2 Annotated pins and names
----------------------------

The flow set 8,163 of the 8,165 flops from the register bits of the RTL
SAIF, so name matching lost two flops. Apart from the 324 ports, which
``read_saif`` sets, that is all the flow annotated, and the timer
propagated the other 188,985 of the 197,472 pins (4.3% annotated). Sign-off
counts every net of the netlist in a zero-delay simulation and gave
189,307 pins (95.9%), leaving only the flop clock pins to the clock:

.. code-block:: text

   flow, 5_place        saif 324   input   8163   unannotated 188985
   sign-off activity                input 189307   unannotated   8165

2.3 Propagation
---------------

The timer adds up the toggles of a gate's inputs as if each one changed
its output, and assumes the inputs independent. In the adders and
multipliers of the PEs this gives several toggles per cycle on a net that
changes at most once per cycle without glitches (3.50e9 per second is 3.3
per cycle at 943 ps):

.. code-block:: text

   g_pe[0].u_pe.u_alu.cell_1022/Y  3.49585e+09 0.500 propagated

The PEs read 42.9 mW in the flow against 10.3 mW with sign-off's
activity, while the switch read 6.0 mW against 4.4 mW. The
cell families with the largest excess are listed below (``5_place``,
window, run P1-b against P1-d).

==============  ======  =============  ============  =========
Family          Cells   Sign-off (mW)  Flow (mW)     Ratio
==============  ======  =============  ============  =========
XNOR2           2,007   1.148          11.724        10.2
XOR2            807     0.367          3.394         9.2
MAJ             1,206   0.548          4.456         8.1
OA21            1,842   0.412          2.854         6.9
AND2 to AND5    7,544   1.081          4.694         4.3
flops           8,165   6.294          8.349         1.3
==============  ======  =============  ============  =========

The totals by group show the same, with combinational power four times
too high:

.. code-block:: text

   flow, 5_place, window      Sequential 8.35e-03  Combinational 4.21e-02  Total 5.05e-02
   sign-off activity          Sequential 6.29e-03  Combinational 9.40e-03  Total 1.58e-02
   sign-off activity, whole   Total 1.56e-02

2.4 Clock network
-----------------

The placed tile has an ideal clock, so its clock group holds only the 144
clock gates (0.10 mW), and the flow's 49.0 mW left the clock tree out. On
the routed T9 tile sign-off counts 3.67 mW of clock power (P1-e), and the
flow's session 3.64 mW with the same parasitics (P1-f). In the window 137
of the 144 gates stay shut, and the 4,836 flops behind them draw 0.90 mW
in the flow's session, which gives every clock pin the full clock rate.
Sign-off's sequential power (6.36 mW) is as high as the flow's (6.31 mW),
so the two count those clock pins alike. ``set_case_analysis 0`` on the
shut gates' outputs did not change the timer's figure.

2.5 Which figure is right
-------------------------

Sign-off's figure is right in method. It counts toggles on 95.9% of the
pins, the clock network included. On the routed T9 tile it reads
19.89 mW over the whole run, 8% under the 21.60 mW of S4 on T7, whose
clock tree, repair and hold buffers differ. The flow's 49.0 mW came from propagated logic
activity and overstated the tile's power about three times. Both figures,
however, read the whole run instead of the steady window. The sign-off
check reads as follows on T9:

.. code-block:: text

   PASS  power        3 of 3 items passed, 876 s
           note: activity is counted from 1444.2 to 16532.2 ns of the run's 20492.8
   figures: power_mw=20.104
   (whole run: figures: power_mw=19.885)

3. Fix
======

The window is now named once, in the ``[power]`` table of
``signoff/tile.toml``:

.. code-block:: text

   from_ns = "steady_start_ns"
   to_ns   = "steady_end_ns"

Sign-off's power check reads those two figures from the workload run.
``mk/power.mk`` reads the same two names from ``signoff/tile.toml``, runs
the workload once in full (it must pass and print both figures), and then
runs it again with ``+power_from_ns`` and ``+power_to_ns``, so that a bound
module starts the SAIF at the window's start and ends the run at its end.
The second run must print the start figure at the same time as the first.
``flow/tile/power_saif.tcl`` sets the duration and the low time of each net
to the window, because Verilator keeps the time before ``$dumpvars`` in
both. No cycle number is written anywhere, so the window follows the bench
when its programs change. The script refuses a SAIF that is shorter than
the window, or a net that is high for longer than it, as on a window given
too long:

.. code-block:: text

   power_saif: build/power_w/bench/window.saif lasts 16532205 ps, less than the window of 99999000 ps

The bench must print the two figures in its workload run, at the first and
the last time of its steady window, in ns. The copy used here added these
two lines after the bench sets ``window_start`` and ``window_end``:

.. code-block:: text

   $display("FIGURE steady_start_ns %0.3f", $realtime);
   $display("FIGURE steady_end_ns %0.3f", $realtime);

The committed bench does not print them yet, and the flow fails on it:

.. code-block:: text

   power: the workload run printed no FIGURE steady_start_ns
   make: *** [mk/power.mk:62: build/power/bench/workload.log] Error 1

Sign-off's power check will fail for the same reason until the bench
prints them.

The flow's annotation (``annotate_workload`` in
``flow/tile/power_common.tcl``) now also sets the driver of every net that
kept its RTL name (5,062 nets), and holds every propagated output to
2p(1-p) toggles per cycle, where p is the high-time share that the timer
propagates. That is the toggle probability of a net without glitches whose
values in successive cycles are independent. On ``5_place`` it bounded
15,152 of 40,961 propagated outputs. The tile table is now taken on the
clock-tree database (``POWER_TILES_DB``, default ``build/tile/6_cts.odb``).

4. Figures after the fix
========================

The following table sets the flow's figures before and after the fix
against sign-off's, over the window. On ``5_place`` sign-off's activity is
read in the flow's session (P1-d), and on the routed tile sign-off's figure
is its own (P1-e).

===============================  ===========  ==========  ==================
Figure                           Flow before  Flow after  Sign-off activity
===============================  ===========  ==========  ==================
Tile (1,1), ``5_place``          50.54 mW     15.41 mW    15.80 mW
Tile (3,0), ``5_place``          39.63 mW     12.85 mW    12.80 mW
(3,0) over (1,1), ``5_place``    0.784        0.834       0.810
Tile (1,1), routed, extracted    --           19.6 mW     20.10 mW (P1-e)
===============================  ===========  ==========  ==================

The flow's figure for the named tile is now 2.5% under sign-off's activity
on the placed tile and on the routed one, where its groups read 6.31,
9.67 and 3.64 mW (sequential, combinational, clock) against sign-off's
6.36, 10.07 and 3.67 mW. That of the coolest tile is 0.4% over. The
flow's ratio between them is 3% high, which is on the safe side for the IR
sum. Before the fix the ratio was 3% low. By cell family the two now agree within 10%, except buffers (1.82 mW
against 2.26 mW).

The tile table that the IR sum reads (``make power-tiles``, run P1-b on
``6_cts``, window from 1444.205 ns to 16532.205 ns) is given below.

===========================  ==========  ===========
Instance                     mW          Over (1,1)
===========================  ==========  ===========
``g_row[1].g_col[1]``        18.729      1.000
``g_row[2].g_col[1]``        18.367      0.981
``g_row[0].g_col[1]``        18.008      0.961
``g_row[1].g_col[0]``        17.552      0.937
``g_row[2].g_col[0]``        17.128      0.915
``g_row[0].g_col[0]``        16.905      0.903
``g_row[3].g_col[1]``        16.842      0.899
``g_row[3].g_col[0]``        15.967      0.853
===========================  ==========  ===========

The chosen grid of the strap pitch analysis (1.8 um, every sixth strap
kept over the crossbar, target ``m1.8_k6`` of ``make power-grid`` on
``5_place``) was drawn again with the bounded activity. At 15.41 mW it
drops 2.78 mV on VDD and 4.05 mV on VSS (0.58%), against 5.30 mV and
5.87 mV (0.84%) at 49.4 mW in run G1. The drop falls by less than the
power, because the excess lay in the PEs, while the worst drop sits where
the activity was already close (the edge bands in G1, the south side of
the centre now).

5. Array power and the IR sum
=============================

The array's ``macro_mw`` is the named tile's power over the window, as
sign-off reads it on the routed tile: 20.10 mW (P1-e, T9 before its timing
ECO), in place of the 21.60 mW of S4 (T7, whole run). The window draws
1.10% more than the whole run on the routed tile and 1.35% more on the
placed one. The ECO adds a few hold buffers, so the figure must be renewed
from the sign-off run of the tile that the array merges.

The IR sum takes the tile's own drop from sign-off, at sign-off's power,
and scales it for each instance by P_i / P_named from the tile table. The
flow's 49.0 mW therefore never scaled the named tile's drop, which stood at
the 21.60 mW of S4, but the table's ratios were taken from the whole run
and from propagated activity. The ratios are now those of the table above
(0.853 to 1.000), taken over the window. Both drops of the sum follow the
named tile's power, which moves from 21.60 mW to 20.10 mW, so with T7's
current map the 1.48% of run A5 on tile (1,1) would become about 1.4%.
Against the named tile, the cooler tiles' own drop grows by up to 9%
(0.853 against 0.785 in run W1).

6. Not run
==========

Sign-off's power check ran alone on the routed tile, without its drop
check, and not on the tile after its ECO. ``make check-ir-sum`` was not
run, since no sign-off IR output of either level exists for T9, and the
figure of about 1.4% in section 5 is scaled by hand. Of the strap pitch
analysis (run G1) only the chosen grid was run again (section 4). The
workload whose programs keep all 32 multipliers busy was not measured.
The clock pins behind shut clock gates are counted at the full clock rate
in the flow's session (section 2.4). The RTL of the array tiles that
sign-off simulates beside the named tile's netlist was read from the work
tree while it moved from commit ``93211c5`` to ``54756a8``, whose PE change
touches only the live-tag report.
