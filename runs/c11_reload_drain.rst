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
empty build folder at eight threads.

4. Runs
=======

The figures of the stages reached are given below.

=====  ==========  ===========  ======  =======  ========  =======  ======  =================
Run    Commit      Stage        Time    Setup    Hold      Markers  Cells   State
=====  ==========  ===========  ======  =======  ========  =======  ======  =================
T23    fb25be4     tile route   5,876   +0.2     +28.1 SS  0        61,606  stopped in the ECO
=====  ==========  ===========  ======  =======  ========  =======  ======  =================
