.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

====================
Imperatriz-CGRA runs
====================

Every run that decided something is listed below, newest last. Times are in
ps and areas in um2. WNS, TNS and hold are at SS with 5% OCV and the
specification's uncertainty, from the flow's own report after the stage
reached. "Placed" counts standard cells without taps and fillers.

=====  ======  ==========  =====  =====  ========  =======  ========  =====  ========  =======  ===========================
Run    Level   Stage       Depth  WNS    TNS (ns)  Hold     Overflow  DRC    Area      Placed   Record
=====  ======  ==========  =====  =====  ========  =======  ========  =====  ========  =======  ===========================
T1     tile    placement   8      -369   -2,252    -22.5    --        --     7,115     49,443   ``t1_tile_first_place.rst``
T2     tile    placement   6      -265   -1,168    -22.5    --        --     6,995     48,863   ``t2_tile_registered_ports.rst``
A1     array   placement   6      +27    0         -7.8     --        --     113,600   12,445   ``a1_array_first_place.rst``
T3     tile    placement   6      -22.5  -0.288    -27.8    --        --     7,512     54,091   ``t3_tile_abc_script.rst``
T4     tile    placement   6      -25.1  -0.624    -27.8    --        --     7,512     54,093   ``t4_tile_committed_rebuild.rst``
A2     array   placement   6      +124   0         -7.8     --        --     118,836   13,501   ``a2_array_t4_views.rst``
T5     tile    route       6      -41.8  -0.350    +9.2     0         0      7,820     57,140   ``t5_tile_first_route.rst``
A3     array   clock tree  6      +7.9   0         +3.0     --        --     119,461   19,043   ``a3_array_clock_tree.rst``
T6     tile    route       6      -84.1  -3.310    -14.1    0         0      7,903     57,585   ``t6_tile_route.rst``
A4     array   route       6      -18.1  --        -28.8     0         0      119,476   19,151   ``a4_array_route.rst``
T7     tile    GDS         6      -43.1  -0.936    -29.4    0         0      8,145     60,712   ``t7_tile_route.rst``
A5     array   GDS         6      -514   -1.586    -43.0    0         0      119,745   23,738   ``a5_array_route.rst``
T8     tile    ECO route   6      -7.6   -0.022    -0.4     0         0      8,154     60,820   ``t8_tile_eco.rst``
A6     array   global      6      +23.8  0         +4.5     0         --     119,479   18,197   ``a6_array_flow.rst``
                route
T9     tile    route       6      -6.4   -0.007    +7.9     0         0      7,991     60,413   ``t9_tile_route.rst``
T10    tile    GDS         6      -6.8   -0.007    +0.6     0         0      8,001     60,478   ``t10_tile_eco.rst``
T10E   tile    ECO route   6      -10.4  -0.010    +3.3     0         142    --        60,489   ``t10_tile_eco.rst``
T11    tile    route       6      -12.0  -0.035    +3.4     0         0      7,981     60,575   ``t11_tile_route.rst``
T11E   tile    ECO route   6      --     --        --       0         243    --        60,576   ``t11_tile_route.rst``
A7     array   GDS         6      +3.7   0         +4.4     0         0      --        18,126   ``a7_array_route.rst``
A8     array   GDS         6      -1.3   -0.001    -1.8     0         0      --        18,253   ``a8_array_t11_views.rst``
T12    tile    ECO route   6      +5.5   0         +3.3     0         0      7,981     60,572   ``c1_clean_signoff.rst``
A9     array   GDS         6      -2.2   -0.002    +4.9     0         0      --        18,043   ``c1_clean_signoff.rst``
A10    array   ECO GDS     6      +48.0  0         +1.1     0         0      --        18,086   ``a10_array_eco.rst``
T13    tile    ECO route   6      +6.1   0         +3.1     0         0      7,981     60,575   ``c2_clean_signoff.rst``
A11    array   ECO GDS     6      +60.9  0         -0.8     0         0      --        18,251   ``c2_clean_signoff.rst``
E2     array   ECO GDS     6      +60.9  0         +3.0     0         0      --        18,251   ``c2_clean_signoff.rst``
A12    array   ECO route   6      +53.9  0         -0.4     0         0      --        16,080   ``c3_release.rst``
T14    tile    ECO route   6      +5.5   0         +3.3     0         0      7,981     60,572   ``c3_release.rst``
A13    array   ECO GDS     6      +48.0  0         +1.1     0         0      --        18,086   ``c3_release.rst``
R1     tile    global      6      +9.5   0         +11.5    0         --     --        --       ``r1_repeatable_route.rst``
                route
A14    array   ECO GDS     6      +66.2  0         +3.1     0         0      --        15,673   ``a14_array_own_cells.rst``
A14B   array   global      6      +30.0  0         +5.2     0         --     --        15,478   ``a14_array_own_cells.rst``
               route
A15    array   ECO route   6      +63.1  0         +3.0     0         0      --        15,472   ``a14_array_own_cells.rst``
T15    tile    global      6      --     --        --       --        --     --        --       ``t15_tile_legalization.rst``
                route
T16    tile    global      6      --     --        --       --        --     --        --       ``t15_tile_legalization.rst``
                route
E3T    tile    ECO route   6      +6.1   0         +4.4     0         0      7,981     60,574   ``e3_eco_delay_cells.rst``
E3A    array   ECO GDS     6      +48.0  0         +3.1     0         0      --        18,087   ``e3_eco_delay_cells.rst``
R2     tile    legalized   6      --     --        --       --        --     --        --       ``r2_region_legalization.rst``
C4     tile    route       6      -96.0  -0.711    +11.5    --        --     --        --       ``c5_release.rst``
                (stopped)
T17    tile    ECO GDS     6      +5.9   0         +4.9     0         0      7,986     60,652   ``c5_release.rst``
A16    array   ECO GDS     6      +45.8  0         +3.1     0         0      --        15,658   ``c5_release.rst``
R3     both    every       6      --     --        --       --        --     --        --       ``r3_repeat_stages.rst``
                stage
T18    tile    route       6      +5.9   0         -0.0     0         0      --        --       ``t18_tile_spares.rst``
A17    array   global      6      -9.2   --        +3.9     --        --     --        --       ``a17_array_spares.rst``
                route
A18    array   global      6      +46.1  0         +5.8     --        --     --        --       ``a17_array_spares.rst``
                route
C6     tile    GDS         6      --     --        --       --        --     --        --       ``c7_release.rst``
                (stopped)
T19    tile    ECO GDS     6      +6.5   0         +5.0     0         0      8,023     60,956   ``c7_release.rst``
A19    array   ECO GDS     6      -9.0   -0.017    +3.2     0         0      3,457     17,524   ``c7_release.rst``
A20    array   global      6      +32.6  0         +1.7     0         --     --        --       ``c7_release.rst``
                route
X1     tile    metal ECO   6      +6.5   0         +5.0     --        0      8,023     60,956   ``x1_exercises.rst``
X2     array   metal ECO   6      -9.0   -0.017    +3.2     --        0      3,457     17,524   ``x1_exercises.rst``
C8     both    array       6      --     --        --       --        --     --        --       ``c9_release.rst``
                route
                (stopped)
T21    tile    ECO GDS     6      +5.4   0         +5.8     0         352    8,060     61,156   ``c9_release.rst``
A22    array   ECO GDS     6      +19.3  0         +2.9     0         0      3,325     16,878   ``c9_release.rst``
T22    tile    ECO GDS     6      +3.7   0         +6.5     0         705    8,067     61,267   ``c10_release.rst``
A23    array   ECO GDS     6      +59.7  0         +3.0     0         0      3,417     17,184   ``c10_release.rst``
T23    tile    route       6      +0.2   0         +28.1    0         0      8,090     61,606   ``c11_reload_drain.rst``
T24    tile    ECO GDS     6      +6.0   0         +6.4     0         0      8,063     61,280   ``c11_reload_drain.rst``
A24    array   ECO GDS     6      -10.7  -0.020    +3.1     0         0      --        --       ``c11_reload_drain.rst``
T25    tile    route       6      -29.9  -1.702    -6.2     --        --     --        --       ``c13_reload_kept.rst``
                (stopped)
T26    tile    ECO GDS     6      +6.1   0         +4.3     0         0      8,236     62,832   ``c13_reload_kept.rst``
A25    array   ECO GDS     6      +45.7  0         +3.2     0         0      3,315     16,812   ``c13_reload_kept.rst``
T27    tile    ECO GDS     6      +7.0   0         +4.0     --        --     --        62,837   ``c14_reload_bench.rst``
A26    array   ECO GDS     6      +14.0  0         +3.3     --        --     --        17,338   ``c14_reload_bench.rst``
=====  ======  ==========  =====  =====  ========  =======  ========  =====  ========  =======  ===========================

Some rows depart from that. T6 gives hold at FF from its extracted
routing report. A4 gives setup and hold from its sign-off run (S3), since
the flow read both on global routes (+1.1 ps). T7 is the frozen RTL with
15 ps of repair margin at global route, built by make and read from
sign-off run S4, with hold at FF. Its worst setup and hold paths both start
at east mesh inputs (``mesh_east_flit_in``, ``mesh_east_credit_in``).
A5 gives setup, TNS and hold at FF from its sign-off run S5; the worst
setup path runs from a core ``scan_in`` port to a row 0 tile, and the
flow, which bounds it as a test path, read +17.6 ps on the global routes.
T8 is the timing ECO on the routed T7 tile, with its figures from the
ECO's extracted timing at one corner a session (hold at FF). A6 stops at
the repair on the global routes, on views of the tile's clock-tree
database, and gives the flow's figures there, with hold at FF. T9 is the
frozen RTL with the balanced edge-band clocks and the split mesh hold
budget, T10 the same with the live-tag change, read from sign-off run S6
(hold at FF). T10E is the timing ECO on T10, whose full reroute left 142
markers, with the flow's extracted figures. T11 carries the overflow
registers (``runs/rtl_freeze.rst`` 1.4) and gives the routing stage's
extracted figures (hold at FF); T11E is its ECO with a 6 ps hold margin,
whose full reroute left 243 markers. A7 is the array routed on the T10
tile's views, with the figures that its routing stage reads on the
global routes. A8 is the array routed on the T11 tile's views with the
35% slew margin, with the figures of its global routes. T12 and A9 are
the tile and array of run C1, ``make signoff`` from a clean checkout; T12
gives its ECO's extracted figures (hold at FF), A9 those of its global
routes. A10 is A9 rebuilt from its clock stage with the gates' delay
lines and the hold ECO on the extracted wires, and gives the ECO's
extracted figures (hold at FF). T13 and A11 are the tile and array of run
C2, ``make signoff`` from a clean checkout, and E2 is A11's routed
database through the ECO with clock swaps; all three give their ECO's
extracted figures (hold at FF). A12 is the array with scan chains grouped
by clock net, a probe outside make on T13's views, and gives its ECO's
figures and its own cells on the global routes. T14 and A13 are the tile
and array of run C3, the clean run of release 1.0. R1 is the tile's routing
stage run twice from T14's clock tree database up to the repaired
placement, with the figures of its second repair round (hold at the worst
of SS and FF), the same in both runs and in T14. A14 is the array with
scan chains grouped by clock net, a fanout bound of 64 at placement and a
larger hold margin behind the tile outputs, on release 1.0's tile views,
and gives its ECO's extracted figures (hold at FF). A14B is A14's
placement with larger leaf clusters in the clock tree, stopped at the
global routes. A15 adds the scan sweep from each group's nearer end to
A14B and gives its ECO's figures. T15 is the tile with a mirroring pass
in database order, whose routing stage packed the crossbar region whole
and was stopped in the incremental global route, and T16 (with T16b to
T16d) the same stage with the old cells locked in four ways, each
stopped at its legalization; neither reached a timing report.
E3T and E3A are the ECOs of T14 and A13 with routed delay cells. Both
give their ECO's extracted figures (hold at FF). E3A's DRC count is the
router's markers on the two nets that it routed, since every other wire
is A13's own.

The sign-off runs are listed below, each with every check of
``signoff run``. ``runs/signoff.csv`` holds the figures of runs S33 (tile)
and S34 (array) of release 1.1, written by ``signoff run --record``.

=====  ======  ========  ======================================  ==========================
Run    Level   Layout    Verdict and failing checks              Record
=====  ======  ========  ======================================  ==========================
S1     tile    T5        FAIL: mutants, rtl, ir, slack, clocks,  ``s1_tile_signoff.rst``
                         electrical, record
S2     tile    T6        FAIL: slack, electrical, rtl, mutants;  ``runs.rst``
                         22 checks passed
S3     array   A4        FAIL, 19 checks passed                  ``a4_array_route.rst``
S4     tile    T7        FAIL: slack, rtl; open: electrical,     ``t7_tile_route.rst``
                         mutants; 22 checks passed
S5     array   A5        FAIL: slack, electrical, and pending    ``a5_array_route.rst``
                         rows that no longer fail; open:
                         clocks, gatesim, lvs, levels; 20
                         checks passed
S6     tile    T10       FAIL: slack (setup -6.8 ps at one       ``t10_tile_eco.rst``
                         endpoint); open: electrical; 26 checks
                         passed
S7     tile    T11       FAIL: routing, lvs, parasitics (30      ``t11_tile_route.rst``
                         nets without a wire), and two pending
                         rows that no longer fail; setup +6.3,
                         hold +3.1 ps; 23 checks passed
S8     array   A7        FAIL: slack and clocks (only pending    ``a7_array_route.rst``
                         rows that no longer fail), record;
                         open: lvs, electrical, levels; setup
                         +13.4, hold +0.7 ps; 24 checks passed
S9     tile    T11,      FAIL: routing, lvs, parasitics, only    ``t11_tile_route.rst``
               ECO by    on pending rows that no longer fail;
               master    setup +6.1, hold +3.2 ps; 25 checks
               swap      passed
S10    tile    T11, as   SIGNOFF PASS, 28 checks passed;         ``t11_tile_route.rst``
               S9        setup +6.1, hold +3.2 ps
S11    array   A8        FAIL: slack (hold -13.7 ps at FF, 2     ``a8_array_t11_views.rst``
                         endpoints), record; open: lvs wells;
                         27 checks passed
S12    tile    T12       SIGNOFF PASS, 29 checks passed;         ``c1_clean_signoff.rst``
                         setup +5.5, hold +3.3 ps
S13    array   A9        killed by the kernel after 237 s (out   ``c1_clean_signoff.rst``
                         of memory)
S14    array   A9        FAIL: slack (hold -1.3 ps at FF),       ``c1_clean_signoff.rst``
                         clocks (stream_clk port skew 67.4 ps),
                         levels (tile not yet judged); 26
                         checks passed; ``--record``
S15    tile    T12       SIGNOFF PASS under ``--release``, 29    ``c1_clean_signoff.rst``
                         checks passed
S16    array   A9        FAIL under ``--release``: slack,        ``c1_clean_signoff.rst``
                         clocks; 28 checks passed
S17    array   A9        FAIL: slack, clocks; 28 checks passed   ``c1_clean_signoff.rst``
                         (``make signoff-array`` again)
S18    tile    T12       SIGNOFF PASS, 28 checks passed;         ``a10_array_eco.rst``
                         setup +5.5, hold +3.3 ps; ``--record``
S19    array   A10       SIGNOFF PASS, 29 checks passed;         ``a10_array_eco.rst``
                         setup +48.0, hold +1.2 ps;
                         ``--record``
S20    tile    T12       SIGNOFF PASS under ``--release``, 29    ``a10_array_eco.rst``
                         checks passed
S21    array   A10       SIGNOFF PASS under ``--release``, 30    ``a10_array_eco.rst``
                         checks passed (record compared)
S22    tile    T13       SIGNOFF PASS, 29 checks passed;         ``c2_clean_signoff.rst``
                         setup +6.1, hold +3.2 ps (C2)
S23    array   A11       FAIL: slack (hold -0.8 ps at FF, one    ``c2_clean_signoff.rst``
                         endpoint); 29 checks passed (C2)
S24    tile    T13       SIGNOFF PASS under ``--release``, 29    ``c2_clean_signoff.rst``
                         checks passed
S25    array   E2        SIGNOFF PASS, 30 checks passed;         ``c2_clean_signoff.rst``
                         setup +60.9, hold +3.0 ps
S26    tile    T14       SIGNOFF PASS, 29 checks passed;         ``c3_release.rst``
                         setup +5.5, hold +3.3 ps (C3)
S27    array   A13       SIGNOFF PASS, 30 checks passed;         ``c3_release.rst``
                         setup +48.0, hold +1.2 ps (C3)
S28    tile    T14       SIGNOFF PASS under ``--release``, 29    ``c3_release.rst``
                         checks passed (release 1.0)
S29    array   A13       SIGNOFF PASS under ``--release``, 30    ``c3_release.rst``
                         checks passed (release 1.0)
S30    array   A14       FAIL: record (area, endpoints and       ``a14_array_own_cells.rst``
                         wire against A10's figures); 29
                         checks passed; setup +66.2, hold
                         +3.1 ps
S31    array   E3A       SIGNOFF PASS, 30 checks passed;         ``e3_eco_delay_cells.rst``
                         setup +48.0, hold +3.1 ps
S32    tile    E3T       SIGNOFF PASS, 29 checks passed;         ``e3_eco_delay_cells.rst``
                         setup +6.1, hold +4.4 ps
S33    tile    T17       SIGNOFF PASS, 27 checks passed, 7       ``c5_release.rst``
                         not applicable; setup +5.9, hold
                         +5.2 ps (C5)
S34    array   A16       SIGNOFF PASS, 28 checks passed, 6       ``c5_release.rst``
                         not applicable; setup +45.8, hold
                         +3.1 ps (C5)
S35    tile    T17       SIGNOFF PASS under ``--release``, 28    ``c5_release.rst``
                         checks passed (release 1.1)
S36    array   A16       SIGNOFF PASS under ``--release``, 29    ``c5_release.rst``
                         checks passed (release 1.1)
=====  ======  ========  ======================================  ==========================

Run M1 (``mutant_proofs.rst``) answers the survivors of the tile's mutant
draw with equivalence proofs and tests of the directed tile bench. Run M2
(same record) catches the last one, mutant 97, with the reload time that
section 4.8 of the interface specification now gives.
Run M3 (same record) renumbers the survivors for the RTL of the
configuration register and answers them again.

Run C2 (``c2_clean_signoff.rst``) is ``make signoff`` from a clean
checkout into an empty build folder: 11 of 13 steps passed in 12,507 s,
and the array's sign-off and flat timing failed on one hold endpoint.

Run C3 (``c3_release.rst``) is ``make signoff`` of commit ``35edece``
from a clean checkout into an empty build folder: all 13 steps passed in
11,454 s, and release 1.0 was made from its outputs.

Runs F1 and E1 (``a10_array_eco.rst``) rerun the flat timing check with
the nets through tile pins stitched, and the array's hold ECO, on A9.

Run W1 (``w1_lvs_wells.rst``) finds the cause of the array's lvs wells
finding in the tap master of the array's own rows.

Run P1 (``p1_tile_power.rst``) compares sign-off's tile power with the
flow's own figure and sets both on the workload's steady window.

Run P2 (``p2_tile_power_figure.rst``) repeats the array's power and drop
checks on the databases of release 1.0 with every tile drawn at the power
of the tile's own sign-off (21.61 mW, S26) instead of 20.10 mW: the array
drops 1.08% (VDD) and 1.17% (VSS), and the IR sum reaches 1.48%.

Run R1 (``r1_repeatable_route.rst``) compares T12, T13 and T14 by the
content of their checkpoints and runs the tile's routing stage twice from
T14's clock tree database up to the repaired placement. The routing stage
repeats exactly, and T13 departs from the others at the placement stage's
``optimize_mirroring``, in the orientation of one cell.

Run R2 (``r2_region_legalization.rst``) finds why the tile's
legalization packed whole regions: two buffers of the resizer stood in
their groups just outside the regions, where the legalizer finds no site
for them. With every grouped cell moved inside first, T15's database
legalizes with 1,497 um of displacement instead of 68,095 um, and the
deterministic mirroring pass returns to the flow.

Run C4 is ``make signoff`` of commit ``d0e4f10``, stopped in its tile
routing stage once R2 had found the cause. Its tile took T13's course
again, from the clock stage's ``optimize_mirroring`` (``c5_release.rst``).

Run C5 (``c5_release.rst``) is ``make signoff`` of commit ``93cd241``
from a clean checkout into an empty build folder. Release 1.1 is made
from its outputs: tile T17 (sign-off S33) and array A16 (sign-off S34).

Run R3 (``r3_repeat_stages.rst``) runs every stage of both levels a
second time from C5's checkpoints, in build folders at other paths, and
finds every checkpoint equal.

Run T18 (``t18_tile_spares.rst``) builds the tile with its 36 spare
clusters for the first time. It routes with 0 markers and setup at
+5.9 ps, as release 1.1's tile did at the same stage.

Runs A17 and A18 (``a17_array_spares.rst``) build the array with its 75
spare clusters to the global route. In A17 the spare flops joined the
trees of the strips' free registers and tripled the hold buffers; A18
gives them a tap and delay line of their own.

Run C6 is ``make signoff`` of commit ``49dcfd3`` from a clean checkout. It
was ended by the machine's stop while its tile was written to GDS, and
left no result (``c7_release.rst``).

Run C7 (``c7_release.rst``) is ``make signoff`` of commit ``b6db6ef``
from a clean checkout into an empty build folder, with spares at both
levels. Its tile T19 signs off (S37), and its array A19 fails on setup at
SS by 9.0 ps (S38), so release 1.2 is not made. Run A20 repeats A19 from
its placement with hold repair bounded by the setup margin, and is
judged at global route. T19 and A19 give setup and TNS at SS and hold at
FF from their sign-off runs.

Runs X1 and X2 (``x1_exercises.rst``) are the two metal-only ECO
exercises on C7's routed databases.

Run C8 is ``make signoff`` of commit ``3b32b67``, the first with the
reload mends. It was ended with its machine while the array was in
detailed routing, and its folder was lost (``c9_release.rst``).

Run C9 (``c9_release.rst``) is ``make signoff`` from a clean checkout into
an empty build folder with the reload mends and the hold repair of A20.
T21 and A22 give setup and TNS at SS and hold at FF from their sign-off
runs (S44, S45), and T21's DRC count is the router's markers after its
ECO route, which sign-off's DRC does not bear out. The tile signs off
(S44, and S46 under the release bars); the array's clean-run sign-off S45
fails only on a stale pending row, and S47 passes without it.

Run C10 (``c10_release.rst``) is ``make signoff`` from a clean checkout
into an empty build folder with the configuration register and the east
credit reserve in place of the east hold. T22 and A23 give setup and TNS
at SS and hold at FF from their sign-off runs (S48, S49), and T22's DRC
count is the router's markers after its ECO route, which sign-off's DRC
does not bear out. Both levels sign off in the run (S48, S49) and under
the release bars (S50, S51).

Runs C11 and C12 (``c11_reload_drain.rst``) are ``make signoff`` of the
two changes to the reload drain, from clean checkouts into empty build
folders. C11 was stopped in the tile's ECO stage once a reload bench run
hung on its RTL, and T23 gives its flow's figures at SS. T24 gives setup
and TNS at SS and hold at FF from its sign-off run (S52), and A24 from
S53, which fails on setup at SS alone.

Run C13 (``c13_reload_kept.rst``) is ``make signoff`` of the reload with
kept results from a clean checkout into an empty build folder. T25 gives
the figures of its tile route stage on the global routes before repair,
where it stopped on congestion after the repair, and T26 and A25 give
setup and TNS at SS and hold at FF from their sign-off runs (S54, S56).

Run C14 (``c14_reload_bench.rst``) is ``make signoff`` of commit
``8d9c126`` from a clean checkout into an empty build folder, with all 14
steps passed in one run. T27 and A26 give setup and TNS at SS and hold at
FF from its sign-off runs. Their DRC counts and areas were not read.

Run M4 (``m4_array_survivors.rst``) splits the reload testbench by test,
so that it builds in minutes, and adds the runs that catch the array's
survivors 22 and 28.
