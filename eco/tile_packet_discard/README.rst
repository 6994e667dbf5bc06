.. ===========================================================================
.. README.rst : tile exercise, tail of a dropped packet
.. ===========================================================================

=======================================
Tile exercise: tail of a dropped packet
=======================================

This exercise is a late logic fix of the tile's configuration unit
(``cgra_config``), sized to be made in metal with one spare cluster. It
exists only as patches: ``rtl.patch`` changes ``rtl/cgra_config.sv`` in a
copy, and ``test.patch`` adds ``tb/eco_packet_discard_tb.sv``. The released
RTL does not carry it.

1. Change
=========

The configuration unit drops a configuration flit that arrives while a
packet is held, from its header to the reload done pulse (interface 4.8).
In the released design the drop covers only the flits that arrive while the
unit drains, writes or applies. Once the held packet is applied, the next
flit is taken as a header, even when it is the rest of the dropped packet,
so a word of its payload can start a reload or pulse
``sideband_reload_done``.

The exercise adds one register, ``discard``, with the synchronous reset of
the unit. A dropped flit with ``last`` 0 sets it, and the next
configuration flit with ``last`` 1 clears it. While it is set, the unit
sees no configuration flit (``flit_valid`` is ``cfg_valid`` and not
``discard``), so every flit of the dropped packet is dropped, up to and
including its final flit. The switch still takes each of these flits from
the west buffer and returns its credit. ``sideband_error`` is set by the
first dropped flit, as before, and stays set until reset.

2. Effect at the tile ports
===========================

The outcomes at the tile ports are given below for a packet whose header
arrives while another packet is held and whose later flits arrive after
that packet has been applied.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Later flit of the dropped packet
     - Released
     - Changed
   * - ``last`` 1, word reads as a header for target 5 to 7
     - one ``sideband_reload_done`` pulse
     - dropped
   * - ``last`` 1, word reads as a header for target 0 to 4
     - taken, length error
     - dropped
   * - ``last`` 0, word reads as a header
     - taken as a new packet, which takes the next packet's flits
     - dropped

The locked benches never see the change. The array's ingress sends a header
only once the tile's previous packet has been applied (interface 6.2), so no
flit reaches a held unit in any array run and ``discard`` stays 0. The
directed tile bench sends no flit to a held unit either. The error pulses
that the change removes follow a first drop, which has already set the
sticky ``sideband_error``.

3. Expected gate mapping
========================

The change maps onto one spare cluster as listed below. Names are those of
the synthesized tile (``1_synth.v`` of release 1.1). The unit's state
register is one-hot there, with ``state[0]`` for WAIT_HEADER and
``state[3]`` for RECEIVE. The same instances and nets are found in the
final netlist of release 1.1, where resizing has buffered some
``cfg_flit`` nets.

.. list-table::
   :header-rows: 1
   :widths: 8 10 57 25

   * - Gate
     - Cell
     - Inputs
     - Output
   * - flop
     - SDFHx1
     - D from g3, CLK from its ``core_clk`` leaf, SE ``scan_en``, SI on its chain
     - QN, which is not ``discard``
   * - g1
     - NAND2
     - ``cfg_valid``, ``_36076_`` (unit held, ``u_config.cell_818``)
     - not a dropped flit
   * - g2
     - OAI21
     - A1 not ``cfg_valid`` (``u_config.cell_126``), A2 ``_35970_`` (not ``cfg_flit[35]``), B ``_36103_`` (unit ``rst_n``)
     - reset or final flit
   * - g3
     - AOI21
     - A1 QN, A2 g1, B g2
     - D of the flop
   * - g4
     - NAND2
     - ``cfg_valid``, QN
     - drives net ``_36119_``
   * - g5
     - INV
     - g4
     - accepted valid

The accepted valid from g5 replaces ``cfg_valid`` at the six loads inside
the unit: ``u_config.cell_125`` B, ``cell_137`` B, ``cell_167`` B,
``cell_704`` A1, ``cell_736`` B and ``cell_819`` B2. Net ``_36119_``, the
unit's inverted valid, is driven by g4 in place of ``u_config.cell_126``,
whose output then feeds g2 alone, so that the register still sees every
flit. The load of ``cfg_valid`` in the switch (``u_switch.cell_3434``)
stays as it is, so the switch keeps returning credits. The flop has QN as
its one output, which is the polarity that g3 and g4 need.

4. Test
=======

``tb/eco_packet_discard_tb.sv`` instantiates ``cgra_tile`` and drives its
ports only, with ``scan_en`` 0. It holds ``core_rst_n`` low for 24 cycles,
loads an empty program into PE 0, and sends the header of a switch packet
two cycles after the program's final flit, while the unit writes the slots.
After ``sideband_reload_done`` it sends that packet's final flit, whose word
is a header for target 5. It then checks that a header for target 5 and a
route packet are taken again, and that a data flit passes west to east
after the release. It prints ``EXERCISE PASS`` or ``EXERCISE FAIL:`` with
the first failed check. Every register starts in a random state.

The runs are listed below with their outcomes. The netlist runs read the
final netlist of the release 1.1 tile (``tile_eco/8_final.v``).

.. list-table::
   :header-rows: 1
   :widths: 38 17 35 10

   * - Command
     - Design
     - Result
     - Time
   * - ``make exercise-rtl EXERCISE=tile_packet_discard``
     - released and changed RTL
     - released ``EXERCISE FAIL: cycle 101: final flit of the dropped packet: 1 sideband_reload_done pulses, 0 expected``, changed ``EXERCISE PASS``, target passes
     - 18 s
   * - the same with an ``rtl.patch`` that changes only the banner of ``cgra_config.sv`` (``EXERCISE_SRC`` set to its folder)
     - released RTL twice
     - ``exercise-rtl: FAIL: the changed RTL must pass the test``, target fails
     - 19 s
   * - ``make exercise-gate EXERCISE=tile_packet_discard EXERCISE_NETLIST=... EXERCISE_EXPECT=fail``
     - release 1.1 netlist
     - the same failure line, target passes
     - 84 s
   * - the same with ``EXERCISE_EXPECT=pass``
     - release 1.1 netlist
     - ``exercise-gate: FAIL: the test gave fail, pass was expected``, target fails
     - 87 s
   * - ``signoff run signoff/tile.toml --only bench``
     - changed RTL
     - ``PASS bench 15 of 15 items passed``
     - 91 s
   * - ``make tile-unit-bench``
     - changed RTL
     - 4 of 4 runs ``BENCH PASS``
     - 17 s
   * - ``make reset-x``
     - changed RTL
     - ``RESET-X PASS`` for both resets
     - under 1 min

No netlist of the changed tile exists yet, so the test has not been run on
one. The gate-level patch, its equivalence check and sign-off of the change
have not been made.
