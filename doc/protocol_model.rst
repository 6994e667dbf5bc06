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
sequence against running traffic. Its scenarios include a generator in
column 0 that runs ahead into the epoch of an open reload set and is itself
a target of that set, a reload whose new program no longer names an output
of the old one while a result of the old program is still queued, and a
ring of one PE that a reload opens. The cycle model
(``model/cgra_switch_cycle.m``) follows one switch cycle by cycle with its
input buffers, crossbar grant, epoch merge and credit return, and in its
reload run the held output and the registered end-token wait of a PE that
is reloaded with a result still queued. Both are written against the
interface specification, sections 3.2, 4.2 to 4.8, 6.2, 6.3 and 7, and both
contain the rules that section 6 shows to be needed.

``make model`` makes four verifier runs. The message model is verified in
two parts, scenarios 0 to 6 and scenarios 7 to 11, and the cycle model
without and with its reload, because each model in one run came too close
to the 300 s limit or passed it. Each run is a copy of its model with the
part's switches turned, generated with ``--threads 4``, compiled with
``-O2 -mcx16`` and run. A run fails on any error, on a missing summary line
and after 300 s. ``make model-faults`` runs each variant of section 5 in a
copy of its model with the variant's switches turned, and fails unless the
verifier then reports the expected error. Neither target runs in CI.

Every epoch is held in the models as its true count, and the modelled
hardware sees only the count modulo 4. The checks compare true counts, so a
tag that wraps into a live epoch shows up as an ordering or live-tag error.
Fields that hold nothing (empty buffer entries, an idle configuration store,
the route of a result path that holds an end token) are undefined, so that
idle states are not told apart by stale contents.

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
tile 1 west through mask   PE operand port, or east output in scenario 9
PE program                 one PASS slot on the west input, result routed east
PE 0 in scenarios 4 to 11  one slot with no token operand (generator), result
                           routed east
PE 0 in scenario 10        after its reload, one PASS slot on the west input
                           with no route
PE 0 in scenario 11        before its reload, results routed east and to its
                           own operand port
PE 1 in scenario 9         inactive, before and after its reload
other reloads              write the program that was there
PE result path             one flit
north inputs               tied, through mask 0
tile 1 east output         egress, which drains at will
data words                 0 or 1 per epoch in scenarios 0 to 3, none in
                           scenarios 4 to 11
generator results          up to 3 in epoch 1 (4 in scenarios 7 and 8), up
                           to 1 in every other epoch
PE packet                  header and 2 payload flits
switch packet              header and 1 payload flit
=========================  ===================================================

The link into tile 1 therefore carries two producers, the ingress data passed
through tile 0 and the results of PE 0, merged by the east output of tile 0.
In scenarios 4 to 11 the west input of tile 0 carries only end tokens and
configuration flits, and PE 0 fires on its own whenever no end token is
pending. It ends each epoch on the lane's end token and goes on in the next,
so it makes results of the new epoch while a reload set is still open. The
3 results of epoch 1 are enough to fill the operand queue of PE 1 and stand
at the head of its west buffer. In scenarios 7 and 8, where PE 0 is itself a
target, a fourth result stays in the result path of PE 0 once the queue and
the one buffer entry that the east reserve leaves to data are full, so PE 0
can reach its drain with a result of the new epoch that its held consumer
does not take. In scenario 9 the results of PE 0 pass the inactive PE 1 on
their way to the egress.

In scenario 10 the reload of PE 0 takes it out of the source set of tile 0
east, which still carries the lane's end tokens, while a result of the old
program can still be in its result path. In scenario 11 PE 0 is in the
source set of its own operand port, so it can never end epoch 0 (a ring of
one), and the set that comes ahead of D0 opens the ring.

The stream scripts are listed below. Dk is epoch k of the lane, and every
set opens epoch 1, except the second set of scenario 3, which opens epoch 2,
and the set of scenario 11, which names epoch 0. Each start state runs one
of them. Scenarios 2 and 7 send the tile 0 packet of the set first, and
scenarios 8 and 9 send the tile 1 packet first.

========  ======================================  ============================
Scenario  Stream                                  Case
========  ======================================  ============================
0         D0, set {tile 1 PE}, D1 to D4           reload over a merged link
1         D0, set {tile 1 PE, tile 1 PE}, D1..D4  second packet behind first
2         D0, set {tile 0 PE, tile 1 PE}, D1..D4  reloads of both tiles
3         D0, set {tile 0 PE}, D1, set {tile 1    two reload sets, switch
          switch}, D2 to D4                       target
4         D0, set {tile 1 PE}, D1 to D4           generator ahead of the set
5         D0, set {tile 1 PE, tile 1 PE}, D1..D4  generator, second packet
6         D0, set {tile 1 switch}, D1 to D4       generator, switch target
7         D0, set {tile 0 PE, tile 1 PE}, D1..D4  generator is a target,
                                                  column 0 first
8         D0, set {tile 1 PE, tile 0 PE}, D1..D4  generator is a target,
                                                  column 1 first
9         D0, set {tile 1 PE, tile 0 PE}, D1..D4  generator is a target,
                                                  column 1 first, its results
                                                  pass tile 1
10        D0, set {tile 0 PE}, D1 to D4           generator is a target, new
                                                  program drops east
11        set {tile 0 PE}, D0 to D4               ring of one opened, new
                                                  program drops the PE's own
                                                  port
========  ======================================  ============================

2.2 Rules
---------

The model contains the credit link with its output register and returning
credits, the configuration register and the east reserve of section 4.5,
the crossbar grant with multicast and the merge rule of section 4.4, the PE
with its queue, one pipeline stage, result path, end pending state and
hold, the configuration unit with its store, drain test, write and
reload-done, and the ingress with the ordering rules of section 6.2 and the
release of section 6.3. Every move is atomic and any enabled move may come
next, so every order of arrival is explored.

A PE fires only while its pipeline stage and its result path are both
empty. This is the room rule of section 4.6 for a result path of one flit,
and it keeps a firing from ever waiting in the pipeline. The drain of a PE
target waits for cur = n, an empty pipeline stage and no flit of tag n-1 in
the result path, which holds once the PE's end token of epoch n-1 has left.
A result of tag n can still be in the result path at the write. It is kept,
and it leaves by the route of the program that made it.

From the write the PE is in the source sets of its new program's outputs
only. An output of the kept result's route that the new program does not
name is held until the result has left, and while it is held, an end token
whose tag equals the PE's source epoch E(4+p) waits at that output. It is
neither taken nor merged, so that the output cannot close epoch n ahead of
the kept result. End tokens of other tags pass. The RTL clears the hold one
cycle after the result has left, which only delays those end tokens, so the
model clears it in the move in which the result leaves. A PE end token
whose route union is 0 is counted in E(4+p) at once and not sent.

A data token on an operand port input that no slot names (the PE's own
results in scenario 11) is discarded, except under a reload hold, when the
port is not ready for it, because a slot write could still name that input.

A configuration flit of a packet for the tile (a header with column 0, and
the payload flits that follow it) is written at the west link into a
one-flit register beside the west buffer, and the configuration unit takes
it from there in a later move. A packet for column 1 goes through the west
buffer of tile 0 and leaves east with its column cleared. The register
holds the flit's credit until the unit takes the flit. The unit takes one
flit in every cycle in the hardware, so the register is never full when the
next flit arrives, and in the model the link waits for the unit's move
instead.

From the move after tile 0 forwards a header for column 1 until the release
of that header's epoch, its east output sends data flits and end tokens
only while it holds 2 credits, and configuration flits need one. Tile 0
therefore always gets a credit back for the next configuration flit, which
then passes any data flit that waits in the west buffer of tile 1 for a
held target.

The reload hold starts with the move that takes the header, which stands for
the cycle after the header is taken (section 4.8 step 1). A held PE neither
fires nor ends an epoch while its cur equals the new epoch, and a held switch
lets no data flit or end token of the new tag leave its west input. An
inactive PE takes no token, counts as drained and has its cur set to the
new epoch by the write.

The ingress sends a header only once the target tile has applied its
previous packet. It sends no data flit or header of epoch E while tag E-2 is
live, and no end token of epoch E while tag E-1 is live. The cur of an
active PE counts as live while its end token is pending, and the cur of a
generator counts always.

A message that the receiving state does not expect is an error: a flit into
a full buffer, a configuration flit while the store holds a packet, a payload
flit without a header, a data token from the west input at the operand port
of a generator and a configuration flit at the egress.

2.3 Properties
--------------

The properties checked by the message model are listed below.

=====================================  =========================================
Property                               Check
=====================================  =========================================
epoch order at every output            every flit leaving an east output has the
                                       output's epoch, and one end token ends it
epoch order at every operand port      same, against the PE's epoch and pending
                                       state, for discarded tokens too
one epoch per firing                   the operand's epoch equals the PE's
result tag                             the result takes the PE's epoch
no old operand on a new program        operand epoch not below the program's
drain before write                     at the write of an active PE, no flit
                                       or work of an older epoch is in the
                                       target or anywhere upstream of it,
                                       and the target's epoch is the new one
no token lost or duplicated            the egress counts twice the words of
                                       each epoch plus every generator result,
                                       kept ones included, then exactly one
                                       end token
old results before new                 where a result leaves its PE, no result
                                       of the old program of an epoch follows
                                       one of the new program
at most two tags live                  over buffers, registers, queues, pipeline,
                                       pending PEs and the generator's cur
credits                                credits, returning credits, output
                                       register, buffer and configuration
                                       register add up to 2 on every link
deadlock                               liveness: from every state a quiescent
                                       state is reachable (stream done, every
                                       epoch at the egress, no reload open,
                                       buffers and configuration registers
                                       empty)
=====================================  =========================================

Every result of the generator passes PE 1 or tile 1 to the egress, so a
result of epoch n that a reload target loses fails the count of that epoch.
A result is marked at the result path with the program that made it. Links
and buffers are first in first out, so the order in which results leave a
PE is the order in which their consumer sees them (section 4.8).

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
epochs                    5, or 3 in the reload run
reload run (RELOAD true)  PE rewritten in epoch 1 with one PASS slot on the
                          west input and no route
========================  ====================================================

The east output therefore merges three sources. Each rule of the model is one
``core_clk`` cycle, chosen by what each sender sends, whether the receiver
drains and whether the PE may act. Every value read in a cycle is the value
at its start.

In the reload run the senders may send data of epoch 1 at any time, as a
generator upstream can, but no end token of epoch 1 before the release. The
commit comes in the first cycle in which both senders have ended epoch 0 and
the PE has drained (cur = 1, empty pipeline stage, no flit of tag 0 in the
result register), and the PE is held in that cycle. The release is taken to
come with the commit, several cycles earlier than the controller and the
ingress allow, so that the end-token wait is checked at its tightest. From
the commit the PE is out of the source set of the east output, its queued
tokens are operands of the new program, and a result of tag 1 in its result
register still goes east.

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

The held output and the end-token wait of the reload run take the two
register stages of the RTL, as listed below, with cycle c the commit.

=======  ====================================================================
Cycle    Event in the model
=======  ====================================================================
c        commit; the PE loads its held output register from the result
         register and takes the new route union and E(4) = 1
c+1      held output register set; the switch loads ``end_wait`` for the
         tag E(4); a sender can decide to send its end token of epoch 1
c+2      ``end_wait`` set; the end token is in the sender's output register
c+3      the end token is at the buffer head and waits at the east output
=======  ====================================================================

The held output register clears in the cycle after the result has left,
and ``end_wait`` one cycle later. The wait is in place one cycle before the
earliest end token of epoch 1 can be granted. PE ready comes from
registers only, so a queue entry freed by a firing is seen one cycle later.
No other bypass is modelled. The tile's live tags are reported through one
register, one cycle behind the state.

3.3 Properties
--------------

The cycle model checks epoch order at the east output, the operand port and
the receiver, one epoch per firing, the token count per epoch at the
receiver (twice the west words plus the south words, less the west words
that the new program takes in the reload run), at most two tags live, no
flit into a full buffer, exact credit accounting on both links and the same
liveness property.

4. Results
==========

The runs of the models with every rule in place are given below. They were
made by ``make model`` with 4 verifier threads, twice, on a machine that
also ran other jobs. State counts repeat, and run times vary with the load
of the machine. A whole ``make model`` takes 474 s to 513 s with the
generation and compilation of the four verifiers, and ``make model-faults``
takes 910 s.

=======================  =========  ===========  ============  ======
Run                      States     Rules fired  Time          Result
=======================  =========  ===========  ============  ======
message, scenarios 0-6   1,293,620  6,368,000    77 to 82 s    pass
message, scenarios 7-11  2,153,639  11,466,390   117 to 126 s  pass
cycle                    256,542    1,254,736    145 to 187 s  pass
cycle, reload            130,853    605,276      63 to 73 s    pass
=======================  =========  ===========  ============  ======

The state counts of each scenario of the message model on its own are given
below, from runs with one verifier thread, four at a time. They add up to
the counts of the two parts, since the scenario is part of every state.

========  =======  =====  ======
Scenario  States   Time   Result
========  =======  =====  ======
0         125,663  12 s   pass
1         127,533  13 s   pass
2         168,341  18 s   pass
3         147,324  14 s   pass
4         243,302  27 s   pass
5         325,542  42 s   pass
6         155,915  16 s   pass
7         897,252  122 s  pass
8         950,012  135 s  pass
9         125,411  13 s   pass
10        122,404  13 s   pass
11        58,560   6 s    pass
========  =======  =====  ======

The search takes 22 s of the first part and 38 s of the second, and the
liveness proof the rest. Scenarios 7 and 8, whose generator is a target,
take more than half of the states. Keeping the result of the new epoch at
the write, and marking which program made each result, add about a third to
their states. In scenarios 0 to 3 the end-token rule of the ingress (section
6.4) removes more than half of the states, since without it those scenarios
reach 1,291,709 states instead of 568,861. The cycle model spends 23 s of
its run on the search, and its reload run 11 s.

5. Broken rules
===============

Each rule switch below removes or moves one rule, and the verifier must then
report the error listed. ``make model-faults`` runs every row, and the
report must contain the word that the row's entry in ``mk/model.mk`` names.

A run stops at its first error. A liveness error is found only after the
whole search, so its state count repeats. The count of a run that stops on
an invariant or an assertion varies with the timing of the threads, and so
can the scenario of its trace, which the last column names. A liveness trace
ends in a state from which no quiescent state can be reached, and the last
steps given for it in section 6 follow in every continuation. The traces of
section 6 come from runs with the start state fixed to one scenario and one
verifier thread.

The two rows of the message model that turn INGRESS_END_WAIT off as well run
scenarios 0 to 3 only (``SCENARIOS`` set to 4), because scenarios 4 to 11 can
fail first on the live-tag error of section 6.4. A row whose error is a hang
runs the part of the message model that holds a failing scenario, and the
second BREAK_DRAIN_NEW row runs scenario 7 alone, so that its hang comes
from the set that sends the column-0 packet first. The results for the
message model, from the last run of ``make model-faults``, are given below.

==========================  =====================  =========  =====  ============================
Switch                      Error reported         States     Time   Counterexample
==========================  =====================  =========  =====  ============================
CONFIG_BYPASS false,        liveness violated      1,263,842  78 s   6.5, scenario 6
scenarios 0 to 6
EAST_RESERVE false,         liveness violated      1,368,397  84 s   6.5, scenario 6
scenarios 0 to 6
BREAK_DRAIN_NEW,            liveness violated      1,905,733  104 s  6.6, scenario 8
scenarios 7 to 11
BREAK_DRAIN_NEW,            liveness violated      766,584    42 s   6.6, scenario 7
scenario 7
HELD_END_WAIT false         operand port out of    35,047     1 s    6.8, scenario 11
                            epoch order
DISCARD_AT_COMMIT           token lost             133,125    2 s    6.7, scenario 11
UNION_UNTIL_END,            liveness violated      2,174,595  122 s  6.9, scenario 11
scenarios 7 to 11
UNION_WHILE_QUEUED          flit leaves an output  943,618    15 s   6.9, scenario 10
                            out of epoch order
INGRESS_END_WAIT false      at most two tags live  84,742     2 s    6.4, scenario 11
END_TOKEN_WAITS false and   flit leaves an output  107,281    2 s    6.1, scenario 0
INGRESS_END_WAIT false      out of epoch order
LIVE_IDLE_CUR true and      at most two tags live  31,999     0 s    6.2, scenario 3
INGRESS_END_WAIT false
BREAK_MERGE                 flit leaves an output  835        0 s    scenario 3, every end token
                            out of epoch order                       is forwarded, so tile 0
                                                                     east sends the west and the
                                                                     PE 0 end tokens of epoch 0
BREAK_HEADER                configuration flit     197,667    3 s    scenario 1, the second
                            while a packet is                        header for tile 1 arrives
                            held                                     while the first packet
                                                                     waits for drain
BREAK_LIVE_TAG              at most two tags live  58,151     1 s    scenario 11, the ingress
                                                                     sends the end tokens of
                                                                     epochs 0, 1 and 2 back to
                                                                     back after the release
BREAK_DRAIN_PIPE            reload before the old  20,524     0 s    scenario 3, PE 0 is
                            epoch has drained                        rewritten while its end
                                                                     token of epoch 0 is still
                                                                     in its result path
BREAK_STORE,                liveness violated      1,132,323  65 s   scenario 1, see below
scenarios 0 to 6
BREAK_TIED,                 liveness violated      530,776    17 s   scenario 0, the expect mask
scenarios 0 to 6                                                     names a tied north input,
                                                                     so the reload never
                                                                     completes
==========================  =====================  =========  =====  ============================

END_TOKEN_WAITS false and LIVE_IDLE_CUR true each pass on their own in the
message model (3,447,259 states over the two parts), because the end-token
rule of the ingress keeps their cases from arising there.

The scenarios in which the rules of the reload path and the drain rule fail
on their own are given below, from runs with the start state fixed to one
scenario.

========  ===================  ===================  ===============
Scenario  CONFIG_BYPASS false  EAST_RESERVE false   BREAK_DRAIN_NEW
========  ===================  ===================  ===============
0 to 3    pass                 pass                 pass
4         fail, 242,113        pass, 263,709        pass, 232,144
5         fail, 322,683        pass, 358,340        pass, 285,574
6         fail, 153,204        fail, 167,919        pass, 155,915
7         fail, 765,994        fail, 942,800        fail, 766,584
8         fail, 851,628        fail, 1,086,026      fail, 845,322
9         pass, 110,914        pass, 149,620        pass, 120,135
10        pass, 128,216        pass, 122,404        pass, 115,348
11        pass, 58,632         pass, 58,560         fail, 58,344
========  ===================  ===================  ===============

The scenarios in which the rules for a result kept at the write fail on
their own are given below, from the same kind of run. Where a row passes
with no count, it reaches the states of section 4, because no output is
held there.

========  ===================  =================  ===============  ==================
Scenario  HELD_END_WAIT false  DISCARD_AT_COMMIT  UNION_UNTIL_END  UNION_WHILE_QUEUED
========  ===================  =================  ===============  ==================
0 to 3    pass                 pass               pass             pass
4         pass                 fail, 162,428      pass             pass
5         pass                 fail, 247,253      pass             pass
6         pass                 pass               pass             pass
7         pass                 fail, 484,359      pass             pass
8         pass                 fail, 487,743      pass             pass
9         pass                 fail, 99,506       pass             pass
10        fail, 40,302         fail, 55,737       pass, 142,998    fail, 94,587
11        fail, 799            fail, 1,689        fail, 58,922     fail, 58,730
========  ===================  =================  ===============  ==================

The results for the cycle model are given below. Its last row runs the
reload run.

======================  =========================  ======  ====  ====================
Switch                  Error reported             States  Time  Counterexample
======================  =========================  ======  ====  ====================
END_TOKEN_WAITS false   flit leaves an output out  596     0 s   6.1
                        of epoch order
LANE_HOLDS_SENT false   at most two tags live      3,628   0 s   6.3
BREAK_CREDIT            input credits match        9       0 s   the credit is
                        buffer space                             returned when the
                                                                 flit is written
BREAK_STALE             flit leaves an output out  18,162  0 s   see below
                        of epoch order
RELOAD true and         flit leaves an output out  43,850  2 s   6.8
HELD_END_WAIT false     of epoch order
======================  =========================  ======  ====  ====================

BREAK_LIVE_TAG removes both ordering rules of the ingress in section 6.2.
Under the end-token rule alone the data and header rule never blocks a send,
because the ingress reaches epoch E only through an end token that waited
until tag E-2 was dead. The message model reaches the same 3,447,259 states
with the data and header rule removed.

BREAK_STORE lets a header wait in the configuration register until the
target has drained, instead of being stored whole. In the trace (scenario 1,
113,774 states on its own) the header for tile 1 leaves tile 0 east ahead of
the epoch-0 end token of PE 0, because configuration flits are exempt from
the epoch rule. It waits in the register of tile 1, the payload flit behind
it waits on the link, and the merged end token of epoch 0 that PE 1 needs
to drain can never follow, so the reload never completes.

BREAK_STALE reads E(i) one cycle late in the merge rule. In the trace, the
south end token of epoch 0 leaves the south input one cycle before the PE's
end token of epoch 0 is granted at the east output. The stale E(south) still
equals 0 while the south taken flag is already cleared, so the PE's end
token is taken as not last, and the merged end token of epoch 0 is never
sent. The south data flit of epoch 1 then leaves in epoch 0. E(i) and the
taken flags must therefore be read from the same cycle.

6. Findings
===========

6.1 End token overtakes a source an epoch behind
------------------------------------------------

If the epoch rule of section 4.4 held back only data flits of tag t while a
source of the output has E(j) = t-1, a source with an empty epoch could send
its end tokens of t and t+1 back to back. The second would be found to be
the last one, because every other source has E(j) different from t+1.

The cycle model's trace is as follows. In cycle 1 the west sender sends a
data flit of epoch 0 and the south sender an end token of epoch 0. In cycle
3 the south end token is taken by the east output as not last, so E(south)
becomes 1, and the south sender sends its end token of epoch 1. In cycle 4
the east output sends the west data flit. In cycle 5 the south end token of
epoch 1 is at the south head. The west input and the PE both have E = 0,
which differs from 1, so the token is taken as last and the east output sends
an end token of epoch 1 while the west input and the PE are still in epoch 0.

The message model finds the same fault with the two producers of the link
into tile 1, but only with the end-token rule of the ingress turned off
(section 6.4), since under that rule the lane sends the end token of epoch 2
only once tag 1 is dead. The lane sends end tokens of epochs 1 and 2 with no
data. The west end token of epoch 1 is taken by the east output of tile 0 as
not last and by PE 0, so E(west) becomes 2 while PE 0 is still in epoch 1.
The west end token of epoch 2 is then taken as last, and the east output of
tile 0 sends an end token of epoch 2 before the merged end token of epoch 1.
The cycle model, whose two lanes run against the live report and not against
each other's end tokens, shows the fault with every other rule in place.

The models use the rule of section 4.4, under which an end token of tag t,
like a data flit, may be taken by output o only if no input j in S(o) has E(j) = t-1.

6.2 Idle PE ahead makes a third live tag
----------------------------------------

If the cur of every active PE counted as live, a PE that has ended epoch t
would hold cur = t+1 and no token while tokens of t-1 and t are still on
their way elsewhere. Three tags would be live, and the controller of section
6.3 would raise the array error in normal operation.

The message model's trace (scenario 3, end-token rule of the ingress turned
off) is as follows. The lane sends the end token of epoch 0 and the reload
packet of PE 0. PE 0 ends epoch 0, and its end token goes east as the merged
end token, so tag 0 is on the link into tile 1. The reload is written and
released, and the lane sends the end token of epoch 1, which PE 0 takes
while the east output has not yet taken it. PE 0 ends epoch 1 and holds
cur = 2. Tags 0 (on the link), 1 (in the west buffer and the result path of
PE 0) and 2 (cur of PE 0) are live.

The models use the rule of section 4.6, under which the cur of a PE counts as
live only while its end token is pending, or at all times for a generator (section
6.4). A PE with no pending end token and no work owes nothing to its epoch,
since every token it still needs is counted where it is. Under the
end-token rule of the ingress the case cannot arise, because the lane sends
the end token of epoch 1 only once tag 0 is dead, and the message model
reaches the same states whichever way an idle cur is counted.

6.3 Flit missing from every live report
---------------------------------------

The tile reports its live tags through a register, one cycle behind its
state. A flit that has left an ingress lane's output register and entered a
tile buffer is in neither report for that cycle. If an ingress lane reported
only what it holds, another lane could send a flit of epoch E+2 in that
window.

The cycle model's trace is as follows. In cycle 1 the south lane sends the
end token of epoch 0, which leaves the south buffer in cycle 3. In cycle 3
the west lane sends its end token of epoch 0, and in cycle 4 the south lane
sends its end token of epoch 1. In cycle 5 the west end token is in the west
buffer, but the tile report still shows cycle 4, when the token was in the
lane's output register and the south buffer was already empty. Tag 0 is
reported dead, the south lane sends a data flit of epoch 2, and tags 0, 1
and 2 are live.

The cycle model uses the rule of section 6.3, under which an ingress lane
counts as live every flit it holds, which includes the end token of every epoch that the
stream has passed, and every flit it has sent until the report of the
receiving tile includes it. In the array that is the tile's register plus
the controller's register for the row, and every tile and lane report must
reach the controller with the same delay.

6.4 Generator ahead of the lane
-------------------------------

A PE whose program has a slot with no token operand (a generator) counts its
cur as live at all times (section 4.6), because it can make tokens of tag cur
on its own. It moves to the next epoch as soon as the lane's end token
reaches it. If the ingress sent the end token of epoch E once tag E-2 was
dead, the generator could be in epoch E+1 while tokens of E-1 were still on
their way, and three tags would be live.

The message model's trace (scenario 4, 53,641 states) with the end token
sent under the E-2 rule is as follows. The lane sends the end token of epoch
0 and the packet for PE 1. PE 0 ends epoch 0 without a result. PE 1 ends
epoch 0, its reload is written and the set is released while its end token
of epoch 0 is still on the link to the egress. The lane then sends the end
token of epoch 1, and PE 0 takes it and ends epoch 1 at once. Tags 0 (on the
link to the egress), 1 (in the west buffer and the result path of tile 0)
and 2 (cur of PE 0) are live.

The models use the rule of section 6.2, under which the end token of epoch
E is sent only when tag E-1 is not live anywhere.

6.5 Flit of the new epoch in front of a reload packet
-----------------------------------------------------

The ingress keeps every token of the new epoch n back until the set is
released (section 6.2), but a generator in column 0 ends epoch n-1 on its
end token and goes on making results of tag n (section 4.8). Routed east,
they share the link into column 1 with the packet, because configuration
flits are arbitrated with data flits at the east output (section 4.5). A
flit of tag n in the column-1 west buffer whose consumer is held waits for
the release. If the packet's flits queued behind it, or found no free entry,
the packet would never be completed and the set never released.

Two rules keep the packet moving. Configuration flits of a packet for the
tile skip the west buffer through the configuration register, and the east
output of tile 0 keeps one credit for configuration from the column-1
header to the release, so that the next configuration flit always finds
room. Neither is enough alone, as the table of section 5 shows.

The message model's trace without the register (scenario 4, CONFIG_BYPASS
false, 242,113 states) is as follows.

1. The lane sends the end token of epoch 0 and the header of the packet for
   PE 1 (tag 1). PE 0 makes one result of epoch 0 and then takes the end
   token, so its end is pending.
2. Tile 0 forwards the header and the first payload flit east, its reserve
   starts, and the configuration unit of tile 1 takes both, so PE 1 is held
   from then on. The result of PE 0 passes through PE 1 to the egress.
3. PE 0 ends epoch 0, and its end token leaves tile 0 east as the merged end
   token of epoch 0. PE 1 takes it, so its end is pending.
4. PE 0 makes two results of tag 1, which fill the operand queue of PE 1,
   and a third, which leaves tile 0 east with the two credits it needs and
   stands at the head of the west buffer of tile 1.
5. The last payload flit leaves tile 0 east with the last credit and waits
   in the west buffer of tile 1 behind that result.
6. PE 1 ends epoch 0 and now has cur = 1, so the hold stops it and its
   queue stays full. The result never leaves the buffer, and the last
   payload flit never reaches the configuration unit.

With the register, the payload flit passes the waiting result. Without the
reserve (scenario 6, EAST_RESERVE false, 167,919 states), the target is the
switch of tile 1, whose hold keeps every flit of tag 1 at its west input.
Two results of PE 0 fill the west buffer of tile 1, tile 0 has no credit
left, and the payload flit of the switch packet never leaves the west
buffer of tile 0. In scenarios 4 and 5 the 3 results of epoch 1 leave one
entry of the buffer free, so those scenarios pass without the reserve. The
fourth result of scenarios 7 and 8 fills that entry, and a generator that
runs on fills it in the same way.

The reload bench run ``model_column1`` is the first trace on the RTL: a
one-slot generator in PE 0 of (r,0) shares the east output with a lane that
carries end tokens alone, and the set for PE 1 of (r,1) follows the first
end token at once.

6.6 Result of the new epoch at a PE drain
-----------------------------------------

A PE that makes tokens of the new epoch n before its header is taken, such
as a generator, can still hold results of tag n in its result path when the
reload hold starts. Their consumer can be another target of the same set
that is already held, and a held PE takes tokens of tag n only into the
room of its queue (interface specification, section 4.6). The drain of
section 4.8 step 2 therefore waits for the end token of epoch n-1 to leave
the result path and not for those results, which the write keeps (section
6.7). If it also waited for them, the producer would never drain, its
packet would never be applied and the set would never be released.

With BREAK_DRAIN_NEW the drain also waits for a result of tag n. Scenarios
7, 8 and 11 then each hang on their own, and every other scenario passes
(section 5). The trace with the column-1 packet first (scenario 8, 845,322
states) is as follows.

1. The lane sends the end token of epoch 0 and the header for PE 1, the
   first packet of the set. PE 0 takes the end token, so its end is
   pending. Tile 0 forwards the header east, its reserve starts, and the
   configuration unit of tile 1 takes the header, so PE 1 is held from then
   on.
2. PE 0 ends epoch 0 without a result, and the merged end token of epoch 0
   leaves tile 0 east. PE 1 takes it, so its end is pending.
3. PE 0 makes two results of tag 1, which fill the operand queue of PE 1,
   and a third, which leaves tile 0 east with two credits and waits in the
   west buffer of tile 1.
4. The last payload flit for PE 1 leaves tile 0 east with the last credit
   and passes the third result through the configuration register. PE 0
   fires a fourth time.
5. PE 1 ends epoch 0 and now has cur = 1, so the hold stops it with its
   queue full. Tile 0 has one credit back, which the reserve keeps for
   configuration, so the fourth result cannot leave PE 0. The header for
   PE 0 follows, and PE 0 never drains.

The trace with the column-0 packet first (scenario 7, 766,584 states) is as
follows.

1. The lane sends the end token of epoch 0 and the header for PE 0 (tag 1).
   PE 0 makes one result of epoch 0 and takes the end token. The result
   passes through PE 1 to the egress, PE 0 ends epoch 0, and the merged end
   token of epoch 0 reaches PE 1, whose end is pending.
2. PE 0 makes two results of tag 1, which fill the operand queue of PE 1,
   and a third, which leaves tile 0 east and waits in the west buffer of
   tile 1. It then fires a fourth time.
3. The configuration unit of tile 0 takes the header, so PE 0 is held with
   its fourth firing in the pipeline. The rest of the packet follows, and
   the unit waits for PE 0 to drain.
4. The lane sends the header for PE 1 at once, because tile 1 holds no
   packet. Tile 0 forwards it east, its reserve starts, and the
   configuration unit of tile 1 takes it, so PE 1 is held. The packet for
   PE 1 passes the third result through the configuration register.
5. The fourth result reaches the result path of PE 0 and stays there, since
   the reserve keeps the last credit. PE 1 ends epoch 0 and drains, and its
   packet is applied, but it is held with its queue full, so PE 0 never
   drains.

In scenario 11 the result that waits is the ring's own result at the port
of PE 0, which the held PE does not take. With the drain rule in place,
PE 0 drains in each trace with its result in the result path, and its write
keeps that result. The set is released, and PE 1 goes on with the results
of tag 1. The reload bench runs ``column0_then_column1`` and
``column1_then_column0`` take the two orders on the RTL, with a generator
reloaded in (r,0) and its consumer PE 1 of (r,1) in the same set.

Scenario 9 passes under either drain rule, because PE 1 is inactive and the
results of PE 0 pass it to the egress. Scenario 10 passes as well, because
PE 1 is not a target there and takes every result. Scenario 2, whose PE 0
makes no token of the new epoch before the release, also passes under
either rule.

6.7 Result of the new epoch kept at the write
---------------------------------------------

A result of tag n that is still in the result path at the write of section
4.8 step 3 belongs to a running stream. Its consumer takes it as a token of
epoch n like the results that left before the write. If the write discarded
it, the consumer would see one token fewer in epoch n, and the value that
the old program made would skip a step.

With DISCARD_AT_COMMIT the write drops the result, and the count of epoch n
at the egress comes up short in every scenario in which a target holds such
a result at its write (scenarios 4, 5 and 7 to 11). The trace with PE 1 as
the target (scenario 4, 162,428 states) is as follows.

1. The lane sends the end token of epoch 0 and the header for PE 1 (tag 1).
   PE 0 takes the end token and ends epoch 0, and its end token goes east as
   the merged end token of epoch 0. PE 1 takes it, so its end is pending.
2. PE 0 makes one result of tag 1, which reaches the operand queue of PE 1.
3. PE 1 ends epoch 0 and fires on that result under its old program. The
   configuration unit of tile 1 then takes the header, so PE 1 is held with
   the firing in its pipeline.
4. The firing reaches the result path, the rest of the packet arrives, and
   PE 1 drains, since the drain does not wait for a result of tag 1. The
   write drops the result.
5. The set is released, and the lane's end token of epoch 1 reaches the
   egress behind no word of epoch 1, although PE 0 made one.

The models therefore keep the result. It leaves after the write by the
route that it was made with, ahead of every result of the new program, and
the egress counts every result of the generator.

6.8 Old output closed ahead of a kept result
--------------------------------------------

From the write the PE is in the source sets of its new program's outputs
only. A kept result whose route names an output that the new program does
not name then leaves by an output whose source set no longer holds its PE.
That output can take the end token of epoch n from its other sources as
the last one and send it before the kept result of epoch n.

With HELD_END_WAIT false this happens in scenarios 10 and 11. The trace of
scenario 10 (40,302 states) is as follows.

1. The lane sends the end token of epoch 0 and the header for PE 0 (tag 1).
   PE 0 takes the end token and ends epoch 0, and its end token goes east as
   the merged end token of epoch 0.
2. PE 0 fires once in epoch 1, and the configuration unit of tile 0 takes
   the header, so PE 0 is held with the firing in its pipeline. The rest of
   the packet arrives, the firing reaches the result path, and PE 0 drains.
3. The write keeps the result, whose route is east. The new program names
   no output, so PE 0 leaves the source set of tile 0 east.
4. The set is released, and the lane sends the end token of epoch 1. The
   west input is now the only source of tile 0 east, so its end token is
   the last one, and tile 0 east sends it.
5. The kept result of epoch 1 then leaves tile 0 east behind the end token
   of its epoch.

In scenario 11 the same happens at the PE's own operand port, which takes
the lane's end token of epoch 0 ahead of the ring's kept result of epoch 0.
The cycle model's trace has the same steps at its east output. The result
of epoch 1 is in the PE's result register at the commit and east has no
credit. Both senders send their end tokens of epoch 1 after the commit, the
south one is taken as not last and the west one as the last, and the result
leaves east behind the merged end token.

The models use the rule of section 4.8, under which an output that a kept
result names and the new program does not is held until no queued result
names it, and an end token of the PE's source epoch waits at a held output
without being taken or merged. End tokens of other tags pass it.

6.9 Old output left in the source set
-------------------------------------

Two other ways to keep an old output from closing early are in the model
as switches, each in place of the wait. Both keep the output in the PE's
source set, so the output merges the end tokens of its other sources with
one that the PE may never send there.

With UNION_WHILE_QUEUED the old output stays in the source set until no
queued result names it. In scenario 10 (94,587 states) the steps of section
6.8 run as far as the release. The lane's end token of epoch 1 is then taken
by tile 0 east as not last, in the name of PE 0, whose source epoch is still
1, and it leaves the west input once PE 0 has taken it as well. The kept
result leaves, PE 0 drops out of the source set, and PE 0, whose route union
is 0, sends no end token of epoch 1. Tile 0 east never sends one, and the
next end token that it sends belongs to epoch 2. In scenario 11 the lane's
end token of epoch 0 is lost at the PE's own port in the same way, and the
PE, which ends epoch 0 only on that token, hangs.

With UNION_UNTIL_END the old output stays in the source set until the PE's
own end token of epoch n has left, and that end token also goes to it. This
passes scenario 10, where the PE ends the epoch on the lane's end token and
sends its own to the old output. It hangs scenario 11 (58,922 states), where
the old output is the PE's own port, as follows.

1. The lane sends the header for PE 0 (tag 0). PE 0 makes its result of
   epoch 0, which goes east and to its own port, and the configuration unit
   of tile 0 takes the header, so PE 0 is held. The result leaves by east,
   but the port does not take it while PE 0 is held.
2. The write keeps the result, and the port stays in the source set of
   PE 0 until the PE's end token of epoch 0 has left.
3. After the release the lane's end token of epoch 0 is taken at the port as
   not last, in the name of PE 0. PE 0 ends epoch 0 only on that token, so
   its own end token never comes, and the epoch never ends.

This is the ring of two reload targets that a set opens, shrunk to a ring
of one. Each target waits at its old output for the end token of the other,
and the set that was to open the ring closes it again for epoch n.

6.10 Decisions
--------------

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
release                                releases every hold whose tag equals
                                       ``sideband_epoch`` modulo 4, and the
                                       east reserve of that tag
configuration flits                    not counted as live tags
=====================================  =========================================

The target hold starts with the header, as section 4.8 step 1 gives it. With
the PE hold left out, every scenario still passes (4,226,720 states over the
two parts), because the model does not check which program made a result
that left before the write, and without the hold no token waits for its
target. Starting the hold at the final flit instead passes as well
(HOLD_AT_LAST true, 3,463,908 states).

7. Limits
=========

The models leave out the following, which the testbench must cover.

* Data values, operations and the accumulator. Every PE runs one PASS slot
  with one token operand, or one generator slot in the case of PE 0 in
  scenarios 4 to 11, so operand pairing by input index, two-operand slots
  and multi-slot programs are not modelled. That epoch n starts from pc 0
  and acc 0 after the write is not checked.
* The queue and discard rules of a held PE (section 4.6). The write is one
  move, so the model has no state between the first slot write and the
  commit, and a held PE queues every token from the west input for which its
  queue has room. That a second packet for one PE in a set starts the rules
  again at its header is not checked.
* A generator that runs on. PE 0 makes at most 3 results in epoch 1 (4 in
  scenarios 7 and 8) and 1 in every other epoch, and none after epoch 4. In
  scenarios 4 to 11 the lane sends no data words.
* Four PEs per tile, the rows and their north and south links, 5-entry
  buffers and the 10-flit PE payload. Buffers hold 2 flits, so the east
  reserve leaves one entry of the west buffer of tile 1 to data, where the
  RTL leaves four, and a PE packet has 2 payload flits. A column-0 tile
  therefore never holds both a target and a generator that is not a target,
  and a producer in one row that feeds a held target of another row
  (interface specification, section 4.8) is not modelled.
* A result path of more than one flit. The RTL holds four, so several kept
  results can wait behind one another at the write, and a result of tag n
  can wait there behind the end token of epoch n-1 at the drain, neither of
  which the model reaches. With one flit, old and new results of a PE leave
  in order by construction, and the order check holds only against a broken
  model.
* A ring of two reload targets. Links run east only and each tile has one
  PE, so no two PEs feed each other. UNION_UNTIL_END is shown on a ring of
  one PE routed to its own port (scenario 11), and the reload bench run
  ``ring_held_egress`` takes the ring of two on the RTL.
* Route changes by reload other than those of scenarios 10 and 11, in which
  the new program of PE 0 drops one output and names no new one. A new
  program that adds an output, a PE that a reload makes active or inactive,
  through masks changed by a switch reload and headers for targets 5 to 7
  are not modelled. The only inactive PE is PE 1 of scenario 9, and its
  expect mask is empty. The reload bench run ``route_moved`` takes a result
  that leaves by an old route beside a new one on the RTL.
* A set with more than one packet for column 0, a set without a generator
  whose column-1 packet comes first, and a set that reloads a column-0
  switch together with a column-1 tile.
* More than one data word per lane and epoch.
* Reset, scan, the AXI4-Stream side and the egress beat packing. The egress
  is a sink that checks order per lane.
* In the message model, cycle timing and the delay of the live report. The
  live set is read at once there. The configuration register returns its
  credit when the unit takes the flit, in any order with the credits of the
  buffer, so the credit that the RTL returns one cycle late when both fall
  in one cycle is not modelled.
* In the cycle model, configuration flits, the configuration register, the
  east reserve and the reload hold before the commit, and the controller's
  row register, which adds delay to the report in the same way as the tile
  register that is modelled. The reload run has one PE reload, in epoch 1,
  commits as soon as the PE has drained, and ends after epoch 2, so the tag
  wrap is checked in the run without the reload only.
* In the cycle model, the registered snapshot of the RTL's merge rule. The
  RTL reads E(i) and the taken flags of the previous cycle from tables, and
  corrects the requesting input's own epoch and keeps an output idle for one
  cycle after it takes an end token. The model reads both from the current
  cycle, so those corrections are not checked here.
