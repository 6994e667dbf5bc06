.. ===========================================================================
.. c13_reload_kept.rst : layout of the reload with kept results
.. ===========================================================================

===========================================
C13: layout of the reload with kept results
===========================================

1. Cause
========

Commit ``22fc270`` (run C12) ended the hang of a reload target that runs
into the new epoch n before its packet arrives by discarding, at the
write, every result of tag n still in the target's result path. A running
stream then loses words whenever the target's results wait at the write,
for example behind a held egress. The reload bench shows it on that RTL
(commit ``ef961b3``) with two runs that fail on every seed tried:

.. code-block:: text

   BENCH FAIL: running_generator: lane 2 epoch 1: generator words from word 82 are
   ffe00d95 ffdfab0c ffddbe5f ffdd5bd6 ..., where the old program gives
   ffe00d95 ffdfab0c ffdf4883 ffdee5fa ...

``running_generator`` loses four words at each of its three reloads (6 of
6 seeds), and ``ring_held_egress``, whose check no longer accepts a skip,
loses the old values 30 to 33 (4 of 4 seeds).

2. Change
=========

Commit ``8b2a0fa`` keeps those results. They leave by their old routes
after the write, ahead of the new program's results, and the PE's route
union is the new program's from the write, so its end token of epoch n
goes only to the new routes. Each output that a kept result names and the
new program does not is held for tag n until a cycle after no result names
it (``held_route`` in ``cgra_pe``), and the switch makes end tokens of
tag n from every other input wait at a held output (``end_wait`` in
``cgra_switch``, one cycle late), so that the output closes epoch n only
after the old results (interface specification, sections 4.4 and 4.8).

Keeping the old outputs in the PE's source set instead, as a first
version did until the PE's own end token of epoch n had left, closes a
ring that the set opens again (``ring_held_egress`` hangs). Keeping them
only while queued results name them lets another source's end token be
merged at the output in the PE's name and lost once the PE leaves it.
``route_moved_held_egress`` fails on 12 of 12 seeds on that variant,
with lane r's end token of epoch 1 missing, and passes on 12 of 12 on
``8b2a0fa``. Every reload bench run passes on ``8b2a0fa`` at depths 6
and 10, and both Murphi models pass with the change (22 of 22 fault
entries caught, ``doc/protocol_model.rst``).

The same run carries two flow changes. The array's ECO now also repairs
setup at SS by moving cells of a failing path to a faster flavour in
place, and repairs paths into a tile pin to 9 ps of hold instead of 3
(commit ``08471c9``), for the two misses of C12. The tile's routing stage
routes every net again from scratch after each repair round (commit
``fb110f3``), for the stop described below.

3. Tile
=======

Run C13 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` of ``8b2a0fa``
from a clean checkout into an empty build folder at eight threads, begun
once ``08471c9`` was in the clone. The first tile route (T25) stopped
after 1,604 s, at the end of the incremental global route that follows
the repair on the global routes:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3223 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

The first global route of the same stage had no overflow (usage 33.9%).
The incremental route rips up only around the changed nets and could not
clear the few overflowed gcells that the 3,300 new cells left. With
``fb110f3`` it is followed by a full global route with 30 congestion
iterations, which ended with no overflow (usage 34.6%), and the
make was started again in the same folder at that commit. The stages up
to the clock tree were kept by their hashes.

The tile's steps are given below.

=====================  =======  =======  =================================================
Step                   State    Seconds  Note
=====================  =======  =======  =================================================
``tile-final``         failed   3,077    T25, stopped in the route stage (GRT-0116)
``tile-final``         passed   4,123    T26, 0 router markers, setup -13.1 ps at SS
``tile-eco``           passed   2,894    21 cells added, 69 nets routed, 0 markers
``signoff-tile``       passed   3,308    S54, SIGNOFF PASS, 27 checks
=====================  =======  =======  =================================================

The second ``tile-final`` includes the stages that the first had left
(the route stage again, from the clock tree's checkpoint). S54 ends as
follows.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 3203 s
   SIGNOFF PASS tile: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

Its figures against those of C12's tile are given below.

=============================  ===============  ===============
Figure                         C12, T24 (S52)   C13, T26 (S54)
=============================  ===============  ===============
setup at SS                    +6.0 ps          +6.1 ps
hold at FF                     +6.4 ps          +4.3 ps
power at the workload, TT      21.80 mW         22.02 mW
drop, VDD and VSS              0.55%, 0.70%     0.71%, 0.68%
placed cells                   61,280           62,832
ECO cells added                23               21
router markers after the ECO   0                0
mutants, all and control       27/30, 18/20     27/30, 18/20
line and branch coverage       --               98.9%, 98.7%
=============================  ===============  ===============

The survivors of the tile's draw are the same five as in C12 (6, 11, 20,
96 and 97), and ``make mutant-proofs`` holds 5 of 5 claims on this RTL
(the table's source lines of survivors 11 and 20 moved with the RTL). The
tile grew by 1,552 placed cells. Its hold at FF reads +4.7 ps after the
ECO's route and +4.3 ps in S54, under the ECO's hold margin and under
C12's +6.4 ps; the endpoint was not traced.

4. Array
========

A25 was built on T26's views and routed with 0 router markers. The
array's ECO found no setup endpoint under its 5 ps margin at SS and 9
hold endpoints under 3 ps at FF, all array registers, and lifted them by
9 threshold swaps with no cell added:

.. code-block:: text

   eco: 0 setup endpoints under 5 ps at SS
   eco: 9 hold endpoints under 3 ps (9 ps at tile pins)
   eco: 9 threshold swaps, 0 endpoints left under 3 ps

=======  ==============  ==============  ================
Corner   Setup (ps)      Hold before     Hold after ECO
=======  ==============  ==============  ================
SS       +45.7           +5.3            +16.1
TT       +163.5          +4.7            +10.8
FF       +214.8          +0.9            +3.2
=======  ==============  ==============  ================

The array's sign-off first stopped before it ran, on its tile power
figure:

.. code-block:: text

   check_tile_power: FAIL, power.macro_mw.cgra_tile = 21.610 mW in signoff/array_common.toml,
   power_mw = 22.023 mW in build/signoff/tile/report.json (tile, PASS), -1.87%, more than 1% apart

Commit ``430b29e`` renews the figure to 22.02 mW from S54, and the step
was run again by hand in the same folder (S55). S55 passed every check
that it finished, slack, power, IR, DRC and LVS among them, but its
coverage build of the reload testbench timed out:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 3639 s
           error run: make had not finished after 60 minutes

The reload testbench compiles into one C++ file of its own, which took
close to an hour at one core, and the run was stopped. Commit ``8e59f8d``
sets patience 2 at both levels, and S56 ran the array's sign-off again in
the same folder.

S56 gives SIGNOFF PASS with 28 checks:

.. code-block:: text

   setup/func/SS : 0.045728 ns (at least 0), u_egress.g_lane[0].u_lane.head_valid$_SDFFE_PN0P_/QN
     to u_egress.g_lane[3].u_lane.u_head_gate.u_icg/ENA
   hold/func/FF : 0.003185 ns (at least 0), u_egress.g_lane[3].u_lane.head[13]$_DFF_P_/QN
     to u_egress.pack_data[109]$_SDFF_PP0_/D
   PASS  coverage     3 of 3 items passed, 4392 s
   PASS  mutants      2 of 2 items passed, 4990 s
   SIGNOFF PASS array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures against those of C12's array are given below.

=============================  ===============  ===============
Figure                         C12, A24 (S53)   C13, A25 (S56)
=============================  ===============  ===============
setup at SS                    -10.7 ps         +45.7 ps
hold at FF                     +3.1 ps          +3.2 ps
port registers from the mean   27.7, 24.0 ps    22.8, 20.2 ps
power at the workload, TT      179.6 mW         182.8 mW
drop, VDD and VSS              1.04%, 1.02%     1.05%, 0.99%
own cells                      17,471           16,812
mutants, all and control       29/30, 20/20     28/30, 20/20
verdict                        FAIL (slack)     PASS
=============================  ===============  ===============

The array's power follows the tile's 22.02 mW. Its draw leaves survivors
22 and 28: survivor 22 holds one bit of the new end-token wait at 0 in
tile (2,0)'s switch (``end_wait[27]``, tag 3 at PE 2's port), which no
bench run reaches, and survivor 28 inverts an end-token merge term of
tile (3,0)'s output 3. Neither has a test or a proof yet.

5. Own checks
=============

The own checks ran by hand in the same folder once the array's sign-off
had written the files that each reads (``check-skew`` and
``check-flat-timing`` from S55's extraction, the last of its four runs
from the files that S56 wrote again from the same database, and the IR
sums from S55's drop). Their results are given below.

=====================  =======  =======  =================================================
Step                   State    Seconds  Note
=====================  =======  =======  =================================================
``check-slvt``         passed   8        2.2% (tile), 0.2% (array)
``check-channels``     passed   38       11.988 um widest
``check-skew``         passed   1,090    worst link 38.5 ps SS, 30.8 TT, 27.5 FF
``check-flat-timing``  passed   2,107    setup +6.6 ps SS, hold +3.2 ps FF (see below)
``check-scan``         passed   711      9 array chains, 72,196 flops
``check-ir-sum``       passed   17       1.605% at most, tile (1,1), VDD
``ir-sum-reload``      passed   17       1.605% at most, tile (1,1), VDD
``reset-x``            passed   16
``check-cases``        passed   75
=====================  =======  =======  =================================================

The two IR sums took 17 s each because their power runs had been built
and run by the first attempt of the same steps, which stopped before the
array's drop existed. The flat timing gives the following.

.. code-block:: text

   mode   corner check          wns_ps         tns_ps violations  verdict
   func   SS     setup             6.6            0.0          0  PASS
   func   SS     hold             16.1            0.0          0  PASS
   func   FF     setup           204.3            0.0          0  PASS
   func   FF     hold              3.2            0.0          0  PASS
   shift  SS     setup           391.2            0.0          0  PASS
   shift  SS     hold             14.7            0.0          0  PASS
   shift  FF     setup           619.9            0.0          0  PASS
   shift  FF     hold              4.5            0.0          0  PASS

The hold path into tile (1,0)'s configuration register that C12 missed
by 1.5 ps at FF is no longer the worst, and the array's ECO found no path
into a tile pin under its 9 ps margin. The flat setup at SS (+6.6 ps) is
a path inside a tile.

6. Not made
===========

``make handoff`` and the release runs (``make release``) were not run on
C13, because the array's sign-off S56 ended too late in the session; the
last hand-off is C10's. The grid datasheet's instance table
(``make doc-ir-table``) needs the hand-off's IR table and was not renewed
either. A local CI run at ``25be0c7``, started niced beside the array
flow and the tile's sign-off, failed its two bench steps on the same
60-minute time-out of the reload testbench's coverage build (4,178 s in
all, 10 of 12 steps passed); it was not run again after ``8e59f8d``.
