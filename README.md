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
`runs/runs.rst`. The RTL is frozen at commit `00af862`
(`runs/rtl_freeze.rst`). Run T6 was built from the scripts of commit
`edbd89e` with the RTL before the freeze, and runs S1 and A4 judged the
tile of run T5 (an earlier draft of the clock-tree and routing stages).

| Target                                        | Limit              | Measured                             | Run     | State  |
|-----------------------------------------------|--------------------|--------------------------------------|---------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -25.1 ps                             | T4      | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +123.5 ps                            | A2      | met    |
| Tile placed instances                         | about 28,000       | 54,093 (`INSTR_DEPTH` 6)             | T4      | open   |
| Array own placed instances                    | about 14,000       | 19,151 after routing                 | A4      | open   |
| Tile routed setup WNS at SS                   | 0 ps or better     | -84.1 ps (extracted, flow)           | T6      | open   |
| Tile routed hold WNS at FF                    | 0 ps or better     | -14.1 ps (extracted, flow)           | T6      | open   |
| Array routed setup and hold, sign-off         | 0 ps or better     | -18.1 ps setup SS, -28.8 ps hold SS  | A4      | open   |
| Router markers, tile and array                | 0                  | 0 and 0                              | T6, A4  | met    |
| Tile mesh edge bands from mean clock arrival  | 30 ps              | -18.4 to +5.6 ps at SS after the tree | T6     | met    |
| SLVT share, tile and array                    | 35% at most        | 1.8% and 0.4%                        | T6, A4  | met    |
| Link rate in the peak workload                | 100%               | 100%                                 | bench   | met    |
| Mutants caught, all and control               | 26 of 30, 14 of 20 | array 27 of 30, tile draw 23 of 30   | mutants, S2 | open |
| Tile static IR drop at workload power         | 1.0% (tile share)  | 0.54% VDD, 0.64% VSS (sign-off)      | S2      | met    |
| Array static IR drop                          | 1.4% (array share) | 1.99% VDD, 1.73% VSS                 | A4      | open   |
| IR sum on every tile instance, 1.25 x power   | 3% per rail        | 4.61% on tile (1,1)                  | A4      | open   |
| Arrival spread at the eight tile clock pins   | 20 ps              | 14.5 ps at SS, 8.5 ps at FF          | A4      | met    |
| Skew between adjacent tiles' mesh registers   | 100 ps             | 34.5 ps at SS (flat, 20 links)       | A4      | met    |
| Top channels and strips                       | 12 um at most      | 11.988 um widest gap                 | A4      | met    |
| Setup and hold in both modes, signed off      | SIGNOFF PASS       | SIGNOFF FAIL on both levels          | S1, S2, A4 | open |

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
- Full RTL of both levels, frozen at commit `00af862` after two fixes that
  a bench run and a routed tile called for (`runs/rtl_freeze.rst`).
- Testbench of twelve runs with a link rate of 100% in the peak workload.
  Mutants: 27 of 30 caught and 20 of 20 in control logic, so no mutant row
  stands in `signoff/pending`.
- Trial netlist: both levels placed from the repository at 943 ps within
  the -47 ps target (runs T4 and A2).
- Tile strap pitch derived from the placed tile's current map
  (`doc/power_grid.rst`) and built: 1.8 um M5 and M6 straps thinned to
  10.8 um over the crossbar. Global routing of the tile stayed free of
  overflow with it (run T6).
- Tile routed from the repository on M1 to M6 with the new grid, no router
  marker, GDS streamed (run T6). Array routed on M2 to M7 against the
  routed tile of run T5, no router marker, tile GDS merged, bump-fed grid
  on M7 to M9 with 55 pads (run A4).
- `signoff run` in full on both levels (runs S1 and S2 on the tile, A4 on
  the array), with every miss in `signoff/pending`.
- Own checks on routed data: scan shift through the four tile chains of
  2,033 flops (S1) and the nine array chains of 70,625 scan flops (A4),
  mesh-link skew 34.5 ps at SS and widest gap 11.988 um (A4), SLVT shares.
- Tile static drop on the 1.8 um grid: 0.54% on VDD and 0.64% on VSS at
  sign-off, fed at the M7 landings (run S2), within the 1.0% share.

Open:
- Timing is not met at either level. The routed tile of run T6 misses
  setup at SS by 84.1 ps, through long-wire buffers on the PE reset
  fan-out and seven stacked hold buffers on east mesh inputs, both placed
  by repair on the global routes. Run T7, from the frozen RTL with 15 ps
  repair margins, routed with no marker at -45.1 ps setup at SS and
  -29.4 ps hold at FF, both worst on east mesh inputs. It was not
  finished or signed off.
- Static drop: the array drops 1.99% against its 1.4% share, and the IR
  sum over both levels is 4.61% on tile (1,1) against 3% (run A4, with the
  tile's earlier grid). The tile alone, on its 1.8 um grid, drops 0.64% at
  sign-off (run S2), and the sum has not been taken with it.
- The array's sign-off misses (A4) include equivalence on the row-0
  tiles' `scan_in` (the array's chain segments sit ahead of them), n-wells
  without a tap in the merged GDS, clock port skew, output hold on
  `m_axis_tdata`, and the gate-level simulation, which stops at time 0 on
  the `no_overflow` assertion of `pe_operand_queue`.
- Flat timing of the routed array (A4, with the T5 tile's SPEF) misses
  setup at SS by 19.3 ps and hold at FF by 30.6 ps in `func`, and hold at
  FF by 13.7 ps in `shift`. The four-state reset simulation has not run
  on routed data. Coverage on the array's bench was not run after the
  bench changed. The tile's own mutant draw catches 23 of 30 (run S2).
- A timing ECO stage on the extracted layout was tried on the T5 tile and
  stopped: its detailed route counted 733,985 violations at half of the
  first pass. It is not in the flow.
- While a PE's slots are written, `active` and `generator` follow the new
  program while `cur` keeps the old epoch, so an idle PE given a generator
  slot could report a stale tag in `sideband_live_tags` for a few cycles.
  Found by reading the RTL, not by a test.
- The tile is far above its planned 28,000 instances (54,093 placed at
  the smallest accepted `INSTR_DEPTH`, 6), and the array's own logic grew
  to 19,151 cells after routing, against about 14,000.
- The peak workload keeps 24 of the 32 multipliers busy every cycle. The
  eight free-running generators use ADD and XOR, because a multiply that
  reads the accumulator waits for the MAC pipeline.
- Sign-off gives the named tile 20.9 mW at workload, while the pitch
  analysis took 49.4 mW, so the grid was sized for more current than
  sign-off reads.
- CI takes about half an hour against the 20 minutes aimed at.
