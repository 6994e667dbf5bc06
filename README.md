<!-- ======================================================================= -->
<!-- README.md : Imperatriz-CGRA array implementation                         -->
<!-- ======================================================================= -->

# Imperatriz-CGRA array

Imperatriz-CGRA is the reconfigurable dataflow array of a streaming
accelerator, built in the ASAP7 kit at 1.06 GHz (943 ps). Eight hardened
tiles sit in four rows of two. Each tile holds four processing elements
(32-bit ALU, two-stage 16x16 MAC, instruction slots in flops), an 8x8
crossbar of 36-bit flits under valid/credit flow control, and a
configuration unit that reloads one PE or the switch routes while the rest
of the array keeps running. The array top holds 128-bit AXI4-Stream
ingress and egress on their own 800 MHz clock, the clock-crossing FIFOs and
the epoch and drain controller. The design is not signed off.

![Placed tile, run T2](doc/images/tile_placed.png)

The placed tile of run T2 (`make tile-image`, scaled down).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that gave it. Runs are listed in
`runs/runs.rst`. The RTL has not changed since commit `3f8d50c`, which
runs T2 and A1 placed; the bench, link-rate and mutant figures come from
commit `e698d4b`. Run T3 used the ABC script of commit `755ce0e`.

| Target                                        | Limit              | Measured                         | Run          | State  |
|-----------------------------------------------|--------------------|----------------------------------|--------------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -22.5 ps                         | T3           | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +26.5 ps                         | A1           | met    |
| Tile placed instances                         | about 28,000       | 54,091 (`INSTR_DEPTH` 6)         | T3           | open   |
| Array own placed instances                    | about 14,000       | 12,445                           | A1           | met    |
| Tile synthesized cells                        | 84,000 at most     | 47,566                           | T2           | met    |
| SLVT share, tile and array                    | 35% at most        | 0.8% and 0.0% after placement    | T3, A1       | met    |
| Link rate in the peak workload                | 100%               | 100%                             | bench        | met    |
| Mutants caught, all and control               | 85% and 70%        | 66.7% and 60%                    | mutants      | open   |
| Setup and hold in both modes, routed          | met                | not routed yet                   | --           | open   |
| Static IR drop per rail at 1.25 x peak power  | 3%                 | not analysed yet                 | --           | open   |
| Skew between adjacent tiles' mesh registers   | 100 ps             | no clock tree yet                | --           | open   |
| Top channels and strips                       | 12 um at most      | 10 um channels, 12 um strips     | A1           | met    |

## Test command

`make ci` runs what CI runs (`.ci/run` calls it): the lock, design and
bench checks of `signoff` for both levels, mutants on the array (whose draw
covers the tile's modules), the tile flow through
placement with its constraint, placement and supply checks, the array
flow through placement on views of the placed tile, `signoff run --early`
on both levels, and `scripts/check_floorplan.tcl` on both levels and on a
broken case that it must reject. `make model` runs the Murphi models
outside CI.

## Tools

The project needs `signoff` (the sign-off command), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and rumur (Debian
package `rumur`). The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder         | Contents                                                       |
|----------------|----------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                         |
| `tb/`          | self-checking array testbench and reference model              |
| `model/`       | Murphi models of the link, epoch and reload protocol           |
| `constraints/` | SDC by level and mode                                          |
| `flow/`        | Yosys and OpenROAD scripts, one per stage                      |
| `signoff/`     | sign-off configurations, locked limits and open items          |
| `doc/`         | plan, interface specification, review table, protocol models   |
| `runs/`        | runs table and run records                                     |
| `scripts/`     | the project's own checks                                       |

## Closed and open

Closed:
- Interface specification, plan and review table (`doc/`), with the
  findings of both plan reviews settled in the specification.
- Murphi models of the message protocol and of the switch cycle, both
  passing under five minutes, each seen to fail on twelve broken rules.
- Full RTL of both levels, lint-clean; the testbench's twelve runs pass,
  with a link rate of 100% in the peak workload.
- Array placed at 943 ps with +26.5 ps of setup slack at SS.

Open:
- Tile placed setup met the target in run T3 (-22.5 ps) only in a build
  folder of its own, before comment and view-script edits; a rebuild of
  `build/tile` from the committed scripts has not been read yet. The array
  (run A1) was placed against views of the older tile of run T2.
- The tile is far above its planned 28,000 instances (54,091 placed at
  the smallest accepted `INSTR_DEPTH`, 6). The 3-entry operand queues for
  eight inputs per PE and the registered crossbar tables are most of it.
- The peak workload keeps 24 of the 32 multipliers busy every cycle. The
  eight free-running generators use ADD and XOR, because a multiply that
  reads the accumulator waits for the MAC pipeline.
- Mutants: 20 of 30 caught (bar 85%) and 12 of 20 in control logic (bar
  70%). The row stands in `signoff/pending`; the survivors sit in PE and
  switch logic of single tile instances that the runs leave idle.
- Coverage, clock trees, routing, power grid to the bumps, IR drop, scan
  stitching, flat timing and every routed check are not done yet. CI takes
  far longer than the 20 minutes aimed at, because the tile is placed with
  repair and mutants take about half an hour.
