.. ===========================================================================
.. interface.rst : ports, formats and behaviour of tile and array
.. ===========================================================================

=================================
Imperatriz-CGRA interface
=================================

1. Design
=========

The Imperatriz-CGRA array is a reconfigurable dataflow array of eight tiles
(``cgra_tile``) in four rows of two, fed by a 128-bit AXI4-Stream ingress on
its west edge and drained by a 128-bit AXI4-Stream egress on its east edge.
Each tile holds four processing elements (PEs), an 8x8 crossbar switch and a
configuration unit. Tiles exchange 36-bit flits over mesh links under
valid/credit flow control. Programs and routes are loaded by configuration
packets that travel on the same network, and a PE can be reloaded while the
rest of the array keeps running.

Tile (r, c) is the tile in row r (0 at the north edge, 3 at the south edge)
and column c (0 at the west edge, 1 at the east edge). Ingress lane r feeds
the west input of tile (r, 0). Egress lane r is fed by the east output of
tile (r, 1).

The sizing parameter is ``INSTR_DEPTH`` (D), the number of instruction slots
of each PE, set in ``cgra_pkg``. Every figure below that depends on it is
given as a formula. It is 6 in this release.

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks are listed below. ``core_clk`` and ``stream_clk`` are
asynchronous to each other.

============  =========  ========  =======================================
Clock         Period     Levels    Logic clocked
============  =========  ========  =======================================
core_clk      943 ps     both      tiles, controller, core side of FIFOs
stream_clk    1,250 ps   array     AXI4-Stream ports, stream side of FIFOs
shift clock   10 ns      both      both clock ports in mode ``shift``
============  =========  ========  =======================================

2.2 Resets
----------

Both resets are active low. Each has a minimum asserted length of 20 ns,
which is 16 cycles of ``stream_clk`` and 21.2 cycles of ``core_clk``. A reset
may start and end in any cycle of either clock.

The effect of each reset on the array is given below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset asserted
     - Effect
   * - ``core_rst_n`` alone
     - Core domain reset: tiles, controller, core side of ingress and egress, and both sides of both FIFOs. The stream side keeps the AXI4-Stream protocol state (2.3).
   * - ``stream_rst_n`` alone
     - Whole array reset, both domains. The array restarts, and every program and route is lost.
   * - both
     - Whole array reset.

A stream reset restarts the array because a tile can hold part of a
configuration packet whose remainder was lost in the ingress FIFO.

Inside the array, ``core_rst_n`` and ``stream_rst_n`` are asserted
asynchronously and released through two-flop synchronizers. The tile port
``core_rst_n`` is a synchronous reset, already synchronized and registered
by the array. The tile registers it once more, so its state is reset in the
second cycle in which it samples ``core_rst_n`` low and leaves reset two
cycles after ``core_rst_n`` rises.

2.3 AXI4-Stream across a reset
------------------------------

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is 0, and ``m_axis_tvalid`` is 0 unless a beat was already
presented before a core reset (below). Both fall as the reset is asserted,
through the asynchronous path of the reset synchronizer, so no transfer
completes at a reset edge.

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
Core reset while ``m_axis_tvalid`` is 1     The presented beat and ``m_axis_tvalid``
                                            stay until ``m_axis_tready`` is 1.
Core reset while an egress packet is open   After the presented beat is taken
(a beat with ``m_axis_tlast`` 0 was the     and the reset has ended, the egress
last one taken)                             sends one null beat (``m_axis_tkeep``
                                            0, ``m_axis_tuser`` 0,
                                            ``m_axis_tlast`` 1) before any other
                                            beat. Its ``m_axis_tdata`` is not
                                            defined.
Core reset while the master is inside an    After the reset, the ingress accepts
ingress packet (the last beat taken had     and discards every beat up to and
``s_axis_tlast`` 0)                         including the next one with
                                            ``s_axis_tlast`` 1.
Stream reset                                Both ports are in reset; the master
                                            is taken to be reset too, so no
                                            packet is open afterwards.
==========================================  =====================================

3. Flits and mesh links
=======================

3.1 Flit format
---------------

A flit is 36 bits, laid out as follows.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
31:0     data      operand or result value, or configuration word
33:32    tag       epoch tag (2 bits, counts modulo 4)
34       cfg       1 for a configuration flit
35       last      data network: end token. Configuration: final packet word
=======  ========  ==========================================================

On the data network (``cfg`` 0), a flit with ``last`` 1 is an end token. It
carries no operand, its data field is 0 when sent and ignored when received,
and it is never used as an operand. A producer that ends an epoch sends its
final result as an ordinary flit and then one end token.

3.2 Link signals and timing
---------------------------

Each direction of a link carries ``flit`` and ``valid`` from the sender and
``credit`` from the receiver. A flit is transferred in every cycle in which
``valid`` is 1. ``credit`` is 1 for one cycle for each input buffer entry
freed, and on the west input also for each configuration flit taken from
its configuration register (4.5). The sender starts with 5 credits, one per
receiver buffer entry, sends only with a credit, and regains one in the
cycle after it samples ``credit`` at 1.

The credit loop is counted below, from cycle 0, the first cycle in which the
flit is on the wire. It takes 4 cycles, so the 5-entry buffer sustains one
flit per cycle, with one entry to spare. During a reload, the east output of
a column-0 tile keeps that entry for configuration flits (4.5).

=======  ==============================================================
Cycle    Event
=======  ==============================================================
-1       sender's arbiter grants the flit and takes a credit
0        ``flit`` and ``valid`` leave the sender's output register
1        flit is at the head of the receiver's buffer and can be granted
2        receiver's credit register drives ``credit``
3        sender's credit count, updated at the end of cycle 2, is used
=======  ==============================================================

A flit that arrives while the buffer holds 5 flits breaks the protocol,
even if one flit leaves in the same cycle. It is dropped, no credit is
returned for it, and the tile's ``sideband_error`` is set.

4. Tile
=======

4.1 Tile ports
--------------

The tile ports are listed below. D stands for each of ``north``, ``east``,
``south`` and ``west``. Every output is driven from a register. Mesh inputs
go into the input buffer at the tile edge. On the west edge, a
configuration flit for the tile goes into the configuration register beside
the buffer instead (4.5).

===========================  =====  ======  ====================================
Port                         Dir    Width   Description
===========================  =====  ======  ====================================
core_clk                     in     1       core clock
core_rst_n                   in     1       synchronous reset, active low
mesh_D_flit_in               in     36      flit from the neighbour on edge D
mesh_D_valid_in              in     1       ``mesh_D_flit_in`` holds a flit
mesh_D_credit_out            out    1       one input buffer entry freed (3.2)
mesh_D_flit_out              out    36      flit to the neighbour on edge D
mesh_D_valid_out             out    1       ``mesh_D_flit_out`` holds a flit
mesh_D_credit_in             in     1       one credit returned by the neighbour
sideband_release             in     1       epoch ``sideband_epoch`` is released
sideband_epoch               in     2       epoch tag that the release names
sideband_reload_done         out    1       one-cycle pulse: a packet is applied
sideband_live_tags           out    4       bit t: a token of tag t is in the tile
sideband_error               out    1       sticky protocol error (4.9)
scan_en                      in     1       scan shift enable
scan_in                      in     4       scan chain inputs
scan_out                     out    4       scan chain outputs
===========================  =====  ======  ====================================

In the RTL, ``scan_out`` is 0 and ``scan_in`` is unused. The chains are
stitched after placement. ``scan_en`` opens every clock gate.

The pin edges, layers and timing budgets of the tile are given below.
Budgets are input and output delays in mode ``func``, counted from the mean
arrival of ``core_clk`` at the tile's registers. In mode ``shift`` every
port takes 5,000 ps (50% of the 10 ns shift period) with a minimum of 0.

=========================  ======  =====  ============  ==============
Ports                      Edge    Layer  Max (ps)      Min (ps)
=========================  ======  =====  ============  ==============
mesh inputs of edge D      D       M4/M5  613           -10
mesh outputs of edge D     D       M4/M5  613           -90
``sideband_*``             south   M5     425           0
``core_rst_n``             south   M5     471           0
``scan_en``, ``scan_in``   south   M5     471           0
``scan_out``               south   M5     471           0
``core_clk``               south   M5     clock         --
=========================  ======  =====  ============  ==============

East and west pins are on M4, north and south pins on M5. Each edge holds
its 76 mesh pins in slots 0.72 um apart, 38 on each side of the edge's
centre (32.844 um to 87.564 um from the tile origin). On the north and
east edges a slot holds an output and the next slot its input, and on the
south and west edges the reverse, so that a pin faces its partner on the
neighbour's opposite edge across the channel (``mesh_east_flit_out[k]``
and ``mesh_west_flit_in[k]`` share one y). ``core_clk`` sits in the free
slot at the centre of the south edge. The reset, sideband and scan pins
sit on the south edge between 7.884 um and 26.028 um, 1.008 um apart.
The tile is 120.42 um square and is placed in R0 only.

The -10 ps and -90 ps minimums together cover 100 ps of skew between the
clocks of adjacent tiles in flat hold, which is the specification's limit.

4.2 Crossbar inputs and outputs
-------------------------------

The crossbar has eight inputs and eight outputs, numbered as follows. A
route mask is an 8-bit vector with bit k set for output k.

=====  ==========================  ==============================
Index  Input                       Output
=====  ==========================  ==============================
0      north input buffer          north output register
1      east input buffer           east output register
2      south input buffer          south output register
3      west input buffer           west output register
4      PE 0 result                 PE 0 operand port
5      PE 1 result                 PE 1 operand port
6      PE 2 result                 PE 2 operand port
7      PE 3 result                 PE 3 operand port
=====  ==========================  ==============================

Each neighbour input buffer holds 5 flits. A data flit at the head of a
neighbour input is routed by that input's through mask in the route table.
A PE result is routed by the route field of the instruction that made it.
An end token from a PE is routed by the PE's route union, the OR of the
route fields of all its D slots. A mask with several bits set multicasts:
the flit leaves its input once every output in its mask has taken it, and
the outputs take it independently. A mask of 0 at a buffer head blocks that
input; a correct configuration never routes traffic into an input whose mask
is 0. A PE result whose route is 0 is not sent. A PE end token with a
route union of 0 is not sent either, but it passes through the PE's result
path, which the switch empties at once, so it counts in E(4+p) like any
other end token.

A flit delivered to a PE operand port carries the index of the crossbar
input it came from.

4.3 Output arbitration
----------------------

Each output grants at most one flit per cycle. Requests are served in
round-robin order of input index, starting after the input granted last.
A neighbour output needs a credit, and a PE operand port needs the PE to be
ready for that input (4.6). The order in which flits from different inputs
leave one output is otherwise free, and the bench must not depend on it.
Flits from one input leave every output in the order they arrived.

4.4 Epoch order at an output
----------------------------

Every link and every PE operand port carries epochs in order: all flits of
epoch t, then exactly one end token of tag t, then flits of epoch t+1. The
crossbar keeps this order when several sources share one output.

The source set S(o) of output o is the set of inputs whose mask has bit o:
the through mask for a neighbour input and the route union for a PE. Each
input i has a source epoch E(i), a 2-bit count, modulo 4, of the end tokens
that have left input i. An end token leaves an input when every output in its
mask has taken it.

=============================  ==================================================
Head flit at input i           Rule at output o in the mask
=============================  ==================================================
any flit of tag t              may be taken only if no input j in S(o) has
                               E(j) = t-1
data flit                      granted, and needs a credit or a ready PE
end token, not last            taken without sending anything, and recorded
                               against i until the token leaves input i; it
                               uses the output's grant for that cycle
end token, last                taken, and output o sends one end token of tag t;
                               it needs a credit or a ready PE like a data flit
end token, o held for tag t    waits, neither taken nor recorded
=============================  ==================================================

An end token of tag t from input i is the last one at output o when every
other input j in S(o) either has E(j) different from t or has already had its
end token of tag t taken by o. The end tokens of all sources are so merged
into one, and no flit of epoch t+1 passes output o before the merged end
token of epoch t. The end-token rule applies to end tokens too, because an
end token of tag t from a source that skipped ahead must not close epoch t
while another source is still in epoch t-1.

A PE under reload holds output o for tag t while results of tag t that its
old program queued still name o and its new program does not (4.8). The PE
is then not in S(o), and the end tokens of tag t from every other input wait
at o, so that o closes epoch t only after those results.

E(i) is a register that changes at the end of the cycle in which the end
token leaves. An output that has just sent a merged end token may stay idle
for one cycle before it grants a flit of the next epoch from another input,
so full rate is not kept across a merged epoch boundary. A single-source
route keeps full rate across epochs.

4.5 Configuration flits in the tile
-----------------------------------

Configuration flits enter a tile only through its west input. The first flit
of a packet is its header (5.1). A packet whose header has column field 0 is
for this tile. Its flits are not written into the west buffer but into a
configuration register beside it, from which the configuration unit takes
one flit in every cycle, so they never wait behind data flits. A packet
whose header has column field 1 is written into the west buffer and sent on
through the east output with the column field cleared. The following flits
of a packet, up to and including the one with ``last`` 1, take the way of
its header. Configuration flits are not routed by the route table and are
exempt from the epoch rule. At the east output they are arbitrated with
data flits.

Every configuration flit takes a credit. A flit taken from the configuration
register returns its credit on ``mesh_west_credit_out`` in the next cycle, as
a freed buffer entry does. When both fall in one cycle, the second credit
follows one cycle later.

A configuration flit at any other input is dropped, returns its credit and
sets ``sideband_error``. A data flit that arrives on the west input between
the flits of a configuration packet is routed by the through mask and does
not change the packet's way.

A tile that sends a header for column 1 out of its east output keeps one
credit of that output for configuration from the next cycle until
``sideband_release`` names the header's epoch n. Meanwhile a data flit or end
token leaves east only while at least two credits are left, and a
configuration flit needs one. The neighbour's west buffer then holds at most
four data flits, which can wait there for a held PE or switch (4.8), and the
fifth credit always comes back for the configuration flits of the set, which
skip those data flits. Data flits and end tokens of every tag still leave
east while credits last, so the reserve never keeps a reload target from
draining.

4.6 Processing element
----------------------

Each PE has D instruction slots, a program counter (pc), a 32-bit
accumulator (acc), an epoch register (cur), and an operand queue of 3
tokens for each of the 8 crossbar inputs.

Instruction format. Each slot holds 40 bits, as follows.

=======  ======  =============================================================
Bits     Field   Meaning
=======  ======  =============================================================
39:36    op      operation (table below)
35:33    src_a   crossbar input of operand A
32:30    src_b   crossbar input of operand B
29       tok_a   1: A is the next token from ``src_a``. 0: A is acc
28       tok_b   1: B is the next token from ``src_b``. 0: B is imm, sign-extended
27       wrap    1: the next slot is 0 after this one
26       emit    1: the result is sent
25:18    route   route mask of the result
17:16    --      0
15:0     imm     immediate
=======  ======  =============================================================

The operations are listed below. Products are of signed 16-bit factors and
give a 32-bit result. Every operation that fires writes its result r into
acc. Arithmetic wraps modulo 2^32.

====  ======  ===============================================
op    Name    Result r
====  ======  ===============================================
0     NOP     none; the slot is passed in one cycle
1     ADD     A + B
2     SUB     A - B
3     AND     A & B
4     OR      A | B
5     XOR     A ^ B
6     SHL     A << B[4:0]
7     SHR     A >> B[4:0], logical
8     MIN     signed minimum of A and B
9     MAX     signed maximum of A and B
10    MUL     A[15:0] * B[15:0]
11    MAC     acc + A[15:0] * B[15:0]
12    MULS    A[15:0] * A[31:16]
13    MACS    acc + A[15:0] * A[31:16]
14    PASS    A
15    --      as NOP
====  ======  ===============================================

MULS and MACS take both factors from operand A, so that one token feeds a
multiply; a B token named by such a slot is taken and ignored. NOP and op 15
name no token operand, but their route fields count in the route union. An
operation that takes acc as a multiply factor waits up to two cycles for the
previous result, so one firing per cycle needs the factors from a token. When ``tok_a`` and ``tok_b`` are both 1 and ``src_a`` equals
``src_b``, both operands are the same single token; the configuration
generator rejects such a program, and the hardware outcome is only defined
so that it is not left open.

Firing. The slot at pc fires when every token operand has a token at the head
of its queue with tag equal to cur, the PE is not held (4.8), and the result
path has room. A slot with no token operand fires only while no end token is
pending; while one is pending, such a slot is passed like a NOP, so that pc
reaches the token slots that still hold tokens of tag cur. Firing takes the tokens, advances pc (to 0 after a slot with
``wrap`` 1 or after slot D-1), and, when ``emit`` is 1, sends r with tag cur
and the slot's route mask. The PE fires at most once per cycle, and results
leave in firing order. A NOP slot advances pc without firing.

Operand port. A token reaches the PE one cycle after its grant, through a
port register in the switch. The PE is ready for input i when queue i has
room for the token and for one that may already be on its way, or when no
slot of the program names input i as a token operand and the PE is not
under a reload hold (4.8, from the cycle after its header is taken until
the release). A data token from input i is either put in queue i or
discarded, as the table below gives for a reload of epoch n. A PE that is
not under a reload hold follows the first row.

=====================================  ==================================  ==================================
PE state                               Token of tag n                      Token of another tag
=====================================  ==================================  ==================================
not held                               queued if a slot names input i      queued if a slot names input i
held, before its first slot write      queued                              queued if a slot of the old
                                                                           program names input i
held, during its slot writes           queued                              discarded
held, after the commit                 queued if a slot of the new         queued if a slot of the new
                                       program names input i               program names input i
=====================================  ==================================  ==================================

A PE that takes a further packet while it is held goes through the rows
again from that packet's header, so no token of the new epoch that reaches
a held PE before its last commit is lost, however many packets the set holds
for it. A token of the old epoch on an input that the old program does not
name is still discarded, so that the old epoch can end on that route.

End of an epoch. The end token at the operand port (4.4) sets the PE's end
pending state. The PE is ready for an end token only when none is pending.
While one is pending, the PE goes on firing on tokens of tag cur. Once no
queue head holds a token of tag cur, no firing is in the pipeline and the
result path is empty, the PE ends the epoch: it sends one end token of tag
cur with its route union (none if the union is 0), and then sets cur to
cur+1, pc and acc to 0, and clears the pending state.

A PE whose route union is 0 and whose program names no token operand is
inactive. An inactive PE neither fires nor counts towards the live tags. The
cur of an active PE counts as live while a firing is in flight, an end token
is pending, or a slot of its program has no token operand (it can make
tokens of tag cur on its own).

4.7 Route table
---------------

The route table has D contexts for each PE and one through mask for each
neighbour input. The contexts of a PE are the route fields of its D
instruction slots, each routing the result of its own slot, and are
written by PE packets. The four 8-bit through masks are written by a
switch route packet (5.3). Reset clears
every slot to 0 (NOP, no route) and every through mask to 0, and sets every
cur and every E(i) to 0.

4.8 Reload
----------

A configuration packet for a PE (target 0 to 3) or for the switch (target 4)
is stored whole by the configuration unit as it arrives, whatever the drain
state. Its header names the new epoch tag n; the old epoch is n-1. The unit
then acts as follows.

=====  =============================================================================
Step   Action
=====  =============================================================================
1      Hold the target from the cycle after its header is taken: a held PE
       does not fire or end an epoch while cur = n, nor at all between its
       first slot write and the commit. For the switch, no flit of tag n
       (data or end token) leaves a neighbour input.
2      Wait for drain. PE target: the PE is inactive, or cur = n, its pipeline
       is empty and its result path holds no token of tag n-1. Switch target:
       every neighbour input whose through mask is not 0 has E(i) = n. Both:
       every input i with bit i of the header's expect mask set has E(i) = n.
3      Write. PE target: the D slots from the payload, cur = n, pc = 0, acc = 0,
       E(4+p) = n, route union from the new program. Tokens in the PE queues
       and results in its result path are kept. Switch target: the four
       through masks, and E(i) = n for every neighbour input whose old mask
       was 0.
4      Pulse ``sideband_reload_done`` for one cycle. The target stays held.
5      On ``sideband_release`` with ``sideband_epoch`` = n, release the target
       and end the east output's reserve of 4.5.
=====  =============================================================================

A target PE can already have cur = n when its header is taken. This is the
case for a PE whose program has a slot with no token operand, which can end
epoch n-1 and go on firing its old program in epoch n before its packet
arrives. It is also the case for a PE that is still in the epoch that the
ingress has open, because that epoch cannot end for it (a ring of PEs, each
in the source set of the next, never ends an epoch), and a reload in that
epoch is then the only way to open the ring without a reset. Such a PE runs
its old program in epoch n up to the cycle in which the header is taken and
fires no more from the next cycle on. Its results up to then carry tag n
and leave by the old routes in firing order, ahead of the new program's
results, before or after the write, and are taken by their consumers like
any other token of the epoch. The drain of step 2 does not wait for them,
because a consumer on the way can be a target of the same set that is
already held, and a held PE takes tokens of tag n only into the room of its
queues (4.6) while a held switch passes none.

From the write, the PE's route union is the new program's, so its end token
of epoch n goes only to the new routes. An output that a result in the path
names and the new program does not is held for tag n (4.4) from the cycle
after the write until the cycle after no result in the path names it, and
the switch lets end tokens of tag n pass it again one cycle later. The
output therefore closes epoch n only after the old results, and since the
PE is not in its source set, a ring of PEs that the set opens is not closed
again by the old routes.

The write sets pc and acc to 0, and tokens of tag n that the old program
left in the queues are operands of the new program. Seen at a consumer,
epoch n therefore holds a prefix of what the old program gives in a whole
epoch, starting from pc 0 and acc 0, of a length that depends on timing,
followed by the results of the new program, each token exactly once. No
drain waits for a token of epoch n, so a set completes whatever the order of
its packets on one lane and across lanes.

A PE packet whose target has already drained when its final flit arrives
takes a fixed time. With cycle 0 the cycle in which the final flit is on
``mesh_west_flit_in`` with ``mesh_west_valid_in`` 1, ``sideband_reload_done``
is 1 in cycle D + 5 (cycle 11 at D = 6). This holds for the first packet
after reset and for every later one. A target that has not drained delays
steps 3 and 4 until it has.

The configuration unit stores one packet at a time. A configuration flit
that arrives while a packet is held (from its header to step 4) is dropped
and sets ``sideband_error``; the array's ingress never sends one. A header
with target 5 to 7 is taken with its payload-free length of one flit, has no
other effect, and pulses ``sideband_reload_done``. A packet whose length does
not match its target (``last`` early or late) is dropped without
``sideband_reload_done``, clears the hold its header set, and sets
``sideband_error``. ``sideband_release`` releases every hold of its tag.

4.9 Sideband
------------

``sideband_live_tags[t]`` is 1 when tag t is held anywhere in the tile: in a
neighbour input buffer or output register (data flits and end tokens), a
register between the crossbar and a PE, a PE queue, a PE pipeline stage or
result path, or as cur of an active PE under the condition of 4.6. It is
registered once, one cycle
behind the state. Every register that holds a token counts, so that a
token moving between two registers, or between two tiles whose reports have
the same delay, is never missing from the report. A PE under reload counts
by its old program until the write of step 3 (4.8) and by the new one from
then on, so the cur of a PE whose slots are being written, which still
holds the old tag, is never reported as live.

``sideband_error`` is set by a flit into a full buffer, a configuration flit
on an input other than west, or a configuration flit while a packet is held.
It stays set until reset.

``sideband_release``, ``sideband_epoch`` are sampled by an input register.

5. Configuration packets
========================

5.1 Header
----------

A configuration packet is one header flit followed by its payload. The
final flit has ``last`` 1. The header's data field is laid out as follows.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
0        column      0: for the tile in column 0 of the row; 1: column 1
3:1      target      0 to 3: PE 0 to 3. 4: switch routes. 5 to 7: none
5:4      epoch       new epoch tag n, inserted by the ingress (6.2)
13:6     expect      bit i: wait for E(i) = n before the write (4.8)
31:14    --          0
=======  ==========  ===========================================================

5.2 PE payload
--------------

A PE packet has P = ceil(40 x D / 32) payload flits. At D = 6, the depth
of this release, a full PE reload is a header and 8 payload flits, 9 flits
in all on the lane. The specification's reload of 10 tokens is the payload
at D = 8 and is met by any depth up to 8. The payload is one bit string:
flit k holds bits 32k+31 to 32k, and slot s holds bits 40s+39 to 40s. Bits
beyond 40 x D are 0.

5.3 Switch route payload
------------------------

A switch packet has one payload flit with the four through masks: bits 7:0
for the north input, 15:8 east, 23:16 south, 31:24 west.

6. Array
========

6.1 Array ports
---------------

The array ports are listed below. AXI4-Stream ports follow the AXI4-Stream
protocol and are sampled on the rising edge of ``stream_clk``.

=======================  =====  ======  ==========================================
Port                     Dir    Width   Description
=======================  =====  ======  ==========================================
core_clk                 in     1       core clock
stream_clk               in     1       stream clock
core_rst_n               in     1       core reset, asynchronous assertion
stream_rst_n             in     1       stream reset, asynchronous assertion
s_axis_tdata             in     128     four 32-bit lanes; lane r is bits 32r+31:32r
s_axis_tkeep             in     16      byte enables; a lane is present if all 4 are 1
s_axis_tuser             in     1       1: configuration packet (first beat decides)
s_axis_tlast             in     1       final beat of a packet
s_axis_tvalid            in     1
s_axis_tready            out    1
m_axis_tdata             out    128     lane r is bits 32r+31:32r
m_axis_tkeep             out    16      4'hF for each lane that carries data
m_axis_tuser             out    7       3:0 end token on lane r, 5:4 tag, 6 error
m_axis_tlast             out    1       the beat carries at least one end token
m_axis_tvalid            out    1
m_axis_tready            in     1
scan_en                  in     1       scan shift enable
scan_in                  in     9       scan chain inputs
scan_out                 out    9       scan chain outputs
=======================  =====  ======  ==========================================

In the RTL, ``scan_out`` is 0 and ``scan_in`` is unused. The chains are
stitched after placement.

6.2 Ingress
-----------

The ingress takes AXI4-Stream packets of two kinds.

A data packet (``s_axis_tuser`` 0 on its first beat) is one epoch of input.
Each present lane word of each beat becomes a data flit for lane r, with the
ingress's current epoch tag E. After the words of the beat with
``s_axis_tlast`` 1, the ingress sends one end token of tag E on each of the
four lanes, and E becomes E+1. A lane word with only some of its byte
enables set is not sent. Reset sets E to 0.

A configuration packet (``s_axis_tuser`` 1 on its first beat) is one reload
set. The present words of lane r, in order, are row r's configuration
stream: a header, then as many payload words as its target needs (P, 1 or
0). The ingress sends them as configuration flits on lane r, writes E into
each header's epoch field and the tag field of every configuration flit,
and sets ``last`` on each packet's final flit. A packet whose words end
before its payload is complete is discarded. A configuration word with only
some of its byte enables set is not sent.

The ordering rules of the ingress are given below.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Rule
     - Reason
   * - A header for tile (r, c) waits until the tile's previous packet has been applied (``sideband_reload_done``).
     - the tile stores one packet
   * - Each lane advances on its own.
     - other rows keep running
   * - A data packet that follows a configuration packet waits until every packet of the set is applied, and the controller has released epoch E.
     - no new-epoch token can fill a buffer that an old one needs
   * - No data flit or header of epoch E is sent while tag E-2 is live anywhere in the array.
     - at most two tags are live, so tags never wrap
   * - The end token of epoch E, which opens epoch E+1, is sent only when tag E-1 is not live anywhere in the array.
     - as above

Because the old epoch's data and end tokens always come before the
configuration packet in the stream, a packet held at the ingress never blocks
a token that a pending reload needs. A PE in column 0 can still make tokens
of the new epoch before the release (4.8). Those that reach a column-1 tile
can wait in its west buffer for a held target, but the configuration flits
for that tile skip the buffer, and the reserve of 4.5 keeps a credit for
them, so a set never waits for its own release.

Lane r is sent to tile (r, 0) under credit flow control, one flit per cycle
at most. A lane can run ahead of the others by at most one configuration
packet (P+1 words); beyond that the beat split waits for every lane. After
a configuration packet, the ingress sends nothing more into the array until
the set is released; up to 9 further beats can still be taken on
``s_axis`` into its FIFO. The E-2 and E-1 rules are applied to whole beats,
for all lanes together, and the end tokens of E obey both. Because the end
tokens of E wait until epoch E-1 has left the array, egress lanes included,
the ingress stalls at each epoch boundary when epochs are short or the egress
is held back.

6.3 Epoch and drain controller
------------------------------

The controller counts the packets of the open reload set that are not yet
applied. It samples each row's tile reports through one row register. The
ingress and egress lane reports pass through the same number of registers
as a tile's report (the tile's own register and the row register), and a
lane counts every register that holds a flit, so that a flit is
never missing from the array's live set while it moves from a lane into a
tile or out of one. When the configuration packet has ended and every one of its
packets has been applied, it pulses ``sideband_release`` with
``sideband_epoch`` = E to all tiles. It gathers ``sideband_live_tags`` from
all tiles, the ingress lanes and the egress lanes into the array's live set,
and it sets the array error when a tile reports an error or three tags are
live at once.

6.4 Egress
----------

Egress lane r takes flits from the east output of tile (r, 1) and returns
its credits. A beat carries at most one word from each lane, all of the same
tag, and takes whichever lanes have such a word at its head. Lanes are taken
in rotating priority: the first lane with a head, starting after the one
that set the tag of the previous beat, sets the tag of the next. A data flit is sent as its data word
with ``m_axis_tkeep`` 4'hF for that lane. An end token is sent as a word of 0
with ``m_axis_tkeep`` 4'h0 for that lane and its end flag set in
``m_axis_tuser[3:0]``, and sets ``m_axis_tlast``.
``m_axis_tuser[5:4]`` gives the beat's tag. Order is kept within a lane
only. ``m_axis_tuser[6]`` is the array error, sticky until reset.

A lane counts a flit as live (6.3) until its beat enters the clock-crossing
FIFO, and beats leave ``m_axis`` in that order. So no word of epoch E leaves
before every lane's end token of epoch E-2 has left.

7. Configuration rules
======================

A configuration is correct when it keeps the rules below. The hardware
outcome of breaking one is given where it is defined. The configuration
generator of the testbench rejects every configuration that breaks one,
except where a test breaks a rule on purpose to see its outcome.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Rule
     - Outcome when broken
   * - Every routed input receives one end token per epoch (tied ports are never routed).
     - the epoch never ends at its outputs, until a reload in that epoch opens the loop of source sets that starves them (4.8)
   * - Every active PE has at least one source routed to its operand port.
     - its epoch never ends
   * - Per epoch, every slot's token inputs receive equal numbers of tokens, matching the program.
     - the PE never ends the epoch
   * - Two operands of one slot never name the same input.
     - both take one token (4.6)
   * - The expect mask names only inputs that receive end tokens: a routed neighbour input, or the result input of a PE that receives end tokens, whatever its route union.
     - the reload never completes
   * - Every column-0 west input has a through mask that is not 0, because the ingress ends every epoch on all four lanes.
     - the lane's end tokens block the west buffer
   * - No route leads to a tied output (north of row 0, south of row 3, west of column 0).
     - the output sends five flits on its credits from reset (3.2), and the sixth waits for a credit that never comes
   * - A reload leaves no queued token on an input that the new program does not name, and no token of the new epoch reaches a held PE before its commit on such an input (4.6).
     - the token stays queued and the epoch never ends
   * - In a data packet, the words of two lanes whose tokens meet at one PE are at most P+1 words apart.
     - the beat split waits for the lane ahead (6.2), and the array hangs until reset
