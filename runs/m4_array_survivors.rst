.. ===========================================================================
.. m4_array_survivors.rst : tests for the array's mutant survivors
.. ===========================================================================

=================================================
M4: tests for the array's mutant survivors 22, 28
=================================================

1. Setting
==========

Sign-off's mutant check on the array (S56, run C13) caught 28 of 30
mutants over all modules. A local CI run at commit ``0f292c2``
(``signoff run signoff/array.toml --only mutants -j 6``, 5,107 s) drew the
same mutants and left the same two survivors:

.. code-block:: text

   22,all,survived,,"rtl/cgra_switch.sv:398: g_row[2].g_col[0].u_tile.u_switch.end_wait[27] stuck at 0
     in 'end_wait[o] & tag_select', in the logic of g_row[2].g_col[0].u_tile.u_switch.g_request[2].g_buffer.slot_request"
   28,all,survived,,"rtl/cgra_switch.sv:448: g_row[3].g_col[0].u_tile.u_switch.absorb[3] inverted
     in 'head_end[i] & absorb[i][o]', in the logic of g_row[3].g_col[0].u_tile.u_switch.g_mux[3].sending"

Survivor 22 lets an end token of tag 3 from the south input of tile
(2,0) pass PE 2's operand port while a reloaded PE still holds that port
for its kept results (interface specification, section 4.4). No bench
run held a PE operand port, and none reached tag 3 with a held output.
Survivor 28 inverts the merge term of the north input at the west output
of tile (3,0), which is tied. It changes only whether an end token from
the north input is sent there, and so uses a credit of that output, which
no legal configuration routes to (section 7).

The same CI run took 5,213 s in all, 5,100 of them in the three builds of
the reload testbench, whose C++ took about 70 minutes each.

2. Changes
==========

The reload testbench starts each test from an initial block of its own.
Verilator inlines every task into its caller, and the single dispatch of
all tests had made one coroutine of 242,414 lines of C++. Split by test,
the largest is 26,075 lines, and the bench builds in 270 to 380 s at four
jobs, where it took about 50 minutes before. The runs are unchanged, and
all 36 pass at ``INSTR_DEPTH`` 6 and 10.

``held_operand_port`` routes a generator in tile (r,0) east and to one of
its PEs 2 and 3, which pass the values south, with the end tokens from
the west or the south input. Four sets, each under a held egress, move
the generator to the other PE, so that PE 2's port is held for tags 1 and
3 and PE 3's for tags 2 and 0. Seed 5 puts it in tile (2,0) with the end
tokens from the south input.

``tied_output`` breaks the rule of section 7 on purpose: tile (r,0)
passes its north input east and to its tied west output. The output sends
five flits on its credits from reset, the sixth waits, and no flit of the
next epoch passes the east output. The configuration generator must
report the broken rule. Section 7 of the interface specification now
gives that outcome in full.

3. Result
=========

Each test was built against the mutated array that the CI run wrote
(its ``mutated.v`` with the run's own build command, the testbench file
replaced) and run with ``+signoff_mutant`` set.

=======  ============================  ==============  ==============
Mutant   Run                           On the mutant   Without mutant
=======  ============================  ==============  ==============
22       ``held_operand_port`` seed 5  BENCH FAIL      BENCH PASS
22       ``held_operand_port`` seed 2  BENCH PASS      BENCH PASS
22       ``tied_output`` seed 2        BENCH PASS      BENCH PASS
28       ``tied_output`` seed 2        BENCH FAIL      BENCH PASS
28       ``tied_output`` seed 1        BENCH PASS      BENCH PASS
28       ``held_operand_port`` seed 5  BENCH PASS      BENCH PASS
=======  ============================  ==============  ==============

On mutant 22 the end tokens of epoch 4 never reach the egress:

.. code-block:: text

   BENCH FAIL: held_operand_port: epochs after the sets: no end token on any egress lane for 4000 cycles,
     the lanes show 4 4 4 4 of 5 end tokens, 0 beats wait at the ingress with s_axis_tready 1

On mutant 28 the north input of tile (3,0) leaves epoch 1, and lane 3
carries the words of epoch 2. Seed 1 puts the test in row 2, away from
the mutant.

A copy of the RTL that ignores the same bit at the south input's
request in every tile fails seeds 3, 4, 5, 9, 10 and 11 (the south
variants) and passes the six west variants, as it must. Both new runs
are in the reload bench list of both sign-off configurations. Run C14's
sign-offs ran at commit ``8d9c126``, with ``held_operand_port`` and
without ``tied_output``, and the array's draw caught 29 of 30 there,
survivor 28 being the one left. The mutant step of a local CI run at
commit ``80c8d61``, with both tests (``--only mutants``, 659 s), leaves
no survivor: 48 mutants caught by a failed run and 2 by a hang, and 4
replaced because a proof shows them equivalent. No full sign-off has run with both tests.
