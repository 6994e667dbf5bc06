.. ===========================================================================
.. README.rst : array exercise, first reload set that loads nothing
.. ===========================================================================

===================================================
Array exercise: first reload set that loads nothing
===================================================

This exercise is a late logic fix of the array's epoch and drain controller
(``epoch_controller``), sized to be made in metal with one spare cluster
beside the controller. It exists only as patches: ``rtl.patch`` changes
``rtl/epoch_controller.sv`` in a copy, and ``test.patch`` adds
``tb/eco_first_set_tb.sv``. The released RTL does not carry it.

1. Change
=========

The controller releases a reload set once the configuration packet has
ended and every packet of it has been applied (interface 6.3). A packet
that ends before its payload is complete is discarded by the ingress
(interface 6.2), so a set can be released with no packet applied at all.
After reset every route is 0, and if the first set loads nothing, the next
epoch blocks at the west buffers of column 0 with nothing at the ports to
say why.

The exercise adds one register, ``array_loaded``, with the synchronous
reset of the controller. It is set once any tile is busy, which every
packet makes its tile for a cycle at least, and it stays set until reset. A
release while it is still 0 sets the array error, which the egress shows on
``m_axis_tuser[6]`` and which stays set until reset. Later sets that load
nothing are released as before, without an error.

2. Effect at the array ports
============================

The outcomes at the array ports are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Released
     - Changed
   * - First set after reset loads nothing, then a route set and an epoch of data
     - ``m_axis_tuser[6]`` 0
     - ``m_axis_tuser[6]`` 1
   * - A later set loads nothing
     - ``m_axis_tuser[6]`` 0
     - ``m_axis_tuser[6]`` 0
   * - A set of one header for target 5
     - ``m_axis_tuser[6]`` 0
     - ``m_axis_tuser[6]`` 0

The locked benches never see the change. Every run of the array bench
starts each reset with a set that loads routes and programs, so a tile is
busy before the first release. The set of cut-short packets in the
``ordering`` run comes later, and is released without an error on both
designs, as interface 6.2 requires.

3. Expected gate mapping
========================

The change maps onto one spare cluster as listed below. Names are those of
the synthesized array (``1_synth.v`` of release 1.1). The same instances
and nets are found in its final netlist, where placement has buffered the
controller's reset and the error net.

.. list-table::
   :header-rows: 1
   :widths: 8 10 57 25

   * - Gate
     - Cell
     - Inputs
     - Output
   * - flop
     - SDFHx1
     - D from g2, CLK from its ``core_clk`` leaf, SE ``scan_en``, SI on its chain
     - QN, which is ``array_loaded``
   * - g1
     - NAND2
     - ``_00152_`` and ``_00153_`` (tiles idle, ``u_controller.cell_26`` and ``cell_27``)
     - a tile is busy
   * - g2
     - OAI21
     - A1 QN, A2 g1, B ``\u_controller.rst_n``
     - D of the flop
   * - g3
     - NOR2
     - ``_00101_`` (QN of ``u_controller.release_out``), QN
     - release before any packet
   * - g4
     - INV
     - g3
     -
   * - g5
     - NAND2
     - ``_00104_`` (QN of ``u_controller.array_error``), g4
     - error with the new term

The flop holds the complement of ``array_loaded``, so that its reset value
of 1 comes from B of g2 and its one output QN is ``array_loaded`` itself.
The output of g5 replaces net ``array_error`` at input A of
``u_controller.cell_54``, the OR into the error register. The other load of
``array_error``, the egress error synchronizer, stays as it is.

4. Test
=======

``tb/eco_first_set_tb.sv`` instantiates ``cgra_array`` and drives its ports
only, with ``scan_en`` 0 and ``m_axis_tready`` 1. After a 40 ns reset of
both domains it sends a route set that passes every row west to east, an
epoch of one word a lane, a set of one header for target 5, another epoch,
a set whose only packet is a PE header alone, and a third epoch, and
expects ``m_axis_tuser[6]`` 0 on every beat. After a second reset it sends
the cut-short set first, then the route set and an epoch, and expects
``m_axis_tuser[6]`` 1 on every beat of that epoch. Every word must leave on
its own lane. It prints ``EXERCISE PASS`` or ``EXERCISE FAIL:`` with the
first failed check. Every register starts in a random state.

The runs are listed below with their outcomes. The netlist runs read the
final netlist of the release 1.1 array (``array/7_final.v``), with the tile
as RTL or as the release 1.1 tile netlist (``tile_eco/8_final.v``).

.. list-table::
   :header-rows: 1
   :widths: 38 17 35 10

   * - Command
     - Design
     - Result
     - Time
   * - ``make exercise-rtl EXERCISE=array_first_set``
     - released and changed RTL
     - released ``EXERCISE FAIL: 443.1 ns: epoch 0 after a first set that loaded nothing: m_axis_tuser[6] is 0 in 2 of 2 beats``, changed ``EXERCISE PASS``, target passes
     - 93 s
   * - ``make exercise-gate EXERCISE=array_first_set EXERCISE_NETLIST=... EXERCISE_EXPECT=fail``
     - release 1.1 array netlist, tile RTL
     - the same failure line, target passes
     - 116 s
   * - the same with ``EXERCISE_TILE_NETLIST=...``
     - release 1.1 array and tile netlists
     - the same failure line, target passes
     - 366 s
   * - the same as the second row with ``EXERCISE_EXPECT=pass``
     - release 1.1 array netlist, tile RTL
     - ``exercise-gate: FAIL: the test gave fail, pass was expected``, target fails
     - 114 s
   * - ``signoff run signoff/array.toml --only bench``
     - changed RTL
     - ``PASS bench 16 of 16 items passed``
     - 93 s
   * - ``make reset-x``
     - changed RTL
     - ``RESET-X PASS`` for both resets
     - under 1 min

No netlist of the changed array exists yet, so the test has not been run on
one. The gate-level patch, its equivalence check and sign-off of the change
have not been made.
