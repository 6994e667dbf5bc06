.. ===========================================================================
.. protocol_model.rst : Murphi models of the link and reload protocol
.. ===========================================================================

=======================================
Imperatriz-CGRA protocol models
=======================================

1. Design
=========

The ordering rules of the mesh link, the epoch merge and the reload sequence
are checked by two explicit-state Murphi models, verified with Rumur. The
message model (``model/cgra_protocol.m``) follows flits, end tokens and
configuration packets through a row of two tiles and checks the reload
sequence against running traffic. The cycle model
(``model/cgra_switch_cycle.m``) follows one switch cycle by cycle with its
input buffers, crossbar grant, epoch merge and credit return. Both are
written against the interface specification, sections 3.2, 4.2 to 4.8, 6.2
and 6.3, and both carry the amended rules of section 6.

``make model`` generates each verifier with ``--threads 4``, compiles it
with ``-O2 -mcx16`` and runs it. A run fails on any error, on a missing
summary line and after 300 s. ``make model-faults`` turns one rule switch at
a time in a copy of a model and fails unless the verifier then reports the
expected error. Neither target runs in CI.

Every epoch is held in the models as its true count, and the modelled
hardware sees only the count modulo 4. The checks compare true counts, so a
tag that wraps into a live epoch shows up as an ordering or live-tag error.
Fields that hold nothing (empty buffer entries, an idle configuration store)
are undefined, so that idle states are not told apart by stale contents.

2. Message model
================

2.1 Configuration
-----------------

The model holds one row at the size of the plan: two tiles, one PE each,
2-entry input buffers with 2 credits, 2-entry operand queues and five
epochs, so that epoch 4 reuses tag 0. Its configuration is given below.

=========================  ===================================================
Item                       Setting
=========================  ===================================================
ingress lane               feeds the west input of tile 0
tile 0 west through mask   east output and PE operand port (multicast)
tile 1 west through mask   PE operand port
PE program                 one PASS slot on the west input, result routed east
north inputs               tied, through mask 0
tile 1 east output         egress, which drains at will
data words                 0 or 1 per epoch, chosen by the ingress
PE packet                  header and 2 payload flits
switch packet              header and 1 payload flit
=========================  ===================================================

The link into tile 1 therefore carries two producers, the ingress data passed
through tile 0 and the results of PE 0, merged by the east output of tile 0.

The stream scripts are listed below. Each start state runs one of them.

========  ======================================  ============================
Scenario  Stream                                  Case
========  ======================================  ============================
0         D0, set {tile 1 PE}, D1 to D4           reload over a merged link
1         D0, set {tile 1 PE, tile 1 PE}, D1..D4  second packet behind first
2         D0, set {tile 1 PE, tile 0 PE}, D1..D4  reloads of both tiles
3         D0, set {tile 0 PE}, D1, set {tile 1    two reload sets, switch
          switch}, D2 to D4                       target
========  ======================================  ============================

2.2 Rules
---------

The model contains the credit link with its output register and returning
credits, the crossbar grant with multicast and the merge rule of section 4.4,
the PE with its queue, one pipeline stage, result path, end pending state
and hold, the configuration unit with its store, drain test, write and
reload-done, and the ingress with the ordering rules of section 6.2 and the
release of section 6.3. Every move is atomic and any enabled move may come
next, so every order of arrival is explored.

A message that the receiving state does not expect is an error: a flit into
a full buffer, a configuration flit while the store holds a packet, a payload
flit without a header and a configuration flit at the egress.

2.3 Properties
--------------

The properties checked by the message model are listed below.

=====================================  =========================================
Property                               Check
=====================================  =========================================
epoch order at every output            every flit leaving an east output has the
                                       output's epoch, and one end token ends it
epoch order at every operand port      same, against the PE's epoch and pending
                                       state
one epoch per firing                   the operand's epoch equals the PE's
result tag                             the result takes the PE's epoch
no old operand on a new program        operand epoch not below the program's
drain before write                     at the write, no old flit or old work is
                                       anywhere upstream of the target, and the
                                       target's epoch is the new one
no token lost or duplicated            the egress counts twice the words of
                                       each epoch, then exactly one end token
at most two tags live                  over buffers, registers, queues, pipeline
                                       and pending PEs
credits                                credits, returning credits, register and
                                       buffer add up to 2 on every link
deadlock                               liveness: from every state a quiescent
                                       state is reachable (stream done, every
                                       epoch at the egress, no reload open)
=====================================  =========================================

3. Cycle model
==============

3.1 Configuration
-----------------

The cycle model holds one switch. Two senders stand for two ingress lanes of
one stream, so a lane that falls behind still holds the end token of every
epoch in between. Its configuration is given below.

========================  ====================================================
Item                      Setting
========================  ====================================================
west input (3)            2-entry buffer, multicast to east output and PE port
south input (2)           2-entry buffer, to the east output
PE (input and output 4)   one queue of 2, one pipeline stage, result register
north and east inputs     tied
east output (1)           output register, 2 credits, receiver buffer of 2
data words                0 or 1 per sender and epoch
epochs                    5
========================  ====================================================

The east output therefore merges three sources. Each rule of the model is one
``core_clk`` cycle, chosen by what each sender sends, whether the receiver
drains and whether the PE may act. Every value read in a cycle is the value
at its start.

3.2 Timing
----------

The cycle model keeps the credit loop of section 3.2 exactly, as listed
below, with cycle 0 the first cycle in which the flit is on the wire.

=======  ====================================================================
Cycle    Event in the model
=======  ====================================================================
-1       grant at the output reads credits, E(i), taken flags and PE ready;
         the credit count falls by one
0        flit in the output register; written into the receiver buffer at
         the end of the cycle
1        flit at the buffer head and can be granted; if it leaves, E(i) and
         the credit register change at the end of the cycle
2        credit register drives ``credit``; the sender's count rises at the
         end of the cycle
3        the returned credit can be used
=======  ====================================================================

PE ready comes from registers only, so a queue entry freed by a firing is
seen one cycle later. No other bypass is modelled. The tile's live tags are
reported through one register, one cycle behind the state.

3.3 Properties
--------------

The cycle model checks epoch order at the east output, the operand port and
the receiver, one epoch per firing, the token count per epoch at the
receiver (twice the west words plus the south words), at most two tags live,
no flit into a full buffer, exact credit accounting on both links and the
same liveness property.

4. Results
==========

The runs of ``make model`` on the shared machine, with 4 verifier threads,
are given below. State counts of passing runs repeat, and run times vary
with machine load by about 20%.

==================  ===========  ============  =============  ======
Model               States       Rules fired   Time           Result
==================  ===========  ============  =============  ======
cgra_protocol       1,416,341    7,367,227     103 to 124 s   pass
cgra_switch_cycle   256,542      1,254,736     192 to 194 s   pass
==================  ===========  ============  =============  ======

Of each time, the liveness proof takes about three quarters. ``make
model-faults`` takes about six minutes in all.

5. Broken rules
===============

Each rule switch below removes or changes one rule. ``make model-faults``
runs each variant and passes only when the verifier reports the error
listed. The first three rows restore rules as first written in the
interface specification (section 6).

=========================  ====================  =================================
Switch (model)             Error reported        Counterexample
=========================  ====================  =================================
END_TOKEN_WAITS false      flit leaves an        6.1, trace in both models
(both)                     output out of epoch
                           order
LIVE_IDLE_CUR true         at most two tags      6.2
(message)                  live
LANE_HOLDS_SENT false      at most two tags      6.3
(cycle)                    live
BREAK_MERGE (message)      out of epoch order    every end token is forwarded,
                                                 so tile 0 east sends the west
                                                 and the PE 0 end tokens of
                                                 epoch 0 (merged streams)
BREAK_HEADER (message)     configuration flit    scenario 1, the second header
                           while a packet is     for tile 1 arrives while the
                           held                  first packet waits for drain
BREAK_LIVE_TAG (message)   at most two tags      the ingress sends a word of
                           live                  epoch 2 while the end token of
                                                 epoch 0 is on its way to the
                                                 egress
BREAK_DRAIN_PIPE           reload before the     scenario 3, PE 0 is rewritten
(message)                  old epoch has         while its end token of epoch 0
                           drained               is still in its result path
BREAK_STORE (message)      liveness violated     see below
BREAK_TIED (message)       liveness violated     the expect mask names a tied
                                                 north input, so the reload
                                                 never completes
BREAK_CREDIT (cycle)       credits match         the credit is returned when
                           buffer space          the flit is written
BREAK_STALE (cycle)        out of epoch order    see below
=========================  ====================  =================================

BREAK_STORE lets a header wait at its buffer head until the target has
drained, instead of being stored whole. The header for tile 1 leaves tile 0
east ahead of the epoch-0 results of PE 0, because configuration flits are
exempt from the epoch rule. At the head of tile 1's west buffer it then
blocks the merged end token of epoch 0 that PE 1 needs to drain, so the
reload never completes.

BREAK_STALE reads E(i) one cycle late in the merge rule. In the trace, the
west end token of epoch 0 leaves the west input in cycle 7 and the PE's end
token of epoch 0 reaches the east output in cycle 8. The stale E(west) still
equals 0 while the west taken flag is already cleared, so the PE's end token
is taken as not last, and the merged end token of epoch 0 is never sent. The
south data flit of epoch 1 then leaves in epoch 0. E(i) and the taken flags
must therefore be read from the same cycle.

6. Findings
===========

6.1 End token overtakes a source an epoch behind
------------------------------------------------

The merge rule of section 4.4 holds back data flits of tag t while a source
of the output has E(j) = t-1, but not end tokens. A source with an empty
epoch can then send its end tokens of t and t+1 back to back, and the second
is found to be the last one because every other source has E(j) different
from t+1.

The cycle model's trace is as follows. In cycle 1 the west sender sends a
data flit of epoch 0 and the south sender an end token of epoch 0. In cycle
3 the south end token is taken by the east output as not last, so E(south)
becomes 1, and the south sender sends its end token of epoch 1. In cycle 4
the east output sends the west data flit. In cycle 5 the south end token of
epoch 1 is at the south head. The west input and the PE both have E = 0,
which differs from 1, so the token is taken as last and the east output sends
an end token of epoch 1 while the west input and the PE are still in epoch 0.

The message model finds the same fault with the two producers of the link
into tile 1. The lane sends end tokens of epochs 1 and 2 with no data. The
west end token of epoch 1 is taken by the east output of tile 0 as not last
and by PE 0, so E(west) becomes 2 while PE 0 is still in epoch 1. The west
end token of epoch 2 is then taken as last, and the east output of tile 0
sends an end token of epoch 2 before the merged end token of epoch 1.

The models use this rule: an end token of tag t, like a data flit, may be
taken by output o only if no input j in S(o) has E(j) = t-1.

6.2 Idle PE ahead makes a third live tag
----------------------------------------

Section 4.9 counts the cur of every active PE as live. A PE that has ended
epoch t holds cur = t+1 and no token, while tokens of t-1 and t are still on
their way elsewhere, so three tags are live and the controller of section
6.3 raises the array error in normal operation.

The message model's trace (scenario 3) is as follows. The lane sends the end
token of epoch 0 and the reload packet of PE 0. PE 0 ends epoch 0, and its
end token goes east as the merged end token, so tag 0 is on the link into
tile 1. The reload is written and released, and the lane sends the end token
of epoch 1, which PE 0 takes while the east output has not yet taken it. PE 0
ends epoch 1 and holds cur = 2. Tags 0 (on the link), 1 (in the west buffer
and the result path of PE 0) and 2 (cur of PE 0) are live.

The models use this rule: the cur of a PE counts as live only while its end
token is pending. A PE with no pending end token and no work owes nothing to
its epoch, since every token it still needs is counted where it is.

6.3 Flit missing from every live report
---------------------------------------

The tile reports its live tags through a register, one cycle behind its
state. A flit that has left an ingress lane's output register and entered a
tile buffer is in neither report for that cycle. Section 6.3 does not say
what an ingress lane reports, and if it reports only what it holds, another
lane can send a flit of epoch E+2 in that window.

The cycle model's trace is as follows. In cycle 1 the south lane sends the
end token of epoch 0, which leaves the south buffer in cycle 3. In cycle 3
the west lane sends its end token of epoch 0, and in cycle 4 the south lane
sends its end token of epoch 1. In cycle 5 the west end token is in the west
buffer, but the tile report still shows cycle 4, when the token was in the
lane's output register and the south buffer was already empty. Tag 0 is
reported dead, the south lane sends a data flit of epoch 2, and tags 0, 1
and 2 are live.

The cycle model uses this rule: an ingress lane counts as live every flit it
holds, which includes the end token of every epoch that the stream has
passed, and every flit it has sent until the report of the receiving tile
includes it. In the array that is the tile's register plus the controller's
register for the row, and every tile and lane report must reach the
controller with the same delay.

6.4 Decisions
-------------

The interface specification leaves the following points open. The models
take the choices below.

=====================================  =========================================
Point                                  Choice in the models
=====================================  =========================================
non-last end token at an output        counts as that output's one grant for
                                       the cycle
E(i) update                            at the end of the cycle in which the end
                                       token leaves, and read in the same cycle
                                       as the taken flags (section 5)
start of the hold (4.8 step 1)         when the final flit of the packet is
                                       stored
release                                releases every hold whose tag equals
                                       ``sideband_epoch`` modulo 4
configuration flits                    not counted as live tags
=====================================  =========================================

With the hold of section 4.8 step 1 removed, the message model reaches
exactly the same states, because the ingress alone keeps every new-epoch
flit away from a held target. The hold is kept as a second guard.

With the live-tag rule removed and the two-tag property dropped, the message
model found no ordering error in 6,484,049 states (551 s, not part of
``make model``). In this configuration the merge rule's backpressure keeps
the producers within two epochs, so the live-tag rule is shown to hold only
through the two-tag property.

7. Limits
=========

The models leave out the following, which the testbench must cover.

* Data values, operations and the accumulator. Every PE runs one PASS slot
  with one token operand, so operand pairing by input index, two-operand
  slots, discarded tokens and multi-slot programs are not modelled.
* Four PEs per tile, the rows and their north and south links, 5-entry
  buffers and the 10-flit PE payload. Buffers hold 2 flits and a PE packet
  has 2 payload flits.
* More than one data word per lane and epoch.
* Route changes by reload. Reloaded programs and through masks equal the old
  ones, so inactive PEs, a route union of 0 and headers for targets 5 to 7
  are not modelled.
* Reset, scan, the AXI4-Stream side and the egress beat packing. The egress
  is a sink that checks order per lane.
* In the message model, cycle timing and the delay of the live report. The
  live set is read at once there.
* In the cycle model, configuration flits, the hold and the reload, and the
  controller's row register, which adds delay to the report in the same way
  as the tile register that is modelled.
