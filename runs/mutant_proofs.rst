.. ===========================================================================
.. mutant_proofs.rst : proofs and tests of the tile's mutant survivors
.. ===========================================================================

===========================================
M1: proofs and tests of the tile survivors
===========================================

1. Setting
==========

Sign-off's mutant check on the tile (``signoff run signoff/tile.toml
--only mutants -j 2``, commit ``93211c5``, 450 s) caught 26 of 30 mutants
over all modules and 18 of 20 in control logic. Its draw comes from the
text of each expression with seed 0, and it left the same six survivors,
under the same numbers, as the run at commit ``6a8464d``. Each mutant is
one cell of the flat tile as Yosys elaborates it, one pin bit of that
cell, and one mode (inverted, stuck at 0 or stuck at 1). The array bench
simulates it in tile (1,1) only. The survivors are listed below as the check named them.

======  =======  ==========================================================================
Number  Draw     Change
======  =======  ==========================================================================
6       all      ``clock_gate.sv:17``: test enable of the gate of entry 2 of PE 3's queue
                 for input 2 stuck at 0
11      all      ``cgra_tile.sv:277``: reset term of ``sideband_reload_done`` stuck at 1
19      all      ``cgra_pe.sv:212``: epoch match of PE 3's queue for input 7 stuck at 1
29      all      ``cgra_switch.sv:207``: ``served[1][3]`` inverted in the tag 2 pending term
                 of the west output
97      control  ``cgra_config.sv:187``: the ``DRAIN`` arm of ``slot_index`` never taken
98      control  ``cgra_config.sv:292``: ``hold_target`` stuck at 0 in the error term of a
                 header that ends its packet
======  =======  ==========================================================================

``make mutant-proofs`` answers each survivor from the RTL. It elaborates
the tile as sign-off does (``read_slang``, ``proc``, ``flatten`` and the
clean-up passes of ``formal/mutants/elaborate.ys``) into a JSON netlist
that is byte for byte the one that the sign-off run wrote.
``formal/mutants/mutate_tile.py`` then finds the cell of each row of
``formal/mutants/survivors.tsv`` by type, source line and the nets on its
pins, and changes the bit. The cells it finds are the
ones sign-off drew (``$20033``, ``$procmux$927``, ``$20666``, ``$2467``,
``$procmux$808`` and ``$12106``). The mutated netlists are written under
``build/mutants`` at every run, and none is kept in the repository.

A proof compares the reference and the mutated tile in a sequential
miter of every output in every cycle, from a start of zeros and under any
inputs, as sign-off's own prover does. Reset is one of those inputs, so
the proof covers every sequence that starts with a reset, but it says
nothing of a start from other values of the registers that reset leaves
alone. Flops behind a clock gate become
enable flops on ``core_clk`` with the gate's latch input as enable, which
is the gate's function for one clock. ABC's ``scorr`` (register
correspondence by induction) then reduces the miter, and ``dprove``
settles what is left. A proof counts only with ``UNSATISFIABLE`` or
``Networks are equivalent``, so a time-out or an undecided run fails. A
test claim builds the new tile bench (``tb/cgra_tile_tb.sv``) on the
mutated netlist and on the reference netlist, and holds when the test
fails on the first and passes on the second.

The tool lines of one proof were:

.. code-block:: text

   yosys -q -l miter.log -s formal/mutants/miter.ys
   yosys-abc -c "read_aiger miter.aig; strash; print_stats; scorr; print_stats; dprove -T 1200"

2. Result
=========

``make mutant-proofs`` ran in 969 s at 2 threads, on the files of the
commit that adds this record and from an empty ``build/mutants``, after
``make tile-unit-bench`` had passed its four tests on the RTL in 22 s. Its
lines were:

.. code-block:: text

   check_survivors: mutant   6 (all), context scan_en=0: claim equivalent holds: proved (433 s)
   check_survivors: mutant  11 (all), context none: claim caught:reset_reload holds: test reset_reload: fail on the mutant, pass on the reference (49 s)
   check_survivors: mutant  19 (all), context none: claim caught:stale_token holds: test stale_token: fail on the mutant, pass on the reference (52 s)
   check_survivors: mutant  29 (all), context mesh_east_valid_in=0,mesh_east_flit_in=0: claim equivalent holds: proved (294 s)
   check_survivors: mutant  97 (control), context none: claim differs:reload_series holds: test reload_series: pass on the mutant, pass on the reference; figures FIGURE reload_1_cycles 10 FIGURE reload_2_cycles 12 FIGURE reload_3_cycles 12 against FIGURE reload_1_cycles 10 FIGURE reload_2_cycles 10 FIGURE reload_3_cycles 10 (45 s)
   check_survivors: mutant  98 (control), context none: claim caught:short_packet holds: test short_packet: fail on the mutant, pass on the reference (47 s)
   check_survivors: 6 of 6 claims hold

Each proof miter has 16,370 latches and about 170,000 AND nodes after
``strash``, and ``scorr`` reduces both to a constant:

.. code-block:: text

   miter : i/o =  161/    1  lat =16370  and = 170001  lev = 34
   miter : i/o =  161/    1  lat =    0  and =      0  lev =  0
   The network has no latches. Running CEC.
   UNSATISFIABLE  Time =     0.01 sec

The answer for each survivor is given below, with whether the change can
reach the array's ports.

======  ==========================  =========================================================
Number  Answer                      Array's ports
======  ==========================  =========================================================
6       proved with ``scan_en`` 0   only with ``scan_en`` 1, whose RTL function is not
                                    specified (the chains are stitched after placement)
11      test ``reset_reload``       not reachable (below)
19      test ``stale_token``        only with a configuration that breaks a rule of
                                    section 7 of the interface specification
29      proved with the east input  not reachable: tile (1,1) has its east input tied
        tied
97      test ``reload_series``      reachable as reload time, which section 4.8 of the
                                    interface specification now gives (run M2)
98      test ``short_packet``       not reachable (below)
======  ==========================  =========================================================

Mutant 6 changes only the clock gate's test enable, so the tile is proved
equivalent when ``scan_en`` is 0, as the ``func`` mode holds it. With
``scan_en`` at 1 the gate of that one queue entry would stay closed during
shift, which the scan shift simulation of a netlist would see, but the
RTL has no chains and no bench gives ``scan_en`` 1. That case was not run.

Mutant 11 lets ``sideband_reload_done`` follow the configuration unit's
``reload_done`` while the tile is in reset. When ``reload_done`` is 1 in
the first cycle of the tile's registered reset, the mutant shows it as a
pulse one cycle later, although section 2.2 of the interface
specification has the tile's state reset from the second edge that
samples ``core_rst_n`` low. The test asserts
reset at every offset around a switch reload and failed at offset 4:

.. code-block:: text

   BENCH ERROR at cycle 138: 2.2: sideband_reload_done is 1 in reset (offset 4)

In the array, the pulse comes two cycles after the row register's
``tile_rst_n`` falls, and that register's ``reload_done``, the only reader,
is held in reset by the same ``tile_rst_n`` for at least 20 ns, so the
pulse never passes it.

Mutant 19 lets PE 3 fire on a token of any tag from its own result input.
The test routes PE 3's result back to itself so that a token of tag 0 stays
queued, loads an empty program with tag 0 and then a program that passes
input 7 east with tag 1. The reference keeps the token (section 7, a
token left queued by a reload stays queued) and the mutant fires on it:

.. code-block:: text

   BENCH ERROR at cycle 140: 4.6: PE 3 fired on a token of tag 0 in epoch 1
   BENCH ERROR at cycle 140: rule 7: the token of tag 0 left the queue of PE 3

From the array's ports the same sequence needs a reload that leaves a
queued token, which the array bench's configuration generator rejects.
No array-level test was written.

Mutant 29 changes the merge term of the east input at the west output.
With ``mesh_east_valid_in`` and ``mesh_east_flit_in`` at 0, as
``cgra_array`` ties them for every column 1 tile, the east buffer stays
empty and the tile is proved equivalent, so the array with the mutant in
tile (1,1) is equivalent to the array without it. A column 0 tile has a
live east input, and there the mutant would need a test.

Mutant 97 leaves ``slot_index`` at 6 after a PE reload, one past the last
slot at ``INSTR_DEPTH`` 6, so every later PE reload of the tile writes the
two codes 6 and 7 (no slot) before slots 0 to 5 and takes 2 more cycles.
The test loads three empty programs into PE 0. Both designs pass, with 10,
10 and 10 cycles from the final flit to ``sideband_reload_done`` on the
reference and 10, 12 and 12 on the mutant. The interface specification
gave no reload time in M1, so no test from it could catch the mutant.
Run M2 (section 5) answers it.

Mutant 98 drops the error of a header that ends a packet for a PE or the
switch. Section 4.8 of the interface specification requires
``sideband_error`` for such a packet, and the test failed on it:

.. code-block:: text

   BENCH ERROR at cycle 52: 4.8: a header alone for target 0 did not set sideband_error

It cannot reach the array's ports, because the ingress sets ``last`` on
the final flit of each packet from the length that its target needs
(section 6.2), and a column 0 tile passes column 1 packets on with the
same framing.

3. The checks on false claims
=============================

``make mutant-proofs-case`` runs the same checks on
``tests/cases/mutant_proofs/false_claims.tsv``, which claims that mutant
98 is equivalent with no context and that the packet length test catches
mutant 97. Both claims must fail, and the target fails otherwise. It ran
in 399 s after the run above:

.. code-block:: text

   check_survivors: mutant  98 (control), context none: claim equivalent FAILS: counterexample in frame 4 (309 s)
   check_survivors: mutant  97 (control), context none: claim caught:short_packet FAILS: test short_packet: pass on the mutant, pass on the reference (51 s)
   mutant-proofs-case: all 2 false claims rejected, as they must be

For mutant 98, ``scorr`` left 2,656 latches and ``dprove`` found the
counterexample by bounded search:

.. code-block:: text

   miter : i/o =  162/    1  lat = 2656  and =  23705  lev = 34
   Output 0 of miter "miter" was asserted in frame 4. Time =     0.01 sec
   Networks are not equivalent.

The first version of the target read a count of zero from ``grep -c`` as
a failed command and stopped before its verdict. The count now ends in
``|| true``.

4. Not run
==========

The array bench was not changed, so sign-off's tile draw still counts the
six survivors. The new tile bench is not a sign-off bench and does not run
in CI. No proof was tried at the array's level, and the arguments above
for mutants 11, 19 and 98 at the array's ports rest on the RTL and the
specification.

5. M2: reload time
==================

Section 4.8 of the interface specification now gives the time of a PE
reload whose target has already drained: with cycle 0 the cycle in which
the final flit is on ``mesh_west_flit_in``, ``sideband_reload_done`` is 1
in cycle D + 5 (11 at D = 6), for the first packet after reset and every
later one. The test ``reload_series`` of the tile bench checks this on
each of its three reloads of an idle PE 0, and the claim for mutant 97 in
``formal/mutants/survivors.tsv`` is now ``caught:reload_series``. The
figures count from cycle 0, so they read one more than the cycle counts
of M1.

``make tile-unit-bench`` passed its four tests on the RTL in 17 s.
``make mutant-proofs`` then ran from the tile JSON of M1 in about 900 s
at 2 threads, and every claim held:

.. code-block:: text

   check_survivors: mutant   6 (all), context scan_en=0: claim equivalent holds: proved (426 s)
   check_survivors: mutant  11 (all), context none: claim caught:reset_reload holds: test reset_reload: fail on the mutant, pass on the reference (54 s)
   check_survivors: mutant  19 (all), context none: claim caught:stale_token holds: test stale_token: fail on the mutant, pass on the reference (62 s)
   check_survivors: mutant  29 (all), context mesh_east_valid_in=0,mesh_east_flit_in=0: claim equivalent holds: proved (319 s)
   check_survivors: mutant  97 (control), context none: claim caught:reload_series holds: test reload_series: fail on the mutant, pass on the reference (55 s)
   check_survivors: mutant  98 (control), context none: claim caught:short_packet holds: test short_packet: fail on the mutant, pass on the reference (56 s)
   check_survivors: 6 of 6 claims hold

The mutant's bench log:

.. code-block:: text

   FIGURE reload_1_cycles 11
   FIGURE reload_2_cycles 13
   BENCH ERROR at cycle 57: 4.8: reload 2 of an idle PE 0 pulsed sideband_reload_done in cycle 13, not 11
   FIGURE reload_3_cycles 13
   BENCH ERROR at cycle 83: 4.8: reload 3 of an idle PE 0 pulsed sideband_reload_done in cycle 13, not 11
   BENCH FAIL: 2 checks failed in test reload_series

``make mutant-proofs-case`` rejected both false claims again (mutant 98
with a counterexample in frame 4 after 352 s, mutant 97 under
``short_packet`` in 44 s). The reload time is checked only for a target
that has drained before its final flit, and at D = 6, the depth that the
bench is built with. The time of a reload that waits for drain is not
given, and no bench checks it. The array bench was not changed, so
sign-off's tile draw still counts six survivors. Sign-off 1.6d (tile run
S22) names the same six, with the two control survivors numbered 96 and
97 (97 and 98 here) and survivor 6 named by the first name of its
``scan_en`` net.

6. M3: the RTL of the configuration register
============================================

On the RTL of commit ``2d2843c`` (configuration register on the west input,
east credit reserve, queue rule from each header), sign-off's tile draw
(``signoff run signoff/tile.toml --only mutants,bench,coverage -j 4``,
1,354 s for the mutants) catches 27 of 30 mutants over all modules and 18
of 20 in control logic by the design's own bench. Mutant 29 of M1 is no
longer among the survivors. The others are drawn again under new numbers,
as listed below, and ``formal/mutants/survivors.tsv`` and the false claims
of ``tests/cases/mutant_proofs/false_claims.tsv`` follow them.

======  =======  ========================================  =======================
Number  Draw     Change                                    M1 number
======  =======  ========================================  =======================
6       all      ``clock_gate.sv:17``, as in M1            6
11      all      ``cgra_tile.sv:282``, as in M1            11
20      all      ``cgra_pe.sv:225``, as mutant 19 of M1    19
96      control  ``cgra_config.sv:188``, as mutant 97      97
97      control  ``cgra_config.sv:298``, as mutant 98      98
======  =======  ========================================  =======================

``make mutant-proofs`` held every claim, at 3 threads:

.. code-block:: text

   check_survivors: mutant   6 (all), context scan_en=0: claim equivalent holds: proved (554 s)
   check_survivors: mutant  11 (all), context none: claim caught:reset_reload holds: test reset_reload: fail on the mutant, pass on the reference (54 s)
   check_survivors: mutant  20 (all), context none: claim caught:stale_token holds: test stale_token: fail on the mutant, pass on the reference (52 s)
   check_survivors: mutant  96 (control), context none: claim caught:reload_series holds: test reload_series: fail on the mutant, pass on the reference (50 s)
   check_survivors: mutant  97 (control), context none: claim caught:short_packet holds: test short_packet: fail on the mutant, pass on the reference (57 s)
   check_survivors: 5 of 5 claims hold

``make mutant-proofs-case`` rejected both false claims (mutant 97 with a
counterexample in frame 4 after 406 s, mutant 96 under ``short_packet`` in
60 s). The array's draw was not run on this RTL outside sign-off.
