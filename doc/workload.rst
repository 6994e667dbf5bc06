.. ===========================================================================
.. workload.rst : peak workloads for power and IR drop
.. ===========================================================================

================================
Imperatriz-CGRA peak workload
================================

1. Design
=========

The peak workload keeps the multipliers and the mesh links of the array as
busy as the interface allows, and its register activity loads the power and
IR analysis of both levels. Tokens circulate on one ring that crosses each
of the 20 inter-tile links once. In each tile a flow of the ring passes
one relay PE, which multiplies each token that it passes on. The other PEs
of the tile, the sinks, take a multicast copy of one of its flows and
multiply it without sending. A ring that moves one token per cycle
therefore keeps all links, relays and sinks busy. Relays alternate MACS with MAC by an odd
constant of their own, so that no value on the ring settles.

Two testbench runs use the ring. The ``workload`` run of the array
testbench (``tb/cgra_array_tb.sv``, ``+test=workload``) measures a steady
window in which nothing is reloaded (section 3). The workload testbench
(``tb/cgra_workload_tb.sv``, a single run) measures a window that contains a
whole reload of one PE while the ring runs (section 4).

2. Ring
=======

2.1 Programs
------------

The programs are listed below. D is ``INSTR_DEPTH`` (6).

=====================  ==========================================  =========================================
PE                     Program                                     Route
=====================  ==========================================  =========================================
relay, one for each    D slots, MACS on even slots and MAC by an   next link of the ring. Relay PE 0 of a
incoming ring link     odd constant on odd slots, each on a token  column 1 tile also sends acc east to its
                       of that link, wrap after slot D-1           egress lane on its report slots (2.3)
sink, any other PE     the same slots on a multicast copy of one   none
                       flow of its tile
generator, PE 3 of     D slots of ADD and XOR on acc with          output of relay PE 0 of (1,0), merged
(1,0) while seeding    distinct immediates, no token operand       into the ring
=====================  ==========================================  =========================================

Relays take PE numbers from 0 upwards in the order of their input index.
The four corner tiles hold two relays and two sinks, and the other four
tiles three relays and one sink, which gives 20 relays and 12 sinks.

2.2 Seeding and epochs
----------------------

The full configuration, with the generator, is sent as one set in epoch 0.
The generator fills the ring until a reload in epoch 0 changes its program,
195 cycles after the ingress has taken the configuration. Its header holds
it at once, because its cur already equals the header's tag (interface
specification, section 4.8). Between about 175 and 215 cycles the ring holds
enough tokens to move one per cycle without filling. Fewer leave bubbles,
and more jam it, because a full ring has no free entry left to move into.

A ring never ends an epoch, because each relay waits for the end token of
the one before it (interface specification, section 7). The ring therefore
stays in epoch 0 for as long as it runs.

2.3 Differences between the two runs
------------------------------------

The two testbenches build the same ring and differ as follows.

========================  ==================================  ==================================
Item                      Array testbench, ``workload``       Workload testbench
========================  ==================================  ==================================
report slots of relay     slot D-1, one report every D        slots 1, 3 and 5, one report
PE 0 in column 1          firings                             every second firing
PE 3 of (1,0) after       sink                                reload target, fed by lane 1
seeding                                                       alone
west input of column 0    PE 3 of the tile, which discards    lane 1 to PE 3 of (1,0), lanes 0,
                          the lane words                      2 and 3 to the unconnected west
                                                              output of their tile
sinks                     12                                  11
========================  ==================================  ==================================

3. Steady workload
==================

3.1 Sequence
------------

The ``workload`` run of the array testbench proceeds as follows, in core
cycles, each step counted from the one before.

=================  ===========================================================
Step               Action
=================  ===========================================================
start              full configuration with the generator, epoch 0
+195               the generator of (1,0) becomes a sink (2.2)
+1,500             steady window opens, ``FIGURE steady_start_ns``
+16,000            steady window closes, ``FIGURE steady_end_ns``, then
                   ``link_rate_pct`` and ``mul_busy_pct`` over the window
reload             one set in epoch 0 for (1,0), switch first and then PEs 0
                   to 2. The relays of (1,0) take the last ring tokens
                   without sending, and its west input feeds its three
                   outputs, which opens the ring into three chains fed by
                   lane 1.
after              12 words of epoch 0 on each lane. Epoch 0 must end on
                   each egress lane with one end token and items of tag 0
                   only. Epoch 1, of 60 words on each lane, is then
                   compared with the reference model.
=================  ===========================================================

No cycle of the steady window contains a reload, because the reload that
opens the ring comes after it.

3.2 Measurement
---------------

The rate is taken from the relay reports that reach the egress in the
window, as the least-squares slope of report index against time, times D.
Each link, relay and sink moves each ring token once, so the lowest of the
four reporting relays gives both ``link_rate_pct`` and ``mul_busy_pct``.
The run fails below 99.95%, and also when the steps between reports of one
relay take fewer distinct values than 99% of the reports.

3.3 Figures
-----------

The figures below come from the ``workload`` run of the array testbench on
the RTL of commit ``606ef56``, built with Verilator 5.046 at a core period of
943 ps.

==================================  ==================================
Figure                              Value
==================================  ==================================
``steady_start_ns``                 1,802.545
``steady_end_ns``                   16,890.545 (16,000 cycles)
reports per relay in the window     2,666 to 2,667, 100.000%
``link_rate_pct``                   100.0
``mul_busy_pct``                    100.0
``cycles``                          18,588
==================================  ==================================

4. Reload-window workload
=========================

4.1 What a reload stops
-----------------------

The interface specification fixes what a reload holds, and the choice of
target follows from it.

- A PE target is held from the cycle after its header is taken until the
  release. A held PE does not fire while its cur equals the header's tag n,
  and not at all between its first slot write and the commit. The write
  waits until cur = n, the pipeline of the PE is empty and its result path
  holds no token of epoch n-1 (section 4.8).
- A held PE takes a token only into room in its queue of three (section
  4.6). A flow that feeds the target therefore stops a few cycles after the
  hold begins. If a ring flow fed the target, the whole ring would stop for
  the hold, with all 20 links and all other 31 PEs.
- The results of the target cannot keep it busy either. A loop through
  itself keeps at most three tokens in flight, the room of its queue. In the RTL a result comes back to the queue
  five cycles after its firing (two pipeline stages, the result path, the
  port register and the queue write), so such a loop fires in three cycles
  of five.
- The ingress sends nothing into the array after a configuration packet
  until the set is released (section 6.2). Its lane is the one flow that
  stops anyway during a reload, so the target is fed by its lane alone. It
  must then sit in column 0, where a lane reaches a PE without a mesh link,
  and a lane carries at most one word per stream cycle. At 943 ps and
  1,250 ps this is 75.4% of core cycles.
- A switch target waits until each neighbour input with a through mask has
  passed the old epoch (section 4.8). Ring inputs do not, and each switch
  carries the ring, so no switch can be reloaded while the ring runs. The
  other PEs of (1,0) are relays, which stay in epoch 0.
- A column 1 target would have its packet cross the east output of the
  column 0 tile, which keeps a credit for configuration from the header to
  the release (section 4.5). A lane-fed target in column 0 avoids that
  crossing.

The target is therefore PE 3 of (1,0), fed by lane 1 alone. Its lane words
come in data packets, and the packet before the reload ends epoch 0, so the
header names epoch 1 while the ring stays in epoch 0. The new epoch is
opened only by the reload set. No ring flit carries tag 1, so neither the
hold of the target nor any other hold of the set touches the ring. The end
token of epoch 1 then waits while tag 0 is live (section 6.2), so no later
epoch or reload set can follow while the ring runs, and the run ends with
the ring running.

The end token of epoch 0 also goes to lanes 0, 2 and 3. At the operand
port of a ring PE it would take that output's grant for a cycle (section
4.4), and the ring would lose the cycle at all its links. These west inputs
are therefore routed to the unconnected west output of their tile, which
breaks the rule of section 7 on tied outputs on purpose. The single end
token leaves on one of the output's five initial credits (section 3.2),
and no later flit follows it.

The elements that fall short of a multiply or a flit in every cycle are
listed below. No link has to stop.

=========================  ==================================  ================================
Element                    Shortfall                           Rule
=========================  ==================================  ================================
PE 3 of (1,0), always      at most one lane word per stream    lane rate, section 6.2
                           cycle, 75.4% of core cycles
PE 3 of (1,0), reload      no word from the end of epoch 0     sections 4.8 and 6.2
                           to the release, at least 20 cycles
                           by section 4.8, bounded by 46
                           cycles at the ports in the run
20 links, other 31 PEs     none
=========================  ==================================  ================================

The 20 cycles are the header and 8 payload flits and the D + 5 cycles from
the final flit to ``sideband_reload_done`` of section 4.8, before the
release can follow.

4.2 Sequence
------------

The workload testbench proceeds as follows, in core cycles, each step
counted from the one before.

=================  ===========================================================
Step               Action
=================  ===========================================================
start              full configuration with the generator, epoch 0
+195               the generator of (1,0) takes the lane program (2.2)
then               data packet of epoch 0 on lane 1, one word in each stream
                   cycle, no words on lanes 0, 2 and 3
+1,500             window opens, ``FIGURE reload_start_ns``
+1,000             the data packet closes, and the reload packet for PE 3 of
                   (1,0) follows at once, with a lane program of new
                   constants and an expect mask naming the west input
release            a data packet of epoch 1 on lane 1 follows the reload
                   packet, and its beats after the ninth are taken only
                   after the release
+1,000             window closes 1,000 cycles after the tenth beat behind the
                   reload packet is taken, ``FIGURE reload_end_ns``
=================  ===========================================================

The window opens 1,000 cycles before the reload packet is queued, so it
starts before the header reaches the tile. The ingress takes up to 9 beats
behind a configuration packet before the set is released (section 6.2), so
the tenth beat marks a time after the release, and the window ends after
it.

4.3 Measurement and checks
--------------------------

The testbench reads the array at its ports only. Relay PE 0 of each column
1 tile is the single source of its egress lane. Its share of cycles with a
firing is twice the number of intervals between its reports in the window,
over the time from the first report to the last. Its reports should follow
a grid of two cycles, so their offsets from that grid spread over the
quantization of the stream clock, 1.33 core cycles, and each firing that
the relay loses moves all later reports a cycle further. Each link, relay
and sink of the ring moves each ring token once, so the lowest of the four relays gives the
figure of the 20 links and of the 31 ring PEs. The reload target fires once
for each lane word, and its share is the number of lane words taken in the
window over the window. ``reload_cycles`` is the time from the reload
packet's first beat to the tenth beat behind it, a bound of the interval
from header to release as seen at the ports.

The run fails on any of the checks below.

==========================================  ==========================================
Check                                       Limit
==========================================  ==========================================
share of each reporting relay               at least 99.9%
spread of a relay's report offsets          stream quantization plus 0.67 cycles
distinct steps between a relay's reports    99% of its reports
egress items                                tag 0, no end token, no partial lane,
                                            no error flag
reload interval at the ports                at least 20 cycles
release                                     within 2,000 cycles of the reload packet
lane 1 words outside the reload interval    99% of stream cycles
configuration                               the generator checks of section 7,
                                            apart from the routes to the west output
watchdog                                    20,000 ns
==========================================  ==========================================

4.4 Figures
-----------

The figures below come from the single run of the workload testbench on the
RTL of commit ``8b2a0fa``, built with Verilator 5.046 at a core period of
943 ps, as ``make power-reload`` runs it (run C13). The run takes less than
a second.

==================================  ==================================
Figure                              Value
==================================  ==================================
``reload_start_ns``                 1,802.545
``reload_end_ns``                   3,736.638 (2,051 cycles)
reports per relay in the window     1,025, 100.00%, spread 1.32 cycles
lane words of PE 3 of (1,0)         1,521 (74.16%)
reload packet taken                 2,749.635 ns
tenth beat behind it taken          2,793.385 ns
``link_rate_pct``                   100.0
``link_rate_other_pct``             100.0
``mul_busy_pct``                    74.2
``mul_busy_other_pct``              100.0
``reload_cycles``                   46
``cycles``                          4,063
==================================  ==================================

The lowest share over the 32 PEs is the reload target's, which the lane
rate caps at 75.4% and the reload lowers to 74.2% over this window.

5. Runs and limits
==================

Both figures tables come from RTL runs in Verilator. Neither testbench was
run on a netlist, and neither was run under ``signoff``. The testbenches see
the array at its ports, so the figures of the links and of the ring PEs rest
on the single ring, as section 3.2 gives, and the target's firings rest on
its program taking one lane word per firing. The reload target's new
program is not seen at the ports, because its results would need a mesh
link. The tile powers of both windows are computed from RTL activity on the
placed tile (section 6).

6. Activity files
=================

``make workload-activity`` runs the ``workload`` run of the array testbench
twice in a Verilator build. The first run must pass and print the two
figures that the ``[power]`` tables of ``signoff/tile_common.toml`` and
``signoff/array_common.toml`` name, ``steady_start_ns`` and
``steady_end_ns``. The second run writes a SAIF of the array from the first
time to the second (``build/power/bench/window.saif``), and the dump is
split into one SAIF per tile instance under ``build/power/activity``, with
net names as the flat tile netlist keeps them. ``make workload`` adds the
power of each instance (``build/power/tiles.tsv``) and collects the figures
and the eight activity files under ``build/handoff/workload``.

Sign-off's power check must read a run of the array testbench, so its
power, the IR drop of both levels and ``check-ir-sum`` rest on the steady
window, which holds no reload. ``make power-reload`` takes the same steps
over the window of the workload testbench (``cgra_workload_tb``), between
its markers ``reload_start_ns`` and ``reload_end_ns``, into
``build/power_reload``, and ``make ir-sum-reload`` sums the drop on every
tile instance with those tile powers. ``make handoff`` collects both
windows. The tile powers of both windows from run C13 (TT, tile
``6_cts.odb``, in mW) are given below with the IR sum of the worse rail
at 1.25 times that power.

========================  ==============  ==============  ============  ============
Tile instance             Steady window   Reload window   IR sum        IR sum
                                                          (steady)      (reload)
========================  ==============  ==============  ============  ============
(1,0), reload target      20.516          21.119          1.527% VSS    1.546% VSS
(2,1)                     20.618          20.742          1.599% VDD    1.599% VDD
(1,1)                     20.609          20.741          1.605% VDD    1.605% VDD
(2,0)                     20.333          20.309          1.407% VSS    1.400% VSS
(0,1)                     19.770          19.892          1.533% VSS    1.533% VSS
(3,1)                     19.628          19.753          1.544% VSS    1.544% VSS
(0,0)                     19.441          19.416          1.529% VDD    1.522% VDD
(3,0)                     19.341          19.317          1.544% VDD    1.537% VDD
========================  ==============  ==============  ============  ============

The reload target draws the most in the reload window, 2.9% more than in
the steady window, while the other tiles move by less than 0.7%. The IR
sum takes only the ratios between the tiles' powers, so the worst rail
stays at 1.605% on tile (1,1), VDD.

