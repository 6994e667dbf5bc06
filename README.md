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

![Routed tile, run T11](doc/images/tile_routed.png)

The routed tile of run T11 after its ECO (`flow/tile/image.tcl` on the
ECO's final database, scaled to 360 pixels wide with ImageMagick
`convert -resize 360x`).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that gave it. Runs are listed in
`runs/runs.rst`. The RTL was frozen at commit `00af862`, with one change
after the freeze (`runs/rtl_freeze.rst`). Run T10 (tile) was built by make
from commit `54756a8`, and sign-off run S6 judged its routed database,
finished by hand with the finishing stage's script. Its timing ECO (run
T10E) left 142 router markers and was not signed off. The array's latest routed
run is A5 (sign-off S5, on the T7 tile); run A6 is the present array flow,
judged on the global routes on views of the tile's clock-tree database.
Run T11 (tile with the overflow registers, commit `cdc8f1e` and
the routing-stage fixes up to `42f6e78`, built by make in `build/tile`)
was judged by sign-off runs S7, S9 and S10 (SIGNOFF PASS, after the ECO
fix for the open nets of S7), and run A7 (the array routed to GDS on the
T10 tile's views) by sign-off run S8, which fails; the array's misses are
listed below and in `signoff/pending`. The design is not signed off.

| Target                                        | Limit              | Measured                             | Run     | State  |
|-----------------------------------------------|--------------------|--------------------------------------|---------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -25.1 ps                             | T4      | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +123.5 ps                            | A2      | met    |
| Tile placed instances                         | 54,000 (corrected plan) | 54,468 (`INSTR_DEPTH` 6)        | T10     | met    |
| Array own instances                           | about 14,000       | 18,197 on the global routes          | A6      | open   |
| Tile routed setup WNS at SS, sign-off         | 0 ps or better     | +6.1 ps                              | S10     | met    |
| Tile routed hold WNS at FF, sign-off          | 0 ps or better     | +3.2 ps                              | S10     | met    |
| Tile slew at SS, sign-off                     | 320 ps             | no pin over                          | S10     | met    |
| Tile routed nets, sign-off                    | no open net        | none open                            | S10     | met    |
| Tile static IR drop at workload power         | 1.0% (tile share)  | 0.49% VDD, 0.62% VSS (21.61 mW)      | S7      | met    |
| Array routed setup and hold, sign-off         | 0 ps or better     | +13.4 ps setup, +0.7 ps hold (T10 tile views) | S8 | met |
| Array slew, sign-off                          | 320 ps             | 1 pin, 340.9 ps at SS                | S8      | open   |
| Router markers, tile and array                | 0                  | 0 and 0                              | T11, A7 | met    |
| Tile mesh edge bands from mean clock arrival  | 30 ps              | -16.0 to +10.7 ps at SS, routed      | T10     | met    |
| SLVT share, tile and array                    | 35% at most        | 1.4% and 0.3%                        | T10, A5 | met    |
| Link rate in the peak workload                | 100%               | 100%                                 | bench   | met    |
| Multipliers busy in the peak workload         | 100%               | 100%                                 | bench   | met    |
| Mutants caught, all and control               | 26 of 30, 14 of 20 | array 28 and 20, tile 26 and 18      | mutants | met    |
| Array static IR drop                          | 1.4% (array share) | 1.04% VDD, 1.14% VSS (sign-off)      | S5      | met    |
| IR sum on every tile instance, 1.25 x power   | 3% per rail        | 1.48% on tile (1,1), VDD             | A5      | met    |
| Arrival spread at the eight tile clock pins   | 20 ps              | 12.3 ps at SS on the global routes of the routed A7 (31.8 ps extracted in A5) | A7 | open |
| Skew between adjacent tiles' mesh registers   | 100 ps             | 36.0 ps at SS (flat, 20 links)       | A5      | met    |
| Top channels and strips                       | 12 um at most      | 11.988 um widest gap                 | A5      | met    |
| Setup and hold in both modes, signed off      | SIGNOFF PASS       | PASS, 28 checks (tile); FAIL, 24 passed (array) | S10, S8 | open |

## Test command

`make ci` runs what CI runs (`.ci/run` calls it): the lock, design, bench
and coverage checks of `signoff` for both levels, mutants on the array
(whose draw covers the tile's modules), the tile flow through global
placement with its constraint and supply checks, the array flow through
placement on views of the globally placed tile, `signoff run --early` on
the tile's placed database and on the array's synthesized netlist (the
placed array's scan segments follow tile chains that the globally placed
tile does not have yet), and `scripts/check_floorplan.tcl` on both levels
and on a broken case that it must reject. The steps run side by side on up
to 15 cores, each as soon as the steps that it needs have passed. The flow
keeps its pinned 8 threads, the mutant run takes 6 cores and each bench run
takes 2. Every step writes its own log in `build/ci/`, and CI fails when a
step fails or is left out after a failed one. `make model` runs the Murphi
models outside CI.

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

`make handoff` collects what chip integration builds on into
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
the SDC of each mode for both levels, the bump map, the grid as built, the
drop of every tile instance and the peak workload's figures and activity,
with a manifest (`doc/integration.rst`). It takes the drop from the
sign-off runs of `make signoff`.

`make mutant-proofs` answers the tile's mutant survivors outside CI (about
16 minutes). It regenerates each mutant from the RTL, proves it equivalent
or runs the test of the directed tile bench (`make tile-unit-bench`,
`tb/cgra_tile_tb.sv`) that must fail on it, and
`make mutant-proofs-case` shows that false claims are rejected
(`runs/mutant_proofs.rst`).

## Tools

The project needs `signoff` (the sign-off command), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and rumur (Debian
package `rumur`). The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder         | Contents                                                       |
|----------------|----------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                         |
| `tb/`          | self-checking array testbench, reference model, tile testbench |
| `model/`       | Murphi models of the link, epoch and reload protocol           |
| `constraints/` | SDC by level and mode                                          |
| `flow/`        | Yosys and OpenROAD scripts, one per stage, and hand-off views  |
| `signoff/`     | sign-off configurations, locked limits and open items          |
| `doc/`         | plan, interface, integration notes, grid, workload, reviews    |
| `runs/`        | runs table and run records                                     |
| `scripts/`     | the project's own checks                                       |
| `formal/`      | mutant survivor table, mutant generator and equivalence miter  |

## Closed and open

Closed:
- Interface specification, plan, integration notes, grid datasheet,
  workload description and review table (`doc/`), with the findings of
  both plan reviews and of the closure round settled in the specification
  and the flow.
- Murphi models of the message protocol and of the switch cycle, both
  passing under five minutes, each seen to fail on twelve broken rules.
- Full RTL of both levels, frozen at commit `00af862`, with two changes
  after the freeze: for the directed bench run `stale_tag`, in which a PE
  under load reported its old tag as live, and for S6's setup miss, by
  which each edge buffer registers its own overflow
  (`runs/rtl_freeze.rst`).
- Testbench of twelve sign-off runs, `stale_tag` among them, with a link
  rate of 100% and all 32 multipliers busy in the peak workload
  (`mul_busy_pct` 100, 18,588 cycles). Mutants: the array's draw catches
  28 of 30 and 20 of 20 in control logic, the tile's own draw 26 of 30 and
  18 of 20. Of the tile's six survivors, 6 is proved equivalent with
  `scan_en` at 0 and 29 with the east input tied as in tile (1,1), and the
  directed tile bench catches 11, 19 and 98 (`runs/mutant_proofs.rst`).
- Tile power: sign-off's gate-level figure is the right one. The flow's
  own figure now bounds propagated toggles and stays within 3% of it, and
  both read the workload's steady window between the bench's figures
  `steady_start_ns` and `steady_end_ns` (run P1). The array's `macro_mw`
  is 20.10 mW, sign-off's figure on the routed T9 tile.
- Tile clock tree with balanced levels and 20 um leaf clusters: every edge
  band keeps its offset from the mean arrival at every corner after
  routing (runs T9 and T10), where T7's credit counters sat 36 ps early at
  SS and 20 ps late at FF. The mesh hold budget is split 10 ps at the
  inputs and 90 ps at the outputs.
- Trial netlist: both levels placed from the repository at 943 ps within
  the -47 ps target (runs T4 and A2).
- Stage stamps hash file contents only, so a build folder can move
  without its stages being redone.
- CI runs its steps side by side: about 750 s from a clean checkout on 8
  cores (commit `fe67d37`, 826 s at `c5253ff` on a busier machine).

Open:
- The tile is signed off on run T11 (sign-off S10: SIGNOFF PASS, 28
  checks, setup +6.1 ps at SS, hold +3.2 ps at FF), built by make in a
  build folder of its own; a clean `make signoff` into an empty build
  folder has not rebuilt it (`runs/t11_tile_route.rst`).
- The array has not been routed on a signed-off tile. Run A7 routed the
  present array flow to GDS with no marker on the T10 tile's views, once
  the clock trunk's rule of double width (594 markers of the kit's
  rectangle-only rule) became double spacing only, and sign-off S8 found
  setup (+13.4 ps), hold (+0.7 ps), port skew and clock slew met, DRC
  clean, and one pin over the slew limit (340.9 ps at SS). Flat timing,
  `check-skew` and `check-ir-sum` were not run on A7, and the tile clock
  pin spread after extraction is not known.
- The array's own logic is 18,197 cells on the global routes (A6), about
  4,000 above the plan, of which 2,467 are hold buffers and 431 lockup
  latches.
- The core port registers of the array sit 2.5 ps inside their limit on
  the global routes (A6), and the stream chain crosses the array once.
- Tile mutant 97 (the write counter of the configuration unit no longer
  restarts at a reload) is not equivalent. It makes every PE reload after
  a tile's first take 12 cycles from the final flit to
  `sideband_reload_done` instead of 10. The interface specification gives
  no reload time, so no test from it catches the mutant.
- The 1,752 n-wells that sign-off found without a tap in the merged array
  GDS of A5 are the well stripes inside the tiles, whose GDS passes alone.
  The GDS merge no longer draws kit cells twice, and the merged A7 gives
  the same 1,752 (S8). The smallest case (the tile GDS placed once in an
  empty top cell) has not been run. The item stands as a `tool:` row.
- The tile ECO's detailed route with the untouched wires kept stops on a
  scan enable pin without an access point (DRT-1231) in every run so far
  (T7, T9, T10, T11E), and the route of the whole tile from the guides
  that the stage then runs did not converge (142 markers on T10, 243 on
  T11E). The stage now reads the pin from the router's log and clears the
  wires around it for up to eight rounds first; on T11 the first such
  round ended with 198 markers. The ECO on T11 stopped at threshold
  swaps, so its route did not run.
- A clean `make signoff` into an empty build folder, the hand-off views
  from it and release 1.0 have not been run.
- CI has not been timed on an idle machine of 15 cores. From a clean
  checkout it took about 750 s on 8 cores (commit `fe67d37`), and 1,114 s
  at `b3b08ec` beside a tile ECO and an array sign-off run.
