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
=====  ======  ==========  =====  =====  ========  =======  ========  =====  ========  =======  ===========================

Some rows depart from that. T6 gives hold at FF from its extracted
routing report. A4 gives setup and hold from its sign-off run (S3), since
the flow read both on global routes (+1.1 ps). T7 is the frozen RTL with
15 ps of repair margin at global route, built by make and read from
sign-off run S4, with hold at FF. Its worst setup and hold paths both start
at east mesh inputs (``mesh_east_flit_in``, ``mesh_east_credit_in``).

The sign-off runs are listed below, each with every check of
``signoff run``. ``runs/signoff.csv`` holds the tile figures of run S4, written
by ``signoff run signoff/tile.toml --record``.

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
=====  ======  ========  ======================================  ==========================

