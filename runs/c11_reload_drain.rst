.. ===========================================================================
.. c11_reload_drain.rst : layouts of the reload drain change
.. ===========================================================================

=============================================
C11 and C12: layouts of the reload drain change
=============================================

1. Cause
========

A PE whose program has a slot with no token operand can end epoch n-1 and
fire its old program in epoch n before its packet arrives. Up to commit
``1ff5ba4`` its drain waited until its whole result path was empty. When a
consumer of those results was a target of the same set whose header was
taken first, the consumer was held and took tokens of tag n only into the
room of its queues (a held switch passes none), so the producer's result
path never emptied and the set was never released. The reload bench runs
below hang on that RTL on every seed tried, each with 1 of 2 end tokens on
the lanes and the ingress FIFO full:

.. code-block:: text

   BENCH FAIL: consumer_first: epoch 1 after the reload: no end token on any
   egress lane for 4000 cycles, the lanes show 1 1 1 1 of 2 end tokens,
   15 beats wait at the ingress with s_axis_tready 0

The same holds for ``consumer_other_row``, ``switch_between``,
``route_moved``, ``ring_reload``, ``ring_held_egress`` and
``column1_then_column0``.

2. First change and run C11
===========================

Commit ``fb25be4`` let the drain wait only for the pipeline and for the
end token of epoch n-1 to leave the result path, and removed the
ingress's column-1 header wait. Results of tag n left in the result path
were kept and sent after the write, and, so that no output on a route of
the old program could close epoch n ahead of them, the PE's route union
kept those outputs until its end token of epoch n had left.

Run C11 (``make signoff`` of ``fb25be4`` from a clean checkout) routed the
tile (T23) in 5,876 s and was stopped in the tile's ECO stage, because the reload bench run ``ring_held_egress`` hangs on that RTL
on every seed at depths 6 and 10. Two PEs of one tile feed each other in a
ring that a set opens, and the egress is held back, so the relay PE still
holds results for the generator in its result path at its write. The
route union kept the relay in the generator's source set for epoch n, the
generator stayed in the relay's, and the two formed a ring again, whose
epoch never ends.

3. Second change and run C12
============================

Commit ``22fc270`` keeps the drain of ``fb25be4`` and discards, at the
write, the results of tag n still in the result path (interface
specification, section 4.8). The result queue clears the route of every
entry on the commit, so each entry is popped in turn without being sent,
and the route union is the new program's from the commit, as before
``fb25be4``. No token of the PE leaves by an old route after the write,
and no end token of epoch n exists before the release, so no output can
close epoch n ahead of a token of the old program. Every reload bench run
passes on this RTL, the seven above among them, and the message model
passes with the discard and the column-1 packet first (scenario 8).

Run C12 is ``make signoff`` of ``22fc270`` from a clean checkout into an
empty build folder at eight threads. Before the tile's sign-off step had
read its bench runs, commit ``f6f08e4`` added the seven runs above to both
sign-off configurations. The step was stopped after 517 s, the clone was
brought to ``f6f08e4``, which changes no input of a flow stage, and the
tile's sign-off was run again by hand in the same folder (S52). The
array's steps read the configuration of ``f6f08e4``. A later commit
reworked ``route_moved`` so that the moved results meet the lane's end
token on the egress link; in the version of ``f6f08e4`` they pass through
a PE, which still takes them in epoch 1, and the drain change without the
discard passes it on every seed.

4. Runs
=======

The steps of C12 and the tile's sign-off by hand are given
below.

=====================  =======  =======  =================================================
Step                   State    Seconds  Note
=====================  =======  =======  =================================================
``tile-final``         passed   4,261    T24, 0 router markers, setup -9.6 ps at SS
``tile-eco``           passed   1,688    23 cells added, 7 resized, 57 nets routed, 0 markers
``signoff-tile``       stopped  517      read the bench runs of ``22fc270``
S52, by hand           passed   2,656    SIGNOFF PASS, 27 checks
``array-final``        passed   4,074    A24, 0 router markers, ECO setup -10.7 ps at SS
``signoff-array``      failed   2,347    S53, SIGNOFF FAIL on setup at SS alone
``check-slvt``         passed   7        1.7% (tile), 0.4% (array)
``check-channels``     passed   37       11.988 um widest
``check-skew``         passed   589      worst link 46.3 ps SS, 34.5 TT, 28.5 FF
``check-flat-timing``  failed   1,271    setup -10.7 ps SS, hold -1.5 ps FF (see below)
``check-scan``         passed   410      9 array chains, 71,684 flops
``check-ir-sum``       passed   731      1.569% at most, tile (3,1), VSS
``ir-sum-reload``      passed   297      1.569% at most, tile (3,1), VSS
``reset-x``            passed   16
``check-cases``        passed   68
=====================  =======  =======  =================================================

The run ended with 11 of 14 steps passed in 13,641 s:

.. code-block:: text

   signoff: 11 of 14 steps passed in 13641 s

The three that failed are the tile's first sign-off step, stopped by
hand, the array's sign-off and the flat timing.

The tile's sign-off S52 ends as follows.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 2599 s
   SIGNOFF PASS tile: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

Its figures against those of C10's tile are given below.

=============================  ===============  ===============
Figure                         C10, T22 (S48)   C12, T24 (S52)
=============================  ===============  ===============
setup at SS                    +3.7 ps          +6.0 ps
hold at FF                     +6.5 ps          +6.4 ps
power at the workload, TT      21.78 mW         21.80 mW
drop, VDD and VSS              0.53%, 0.65%     0.55%, 0.70%
placed cells                   61,267           61,280
ECO cells added                88               23
router markers after the ECO   705              0
mutants, all and control       27/30, 18/20     27/30, 18/20
=============================  ===============  ===============

The survivors of the tile's draw are the same five as in C10 (6, 11, 20,
96 and 97), so the survivor table holds. T24's worst setup path at SS
runs from a slot of the east input buffer to the north output register.

The figures of run C11's tile, which was stopped, are given below.

=====  ==========  ===========  ======  =======  ========  =======  ======  =================
Run    Commit      Stage        Time    Setup    Hold      Markers  Cells   State
=====  ==========  ===========  ======  =======  ========  =======  ======  =================
T23    fb25be4     tile route   5,876   +0.2     +28.1 SS  0        61,606  stopped in the ECO
=====  ==========  ===========  ======  =======  ========  =======  ======  =================

5. Array (A24, sign-off S53)
============================

A24 was built on T24's views and routed with 0 router markers. The flow
read +21.9 ps setup at SS in its route stage report, and its
ECO, which repairs hold only, read -10.7 ps on its own extraction. Sign-off
S53 agrees and fails on that alone:

.. code-block:: text

   fail setup/func/SS: -0.010738 ns (at least 0), u_ingress.g_lane[3].u_lane.g_entry[4].stored[36]$_DFF_P_/QN
     to u_ingress.g_lane[3].u_lane.credit[2]$_SDFF_PN1_/D; 2 of 12388 endpoints miss, by 0.0202 ns in all
   SIGNOFF FAIL array (not signed off): 27 passed; failed: slack

The path runs from the header bit of ingress lane 3's head entry through
the lane's send decision into its credit count. Every other check of S53
passes: hold at FF +3.1 ps, port registers 27.7 ps (``core_clk``) and
24.0 ps (``stream_clk``) from the mean at SS, 179.6 mW, drop 1.04% on VDD
and 1.02% on VSS, DRC and LVS clean, mutants 29 of 30 and 20 of 20, and
``levels`` on S52's report.

6. Flat timing
==============

The flat timing of the whole array gives the same setup miss at SS and a
hold miss at FF in both modes on one endpoint:

.. code-block:: text

   func   SS     setup           -10.7          -20.2          2  FAIL
   func   FF     hold             -1.5           -1.5          1  FAIL
   func   FF     mesh_hold        -1.5             --         --  FAIL

The hold path runs from ``u_ingress.g_lane[1].u_lane.flit_out[0]`` into
the configuration register beside the west buffer of tile (1,0)
(``u_switch.g_input[3].u_input.cfg_flit[0]``). The array's ECO, which
times the tile by its Liberty view, read +3.1 ps hold at FF there.

7. Not made
===========

The hand-off, the release runs and the tables of the grid datasheet and
the workload description were not made from C12, and ``runs/signoff.csv``
keeps C10's figures. The README and the integration notes give C10's
figures for them. The array's setup miss at SS and the flat hold miss at
FF are the next work: the array's ECO repairs hold only, on the tile's
Liberty view, and no setup repair on the extracted array was tried.
