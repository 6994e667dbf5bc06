.. ===========================================================================
.. rtl_freeze.rst : RTL freeze and the changes after it
.. ===========================================================================

==========
RTL freeze
==========

The RTL was frozen at commit ``00af862``. Two changes were made before the
freeze, after the first routed tile and the first tile sign-off run, and
two after it, each for a failure that a run or a test showed. Later RTL
changes need a reason from a report, a review finding or a failing test.

1. Changes
==========

The four changes are listed below.

======================  ===============================  ========================================
Unit                    Failure                          Change
======================  ===============================  ========================================
``cgra_pe``             bench run ``reload_idle``        route union registered at the commit
``cgra_tile``           setup at SS, ``sideband_error``  switch error registered before the flag
``cgra_pe``             bench run ``stale_tag``          a PE under load leaves its old tag out
                        (after the freeze)               of ``sideband_live_tags``
``switch_input``        setup at SS, ``switch_error_q``  overflow registered beside each edge
                        (sign-off run S6, after the      buffer
                        freeze)
======================  ===============================  ========================================

1.1 Route union of a reloaded PE
--------------------------------

An idle PE that is given a route to an output, while two other PEs still
merge their end tokens of the old epoch there, joined the switch's source
set of that output at its first slot write. Its source epoch was still the
old tag until the commit, so the switch counted it as a source of the old
epoch and absorbed the second merged end token, which never reached the
egress. Traced in ``reload_idle`` (seed 1) on tile (0,1), east output:

::

  2462  pe_write[2] writes slot 0, pe_route_union[2] has the east bit, epoch[6] = 0
  2466  PE 0 end token of tag 0 granted with absorb[4][1] = 1
  2468  PE 1 end token of tag 0 granted with absorb[5][1] = 1, merged end token lost
  2469  pe_commit[2] sets epoch[6] to 1

The union that the switch reads is now a register loaded at
``cfg_commit``, the edge at which the source epoch is set, as section 4.8
of the interface specification orders it. The PE's own uses of the union
read the slot fields directly and are unchanged. ``reload_idle`` seeds 1
to 3 and ``programs_traffic`` seeds 1 to 4 pass. Tile synthesis grew from
52,920 to 52,944 cells (32 flops).

1.2 Switch error
----------------

The worst setup path of the tile after the clock tree (run T6) ran from a
mesh valid input through the overflow decode of the input buffers into the
sticky error flag:

::

  Startpoint: mesh_south_valid_in (input port clocked by core_clk)
  Endpoint: sideband_error$_SDFF_PN0_
                        613.00  918.24 v input external delay
                               1194.51   data arrival time
                               1147.10   data required time
                                -47.41   slack (VIOLATED)

The next endpoint missed by 3.5 ps. The switch's error is now registered
once before it joins ``sideband_error``, which reports an overflow one
cycle later. The specification gives no cycle for the flag.

1.3 Stale tag of a PE under load
--------------------------------

An idle PE that is given a generator slot while its slots are written
follows the new program in ``active`` and ``generator`` at once, but keeps
its old ``cur`` tag until the commit. Its live-tag term then reported the
old tag as live, and with the new epoch held and the next already live the
controller saw three live tags and raised the array error. The directed
bench run ``stale_tag`` shows it in tile (1,1):

::

  TAGDBG 293.5 ctl_live 1101 err 0 | pe2 cur 0 load 1 act 1 gen 1 live 0001
  TAGDBG 294.5 ctl_live 1101 err 1 | pe2 cur 0 load 1 act 1 gen 1 live 0001
  BENCH FAIL: 6.4: array error flag m_axis_tuser[6] set

A PE under load (``loading``) no longer counts its ``cur`` tag, as section
4.9 of the interface specification states. With the change ``stale_tag``,
``workload`` (link rate and multiplier share 100%), ``reload``,
``reload_idle``, ``programs_traffic`` and ``operands`` pass at seed 1.
Tile runs from T10 on carry it. Run T9 was built before it.

1.4 Overflow beside the edge buffer
-----------------------------------

Sign-off run S6 on the routed tile T10 missed setup at SS at one endpoint,
from a mesh valid input through the overflow decode of the four edge
buffers to the switch error register (``signoff/tile`` report
``timing/func/SS/setup.rpt``):

::

  Startpoint: mesh_south_valid_in (input port clocked by core_clk)
  Endpoint: switch_error_q$_SDFF_PN0_
                              0.6130    0.8855 v input external delay
       1   15.2601    0.0265    0.0216    0.9473 v wire3471/Y (BUFx6f_ASAP7_75t_SL)
       1    7.0197    0.0456    0.0845    1.0318 v u_switch.cell_5723/Y (OR4x2_ASAP7_75t_SL)
                                          1.1383   data arrival time
                                          1.1316   data required time
                                         -0.0068   slack (VIOLATED)

The register gathers the overflow of the four edges, so from one edge or
another the late valid input crosses half the tile; the path also breaks
section 4.1 of the interface specification, by which mesh inputs are
written into the edge buffer without other logic. Each ``switch_input``
now registers its own overflow beside its buffer, and the four registers
feed the switch error register, which reports an overflow one cycle later
again. The specification gives no cycle for the flag (section 4.9). With
the change the array bench (``signoff run signoff/array.toml --only
design,bench``: 16 of 16 items, link rate and multiplier share 100%,
18,588 cycles) and the directed tile bench (``make tile-unit-bench``) pass.
Tile runs from T11 on carry it.

2. Checks at the freeze
=======================

``signoff run signoff/array.toml --only lock,design,bench`` passed on the
frozen RTL with the committed testbench (16 of 16 bench items, link rate
100%, 21,732 cycles). The routed tile of run T6 was built from the RTL
before the freeze, so the frozen RTL has not yet been placed or routed.
