.. ===========================================================================
.. workload.rst : peak workload for power and IR drop
.. ===========================================================================

================================
Imperatriz-CGRA peak workload
================================

1. Design
=========

The peak workload is the ``workload`` run of the array testbench
(``+test=workload``). It configures all eight tiles, runs a steady window
in which every inter-tile link carries a flit in every cycle, then reloads
one tile while the others keep running, and ends when three epochs have
closed on every egress lane. Its register activity sets the power of each
tile instance for the IR analysis of both levels.

The programs are listed below as the testbench holds them. D is
``INSTR_DEPTH`` (6).

==================  ==========================  ===============================================
PE                  Program                     Route
==================  ==========================  ===============================================
PE 0 of every tile  generator: D slots of ADD   result multicast to every neighbour output of
                    and XOR on acc with         the tile, and to the spare PE in a corner tile
                    distinct immediates, no
                    token operand
consumer PEs        MACS on every token of one  column 1 sends acc east to the egress after
(one per incoming   neighbour input, D slots    every D tokens, column 0 keeps it
link)
spare PE (corner    MACS on every token from    none
tiles only)         PE 0
==================  ==========================  ===============================================

A generator has no token operand, so it fires in every cycle, and its
multicast flit leaves only when every output in its mask has taken it.
All links of one generator therefore move the same count of flits, and
each generator's words are a pseudo-random sequence. Every tile has two
or three neighbours, so the consumers and the spare PEs give 24 MACS PEs,
each fed one token per cycle. The eight generators do not multiply,
because a multiply that reads the accumulator waits for the MAC pipeline.

2. Sequence
===========

The run proceeds as follows, in core cycles from the end of reset.

===========  ================================================================
Step         Action
===========  ================================================================
start        full configuration of every PE and switch, epoch 0 opens
+1,500       steady window opens
+16,000      steady window closes, the ingress ends epoch 0
reload       tile (1,0) reloads all four PEs (4 packets of a header and 8
             payload flits each), with slot 0 of its generator changed, while
             the other seven tiles keep running
after        epoch 1 ends after the release, epoch 2 runs on the new program
end          end tokens of epochs 0 to 2 seen on every egress lane
===========  ================================================================

The link rate is measured in the steady window from the consumer reports
that reach the egress, as the least-squares slope of report index against
time. The testbench also checks every report word against the reference
model and the count of reports in each epoch.

3. Figures
==========

The figures of the workload are listed below. The run was made by the
rule that ``make workload-activity`` names (``power-activity``) on the RTL
and testbench of commit ``93211c5``, with the testbench's steady window
marked as section 4 describes (run P1). The power of each tile instance is
its activity over that window on the clock-tree tile of that build
(``6_cts.odb``) at TT (0.70 V), as ``flow/tile/power_tiles.tcl`` computes
it (``make power-tiles``).

=================================  ============  ==============
Figure                             Goal          Measured
=================================  ============  ==============
``link_rate_pct``                  100           100.0
``mul_busy_pct``                   100           not printed
``cycles``                         under 50,000  21,732
=================================  ============  ==============

The testbench as it stands does not print ``mul_busy_pct``. With its
programs, 24 of the 32 multipliers start a multiply in every cycle of the
steady window and the eight generators' multipliers never do, so the
lowest share would be 0%.

Each instance's toggle count over the steady window (16,000 cycles, from
1,444.205 ns to 16,532.205 ns) and its power are given below, hottest
first. The eight instances draw 139.5 mW together.

============================  ===============  ==========
Instance                      Toggles          Power (mW)
============================  ===============  ==========
``g_row[1].g_col[1]``             151,306,270       18.73
``g_row[2].g_col[1]``             145,749,871       18.37
``g_row[0].g_col[1]``             143,539,550       18.01
``g_row[1].g_col[0]``             142,674,299       17.55
``g_row[2].g_col[0]``             133,625,460       17.13
``g_row[0].g_col[0]``             133,204,452       16.91
``g_row[3].g_col[1]``             122,870,489       16.84
``g_row[3].g_col[0]``             115,751,985       15.97
============================  ===============  ==========

The hottest instance, (1,1), is the one whose activity loads the tile's
own IR analysis. Net switching is about 36% of each figure (6.72 mW of
18.73 mW on (1,1)), and the rest is the cells' internal and leakage power.
The clock tree is counted at the full clock rate, also behind clock gates
that stay shut. On the placed tile the method reads within 3% of the
gate-level activity that sign-off counts (run P1), while the earlier
propagation without bound read 49.08 mW for (1,1) over the whole run.

4. Activity files
=================

``make workload-activity`` runs the workload twice in a Verilator build of
the testbench. The first run must pass and print the figures
``steady_start_ns`` and ``steady_end_ns``, which the ``[power]`` table of
``signoff/tile.toml`` names as the window of sign-off's power check. The
testbench does not print them yet, so run P1 used a copy of it with one
line added where the window opens and one where it closes. The second run starts a SAIF dump at the first time and ends at the second
(``build/power/bench/window.saif``), and the dump is split into one SAIF per
tile instance under ``build/power/activity``, with net names as the flat
tile netlist keeps them. ``make workload`` adds each instance's power
(``build/power/tiles.tsv``) and collects the figures and the eight
activity files under ``build/handoff/workload``. The tile's IR analysis is
loaded with the activity of the hottest instance, and the IR sum scales
its drop by each instance's power (grid description, section 7).
