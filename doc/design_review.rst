.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

===========================
Imperatriz-CGRA plan review
===========================

1. Findings
===========

The plan was reviewed twice before design work. Each finding below was
worked as a concrete failing case against the plan. The table gives the
severity, the fix now in the specification (``doc/interface.rst`` and
``doc/plan.rst``), and the test or run that covers it. A cover marked
"open" is not yet in place.

1.1 First review
----------------

The findings of the first review are listed below.

===  ================================  ========  ==========================================  =============================
ID   Failing case                      Severity  Fix or reason for none                      Cover
===  ================================  ========  ==========================================  =============================
R1   Through traffic reaches a west    high      One through mask per neighbour input in     bench ``test=reload``
     buffer with no route and blocks             the route table, written by a switch
     its lane and the configuration              route packet (interface 4.7, 5.3).
     behind it.
R2   New-epoch tokens fill a shared    high      Whole-packet store, one packet per tile,    Murphi ``cgra_protocol``;
     buffer ahead of the last old                new-epoch data held until the set is        bench ``test=reload``
     token that a reload needs.                  released, rewritten PE held
                                                 (interface 4.8, 6.2).
R3   Two operands from one link        medium    Each delivered token carries its input      bench ``test=operands``
     are paired by arrival order.                index and each operand names its input
                                                 (interface 4.6).
R4   Drain is declared while the       medium    Drain also needs empty queues for the       bench ``test=reload``
     final old firing is still in                old epoch, an empty pipeline and result
     the MAC.                                    path (interface 4.8 step 2).
R5   Merged streams and tied ports     high      Every producer ends each epoch with one     Murphi ``cgra_protocol``;
     cannot report drain.                        end token, outputs merge them (4.4), and    bench ``test=reload``
                                                 tied inputs are never routed or expected.
R6   A reset of one FIFO side leaves   high      Each FIFO side is reset by either           bench ``test=reset_core``,
     stale beats in the other.                   domain's reset, released together, and      ``test=reset_stream``,
                                                 each reset lasts at least 20 ns             ``test=reset_min``  
                                                 (interface 2.2).
R7   A core reset alone breaks         high      Egress holds the presented beat and         bench ``test=reset_core``
     AXI4-Stream on both ports.                  closes an open packet with a null beat;
                                                 ingress discards to the next ``tlast``
                                                 (interface 2.3).
R8   Epoch tags stall running PEs      high      A PE not under reload follows the epochs    Murphi ``cgra_protocol``;
     and wrap.                                   of its port, and no flit of epoch E is      bench ``test=backpressure``
                                                 sent while tag E-2 is live (6.2).
R9   Flat hold at FF across a mesh     high      Mesh port budgets carry a -min of -50 ps    ``check-flat-timing`` and
     boundary covers only about                  against the mean clock arrival, and the     ``check-skew`` on run A5:
     35 ps of skew.                              tile clock pins are balanced by a           mesh hold +25.0 ps at FF,
                                                 scripted trunk (plan 6).                    skew 36.0 ps at SS
R10  Locked ``cells`` are twice the    none      Not changed. The lock is a ceiling at       placed count in every run
     planned sizes.                              twice the estimate, and the placed count    record
                                                 is held to 28,000 and 14,000 through
                                                 ``INSTR_DEPTH``.
R11  14 um edge strips exceed the      medium    Both strips are 12 um.                      ``scripts/check_floorplan``
     12 um channel limit.                                                                    in CI (runs A1, A2);
                                                                                             ``check-channels`` on A5,
                                                                                             11.988 um
R12  The IR split has no margin and    low       Tile pitch a multiple of the M7 strap       ``check-ir-sum`` on A5 with
     leaves the M6 between landings              pitch, tile IR fed at the M7 landings,      runs S4 and S5: 1.48%
     uncounted.                                  hottest tile as power instance, each
                                                 level aims about 10% under its share.
R13  Reload length does not fit the    low       The route mask is a field of the            bench counts reload flits
     sizing range.                               instruction, and a reload is                (``test=backpressure``)
                                                 ceil(40 x D / 32) payload flits plus
                                                 one header (interface 5.2).
R14  Shift-mode case analysis in the   medium    ``scan_en`` is free in the flow SDC and     sign-off timing in mode
     flow leaves ICG-gated registers             held only in sign-off's modes.              ``shift``: runs S4 (tile)
     untimed.                                                                                and S5 (array)
===  ================================  ========  ==========================================  =============================

1.2 Second review
-----------------

The second review found the cases below. Each held for the plan as first
written.

===  ================================  ========  ==========================================  =============================
ID   Failing case                      Severity  Fix or reason for none                      Cover
===  ================================  ========  ==========================================  =============================
S1   A second packet for one tile,     high      A reload set is its own configuration       bench ``test=ordering``;
     held at the ingress, blocks the             packet in the stream, and the old epoch's   Murphi ``cgra_protocol``
     old-epoch data that the first               data and end tokens always precede it, so
     packet needs.                               a held packet never blocks a token that a
                                                 reload waits for (interface 6.2).
S2   Two producers share a running     high      Each crossbar output merges the end tokens  bench ``test=ordering``;
     PE's input across an epoch                  of its sources and passes no flit of epoch  Murphi ``cgra_switch_cycle``
     boundary, and the PE mixes                  t+1 before the merged end token of t
     epochs.                                     (interface 4.4).
S3   An end token cannot be told       medium    Every last-marked data flit is an end       bench ``test=operands``
     from a final result.                        token, never an operand, sent after the
                                                 final result (interface 3.1).
S4   Expected end-token counts do      medium    With merging at every output, each link     bench ``test=reload``
     not fit in one header flit.                 carries exactly one end token per epoch,
                                                 so the header needs one expect bit per
                                                 input (interface 5.1).
S5   A stream reset alone leaves a     high      A stream reset resets the whole array       bench ``test=reset_stream``
     tile with half a configuration              (interface 2.2).
     packet.
S6   Egress packing is undefined for   medium    A beat carries whichever lanes have a word  bench ``test=ordering``
     unequal row traffic.                        of one tag, marked by ``m_axis_tkeep``,
                                                 in order within a lane only (6.4).
===  ================================  ========  ==========================================  =============================

1.3 Closure round
-----------------

The routed levels of runs T7 and A5 and their sign-off runs S4 and S5
gave the cases below. Each was traced to its cause before the fix. A
cover marked "open" has not yet been run on the fixed design.

===  ================================  ========  ==========================================  =============================
ID   Failing case                      Severity  Fix or reason for none                      Cover
===  ================================  ========  ==========================================  =============================
C1   The credit counters' clock        high      Clock tree with balanced buffer levels and  runs T9 and T10 arrivals by
     carries about 75 ps of wire                 leaf clusters of at most 20 um, so every    band; S6 ``clocks``
     delay, so it sits 36 ps before              edge band is cell-dominated like the gated
     the port reference at SS and                registers (plan 6).
     20 ps after it at FF.
C2   Hold padding for the -50 ps       high      Mesh hold budget split 10 ps at the inputs  S26 ``slack`` (setup +5.5,
     input budget sits on the                    and 90 ps at the outputs, 100 ps in all     hold +3.3 ps);
     setup-critical credit path                  (plan 3.2).                                 ``check-flat-timing`` in
     (seven hold buffers, -43 ps).                                                           C3, mesh-link hold +33.3 ps
                                                                                             at FF
C3   One BUFx24 drives 69 reset        medium    Placed trees of at most 16 loads a buffer   S26 and S27 ``electrical``:
     loads over a long wire, 410 ps              on every net of more than 100 loads, and    no pin over 320 ps, tile
     of slew at SS.                              20% slew and load margins before routing.   worst 304.9 ps at SS
C4   A PE under load reports its       high      The old tag is not counted while the PE     bench ``test=stale_tag``
     old tag as live, and a held                 is written (interface 4.9, RTL change
     reload set raises the array                 after the freeze).
     error with three tags live.
C5   A free-running PE of a reload     medium    The outcome is given exactly (interface     bench ``test=reload``
     set fires its old program in                4.8).
     the new epoch before its
     packet arrives.
C6   Eight of the 32 PEs never         medium    Workload programs pass tokens around one    bench ``test=workload``
     multiply in the peak workload.              ring through all 20 links with MULS and     (``mul_busy_pct``)
                                                 MACS.
C7   The flow reads 49.0 mW for the    medium    Both read the bench's steady window, and    run P1
     hottest tile and sign-off                   the flow bounds propagated toggles to a
     21.6 mW.                                    glitch-free rate.
C8   Core ``scan_in`` ports run        high      Chains ordered by placement from the south  S27 ``slack`` in both modes
     straight to the row-0 tiles                 edge with a lockup latch at each tile, and  (setup +48.0 ps at SS);
     across the array (-514 ps),                 test nets repaired like any other net.      ``check-scan`` in C3
     exempt from repair.
C9   Hold buffers from a blanket       medium    Lockup latches between clock branches and   C3 on A13: 2,327 hold
     15 ps margin make a third of                margins from the measured gap between       buffers of 18,086 own
     the array's own cells.                      estimate and extraction.                    cells; hold at FF +5.0 ps
                                                                                             on the global routes,
                                                                                             -2.3 ps extracted before
                                                                                             the ECO, +1.2 ps in S27
C10  Stage stamps hash the build       low       Stamps hash file contents only.             T10 moved to ``build/tile``:
     folder's path, so a moved                                                               synthesis to pins kept
     folder rebuilds every stage.
C11  The east strip's gated            high      The gates of each strip hang on a delay     run A10 (extracted,
     ``stream_clk`` port registers               line set by the port registers behind       -11.7 ps at SS)
     sit 67 ps before the mean                   them (plan 5.1).
     (A9, limit 62.5 ps).
C12  Hold on the global routes is a    medium    Hold ECO on the extracted routed array by   runs E1 (A9) and A10
     few ps off the extracted wires              threshold swaps, which keep every wire.
     on a few endpoints (-1.3 ps).
C13  Flat timing keeps one SPEF's      high      Nets through tile pins are stitched from    run F1 (sideband hold
     wire on each net through a tile             both SPEFs and read last.                   -29.0 to +36.2 ps at FF);
     pin, so the tile outputs lost                                                           ``check-flat-timing-case``
     their wire inside the tile.
C14  A hold endpoint whose data path   medium    The ECO moves the clock buffers that serve  run E2 (A11, -0.8 to
     is all R already has no swap                only that register and at most three        +3.0 ps at FF), sign-off
     left (C2: -0.8 ps at FF on a                others to a faster flavour, under the       S25
     reset path, capture clock 116 ps            setup and hold margins.
     after launch).
===  ================================  ========  ==========================================  =============================

1.4 Reload cases after freeze
-----------------------------

Directed cases worked through the RTL after freeze gave the faults below.
Each failing case is a bench run that hangs or loses a token on the RTL
before the fix and passes after it.

===  ================================  ========  ==========================================  =============================
ID   Failing case                      Severity  Fix or reason for none                      Cover
===  ================================  ========  ==========================================  =============================
D1   A column-0 PE runs into epoch n   high      Configuration for a tile skips its west     Murphi ``cgra_protocol``
     and sends its results east, so              buffer through a register of its own, and   (column-0 producer);
     tag-n flits stand between the               from the first header that a column-0       reload bench runs
     flits of a packet for (r,1) in              tile forwards east until the release, its   ``column1_pe``,
     its west buffer. The held target            east output keeps one credit for            ``column1_two_packets``,
     fills its queue, a tag-n flit               configuration (interface 4.5).              ``column1_switch``,
     waits at the buffer head, and                                                           ``column0_no_generator``,
     the set is never released.                                                              ``column0_then_column1``,
                                                                                             ``model_column1``
D2   A token of the new epoch reaches  high      A held PE queues every token of the new     reload bench runs
     a held PE between the write of              epoch until its commit, and discards        ``held_token``,
     the old slot that named its                 old-epoch tokens of inputs that the old     ``held_discard``
     input and the new one, and is               program does not name (interface 4.6).
     dropped.
D3   An expect bit names the result    medium    The end token of a PE with a route union    reload bench run
     input of a sink PE (route union             of 0 passes through its result path and     ``expect_sink``
     0), whose E(4+p) never moves,               moves E(4+p) (interface 4.2, 7).
     and the reload never completes.
D4   The peak workload's window holds  medium    A second workload keeps all 20 links and    workload bench
     no reload.                                  31 of 32 PEs busy through a whole reload
                                                 of one PE. The reloaded PE, fed by its
                                                 ingress lane, multiplies in 74% of the
                                                 window's cycles.
D5   A reload target's new-epoch       high      No flit of any tag is held at an east       reload bench runs
     results leave through a column-0            output. The credit reserve of D1 keeps      ``generator_other_row``,
     east output that is held for a              configuration free while data still         ``column1_first``
     column-1 packet (a generator of             flows (interface 4.5).
     another row routed through it,
     or a column-0 target whose
     packet follows the column-1
     packet). The target never
     drains, and the set is never
     released.
D6   A set holds two packets for one   high      Each header that a held PE takes starts     reload bench run
     PE. A new-epoch token that                  the queue rule of 4.6 again, so the slot    ``second_packet_token``
     reaches the PE during the second            writes of every packet queue new-epoch
     packet's slot writes is dropped.            tokens.
D7   A set holds the packet of a PE    high      The drain of a PE target waits for its      reload bench runs
     or switch on the way of a PE                pipeline and for its end token of epoch     ``consumer_first``,
     target's new-epoch results                  n-1 to leave the result path. Results of    ``consumer_other_row``,
     before that target's packet (in             tag n left there are kept and leave by      ``switch_between``,
     its row, in another row, or a               their old routes after the write, while     ``column1_then_column0``,
     switch between). The held                   end tokens of tag n wait at each old        ``route_moved``,
     consumer stops taking the                   output that the new program drops           ``ring_reload``,
     results, the target never                   (interface 4.4, 4.8). The ingress's         ``ring_held_egress``,
     empties its result path, and the            column-1 header wait is removed (6.2).      ``running_generator``,
     set is never released.                                                                  ``route_moved_held_egress``,
                                                                                             ``held_operand_port``;
                                                                                             Murphi ``cgra_protocol``
                                                                                             scenarios 8, 10, 11 and
                                                                                             faults ``drain_new``,
                                                                                             ``discard``,
                                                                                             ``union_until_end``,
                                                                                             ``union_while_queued``
===  ================================  ========  ==========================================  =============================
