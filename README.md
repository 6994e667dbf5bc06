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

![Routed tile, run T5](doc/images/tile_routed.png)

The routed tile of run T5 (`flow/tile/image.tcl` on its final database,
scaled down).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that gave it. Runs are listed in
`runs/runs.rst`. The RTL has not changed since commit `3f8d50c`. Runs T4
and A2 were built from commits `6d2af9e`; run T5 from the scripts of
commit `27cf980`, with an earlier draft of the clock-tree stage.

| Target                                        | Limit              | Measured                          | Run          | State  |
|-----------------------------------------------|--------------------|-----------------------------------|--------------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -25.1 ps                          | T4           | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +123.5 ps                         | A2           | met    |
| Tile placed instances                         | about 28,000       | 54,093 (`INSTR_DEPTH` 6)          | T4           | open   |
| Array own placed instances                    | about 14,000       | 13,501                            | A2           | met    |
| Tile routed setup WNS at SS                   | 0 ps or better     | -41.8 ps                          | T5           | open   |
| Tile routed hold WNS at SS                    | 0 ps or better     | +9.2 ps (FF not read)             | T5           | open   |
| Tile router markers                           | 0                  | 0                                 | T5           | met    |
| Tile mesh edge bands from mean clock arrival  | 30 ps              | -21.1 to -5.0 ps at SS            | T5           | met    |
| SLVT share, tile and array                    | 35% at most        | 1.4% (routed tile) and 0.0%       | T5, A2       | met    |
| Link rate in the peak workload                | 100%               | 100%                              | bench        | met    |
| Mutants caught, all and control               | 26 of 30, 14 of 20 | see `signoff/pending`             | mutants      | open   |
| Tile static IR drop at workload power         | 1.0% (tile share)  | 7.30% with the 10.8 um grid       | G1           | open   |
| Setup and hold in both modes, signed off      | met                | sign-off not run in full          | --           | open   |
| Arrival spread at the eight tile clock pins   | 20 ps              | 9.1 ps at SS, 5.4 ps at FF        | A3           | met    |
| Skew between adjacent tiles' mesh registers   | 100 ps             | flat check not run on the array   | --           | open   |
| Top channels and strips                       | 12 um at most      | 10.908 um channels, 11.988 um strips | A2        | met    |

## Test command

`make ci` runs what CI runs (`.ci/run` calls it): the lock, design and
bench checks of `signoff` for both levels, mutants on the array (whose draw
covers the tile's modules), the tile flow through global placement with its
constraint and supply checks, the array flow through placement on views of
the globally placed tile, `signoff run --early` on both levels, and
`scripts/check_floorplan.tcl` on both levels and on a broken case that it
must reject. `make model` runs the Murphi models outside CI.

`make signoff` builds both levels to GDS, runs `signoff run` on
`signoff/tile.toml` and then `signoff/array.toml`, and then the project's
own checks. Every step runs even when an earlier one fails, and the target
exits non-zero unless all passed. A sign-off run counts only with SIGNOFF
PASS. The own checks are listed below.

| Target              | Checks                                                              | Limit             |
|---------------------|---------------------------------------------------------------------|-------------------|
| `check-slvt`        | SLVT share of the standard cells of each routed level               | 35% at most       |
| `check-channels`    | widest gap from a tile to the next tile or the core edge            | 12 um             |
| `check-skew`        | flat clock skew between the two ends of each of the 20 mesh links   | 100 ps            |
| `check-flat-timing` | flat setup and hold, `func` and `shift`, at SS and FF               | no negative slack |
| `check-scan`        | shift simulation through the 4 tile and 9 array chains              | every bit         |
| `check-ir-sum`      | array drop plus scaled tile drop, times 1.25, on every tile         | 3% per rail       |
| `reset-x`           | four-state simulation, no control output unknown after reset        | no X or Z         |

`make check-cases` runs each check on a bad input under `tests/cases/`,
which it must fail.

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
- Trial netlist: both levels placed from the repository at 943 ps within
  the -47 ps target (runs T4 and A2).
- Tile routed on M1 to M6 with no router marker, GDS streamed and views
  written for every corner (run T5, in a build folder of its own).
- Tile strap-pitch analysis (`doc/power_grid.rst`), the hottest tile of
  the workload as the tile's power instance, and the tile's sign-off feed
  at the array's M7 landings.
- The project's own checks, each with a bad input that it must reject
  (`make check-cases`), and `make signoff`. On the routed tile of run T5
  the scan shift simulation passed through all four chains of 2,033
  flops, and the SLVT share is 1.4% of 57,569 cells.

Open:
- Tile setup after routing misses by 41.8 ps at SS (run T5), and hold at
  FF after routing was not read. The clock-tree stage committed is newer
  than the one that built T5, and `build/tile` has not been taken through
  the routing stages from the committed scripts.
- The tile grid as built (10.8 um M5 and M6 pitch) drops 7.3% at workload
  power against the tile's 1.0% share. The analysis chooses a 1.8 um pitch
  thinned to 10.8 um over the crossbar (0.84%), which is not yet in
  `flow/tile/4_pdn.tcl`.
- The array's bump-fed grid, scan chains and clock trunk are built (run
  A3, tile clock pins within 9.1 ps at SS), but no routed array has been
  read, so flat timing, mesh-link skew, the per-instance IR sum and the
  scan shift simulation have run only on their own small cases.
- `signoff run` has not been completed on either level. The four-state
  reset simulation and coverage have not been run from this commit.
- The tile is far above its planned 28,000 instances (54,093 placed at
  the smallest accepted `INSTR_DEPTH`, 6). The 3-entry operand queues for
  eight inputs per PE and the registered crossbar tables are most of it.
- The peak workload keeps 24 of the 32 multipliers busy every cycle. The
  eight free-running generators use ADD and XOR, because a multiply that
  reads the accumulator waits for the MAC pipeline.
- Mutants stand below their bar, as listed in `signoff/pending`.
- CI took 2,724 s in a clean clone with other runs sharing the machine,
  against the 20 minutes aimed at. The mutant draw and the tile's global
  placement take most of it.
- RTL freeze has not been declared.
