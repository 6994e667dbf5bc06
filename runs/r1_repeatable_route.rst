.. ===========================================================================
.. r1_repeatable_route.rst : repeatability of the tile routing stage
.. ===========================================================================

================================================
R1: repeatability of the tile routing stage
================================================

1. Setting
==========

The tile's routing stage gave one of two results at eight threads from
the same tile inputs. T12 (run C1) and T14 (run C3) read -95.8 ps setup
after the repair on the global routes, and -5.8 ps setup and +4.0 ps hold
once routed and extracted, with 60,572 cells. T13 (run C2) read -96.0 ps,
-12.0 ps and +3.4 ps, with 60,575 cells. Every timing report up to the
clock tree was the same in all three.

R1 compares the runs by content rather than by their reports.
``scripts/design_hash.tcl`` hashes a database in five parts: the cells
with master, location, orientation and status, the connectivity, the
global-route guides, the database order of cells, nets and the pins on
each net, and the DEF.
The ``.odb`` files themselves cannot be compared, because two writes of
equal content differ in bytes (R1a and R1b below wrote ``7_repair.odb``
files of equal content with different md5 sums).

2. Checkpoints of T12, T13 and T14
==================================

The checkpoints of the three runs were hashed where they stood, each by
``HASH_DB=... openroad -no_init -exit scripts/design_hash.tcl``. The table
gives the first eight digits of the cell and DEF hashes, and for the DEF
files that the flow writes, the md5 of the file itself. The
netlist (``1_synth.v``) and the databases from ``2_floorplan.odb`` to
``5_global.odb`` are byte for byte the same in all three runs.

================  ==================  ==================  ==================
Checkpoint        T12 (C1)            T13 (C2)            T14 (C3)
================  ==================  ==================  ==================
5_place.odb       78260f96 050d1139   20b115dc 0e96c416   78260f96 050d1139
6_cts.odb         ff88dec0 bcd721cf   1254aed9 62ea38bc   ff88dec0 bcd721cf
7_repair.odb      cdf5cadb f9a8deb9   8fe25f28 d15463d3   cdf5cadb f9a8deb9
7_route.def       b81d1225 (file)     8477643d (file)     b81d1225 (file)
8_final.def       0641d05e (file)     d73a0989 (file)     0641d05e (file)
================  ==================  ==================  ==================

T12 and T14 agree at every checkpoint, and their routed and final DEF
files are the same bytes, so the routing stage, detailed route included,
repeated exactly from equal inputs. T13 already differs at
``5_place.odb``, in the orientation of one cell, with the same
connectivity and database order:

.. code-block:: text

   5_place.odb  T13  u_config.g_word\[1\].value\[17\]$_DFF_P_  SDFHx1_ASAP7_75t_L  12528 9180  R0
                T14                                                               12528 9180  MY
   6_cts.odb    T13  hold4788  BUFx2_ASAP7_75t_R  6210 65070  MX
                T14                               6210 65070  R180

The stage logs differ in the same place and nowhere before it. The repair
tables and the legalizer's summary are the same, and the count of
``optimize_mirroring`` differs by one:

.. code-block:: text

   5_place.log  T13  [INFO DPL-0020] Mirrored 15434 instances
                     [INFO DPL-0022] HPWL after           251007.9 u
                T14  [INFO DPL-0020] Mirrored 15435 instances
                     [INFO DPL-0022] HPWL after           251007.8 u
   6_cts.log    T13  [INFO DPL-0020] Mirrored 17372 instances
                T14  [INFO DPL-0020] Mirrored 17373 instances

One cell's orientation moves its pins, so the global routes of the
routing stage differ (497,002 vias in T13 against 497,011 in T14), and the
repair on them takes another course from there.

3. Routing stage from one checkpoint
====================================

An instrumented copy of ``flow/tile/7_route.tcl`` ran the stage's
commands in their order, launched as ``mk/tile.mk`` launches the stage
(``FLOW_CORNERS="SS FF"``, ``THREADS=8``, ``openroad -threads 8``), from a
copy of T14's ``6_cts.odb``, and hashed the design after every command
up to ``7_repair.odb``. Two runs (R1a and R1b) ran side by side through
the slot wrapper, while other jobs kept the machine at a load average of
about 29 on 15 cores. They took 1,851 s and 1,838 s.

The two runs agreed at all 29 points. The hashes at the main points are
listed below (first eight digits of cells, nets, guides and DEF).

=========================================  ========  ========  ========  ========
After                                      Cells     Nets      Guides    DEF
=========================================  ========  ========  ========  ========
``read_db``                                ff88dec0  a550383c  (none)    bcd721cf
``global_route``                           ff88dec0  91be7231  2ffd2e2a  95fcf6d8
``repair_design``                          04f90158  9cee9799  2750638f  8e4ad4dd
first ``repair_timing -setup``             3efa3677  52a9b993  109d0fd5  114f071e
first ``repair_timing -hold``              f6d99898  e21be677  84f7677d  1fb10f54
last ``repair_timing -hold``               a0d14a7e  b193ce51  d66e89df  aa22018a
legalization                               1d9077eb  b193ce51  d66e89df  8be3547f
``global_route -end_incremental``          1d9077eb  b193ce51  3fe7e26a  8be3547f
second round, legalization                 cdf5cadb  6c6994da  eebfe3b3  f9a8deb9
``write_checkpoint 7_repair.odb``          cdf5cadb  6c6994da  e2a02e53  f9a8deb9
=========================================  ========  ========  ========  ========

Both runs ended on the hashes of T12's and T14's ``7_repair.odb`` and read
the same timing (-95.8 ps after the first round, +9.5 ps setup and
+11.5 ps hold after the second). With T12 and T14, four runs of the
routing stage from equal inputs have given equal databases, and two of
them equal routed DEF files.

4. Placement stage from one checkpoint
======================================

A copy of ``flow/tile/5_place.tcl`` ran from T14's ``5_global.odb`` as
``mk/tile.mk`` runs the stage (one corner, eight threads) and hashed the
design after every command. Two runs took the whole stage, and the others
stopped after ``optimize_mirroring``. Seven runs took the stage as it
stands. Six first built a number of Tcl strings of growing length before
reading anything, and kept them or freed them again, which changes only
where the session's memory is placed. The runs went through the slot
wrapper one or two at a time and took 3 to 5 minutes each once started.

Every run gave the same hashes through ``detailed_placement`` (cells
``f1c314c6``, DEF ``c7e6c546``, and database and pin order ``9cea5688``
in the ten runs that hashed the pin order).
The results of ``optimize_mirroring`` are listed below.

=================================  ====  ========  ==================  ========
Strings built first                Runs  Mirrored  Cells, DEF          Same as
=================================  ====  ========  ==================  ========
none                               7     15,435    78260f96 050d1139   T12, T14
77 (freed), 20,000                 2     15,435    78260f96 050d1139   T12, T14
1,001 (freed), 5,000, each twice   4     15,434    20b115dc 0e96c416   T13
=================================  ====  ========  ==================  ========

With 1,001 or 5,000 strings the stage gave T13's placement exactly, from
the same database, the same commands and the same state up to the
mirroring.

5. Cause
========

The runs differ only in where the session's memory lies, so
``optimize_mirroring`` visits the cells in an order that follows memory
addresses, and its greedy choices depend on that order. Equal databases
can therefore leave one cell mirrored in one run and not in another, and
which way a run goes depends on how its memory is laid out, which the
environment and the paths of the session can change. The stage ran 7
times out of 7 on one outcome with nothing changed, while runs C1, C2 and
C3 were made from different sessions. The command has no option to
fix its order (``help optimize_mirroring`` lists none), and OpenROAD's
source is not at hand to name the container. The routing stage is not
affected, and only carries forward the placement it is given.

A second ``optimize_mirroring`` after the first ended both outcomes on
the same placement (cells ``c88745e6``, DEF ``a814a5b3``) in every case
tried: in the flow's session after a first pass of each outcome (1,001
and 5,000 strings: 2,369 more mirrored, none: 2,368) and in new sessions
on T13's and T14's ``5_place.odb``. Further passes do not settle (1,769, 1,740 and
1,738 cells mirrored in passes three to five, for 4.2 um of wire), so a
second pass narrows the spread but does not prove an order-free result.

6. Change
=========

The routing stage now writes the hashes of its input and of
``7_repair.odb`` and ``7_route.odb`` to ``reports/7_route_hashes.txt``, so
that two runs are compared by content and a difference in the input
shows at once. ``scripts/design_hash.tcl`` joins the stage's stamp in
``mk/tile.mk``. The routing commands are unchanged. The placement and
clock tree stages (and the array's placement and clock stages, which also
call ``optimize_mirroring``) are unchanged by R1, so a tile build can
still take either outcome until they are. A mirroring pass in database
order was tried in their place (runs T15 and T16,
``t15_tile_legalization.rst``): it repeats, but on this tile it led the
routing stage's legalization to pack the crossbar region whole, so it
was taken out again.

7. Other stages
===============

The following table lists each tile stage with the runs that were
compared and the result.

===============  ===============================================  ===========
Stage            Runs compared                                    Repeats
===============  ===============================================  ===========
1_synth          T12, T13, T14, and two runs of Yosys in R1       yes
2_floorplan      T12, T13, T14, and two runs from T14's netlist   yes
3_pins           T12, T13, T14, and two runs from T14's input     yes
4_pdn            T12, T13, T14, and two runs from T14's input     yes
5_global         T12, T13, T14                                    yes
5_place          T12, T13, T14, and 13 runs from T14's input      no
6_cts            T12, T14 (T13 had another input)                 yes
7_route          T12, T14, R1a, R1b (R1a and R1b to 7_repair)     yes
8_finish         T12, T14                                         yes
===============  ===============================================  ===========

8. Not checked
==============

No full routing stage was run in R1, so the comparison of routed
databases rests on T12 and T14. The routing stage with its new hash lines
has not run as a whole. Its first hash line was checked in a session that
read T14's ``6_cts.odb`` and wrote the same hashes as section 3, whose
copy of the stage predates the hash lines. The clock tree and finishing
stages were not rerun, and the array's stages, which also call
``optimize_mirroring``, were not compared. The second mirroring pass of
section 5 was tried on the tile's placement stage only.
