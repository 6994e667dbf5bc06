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
the epoch and drain controller. Release 1.1 is commit `93cd241`: one
`make signoff` from a clean checkout into an empty build folder (run C5)
gave SIGNOFF PASS on the tile and on the array and passed every own
check, and both levels pass the release bars. Against release 1.0 it
brings the array's own cells from 18,086 to 15,658, a flow that repeats
exactly at its eight threads (run R3), ECOs that add delay cells, and
every hold endpoint at FF at +3 ps or more. Release 1.0 (commit
`35edece`, run C3) stays buildable: check out `35edece` and run
`make signoff` into an empty build folder.

Release 1.2, which adds spare cells to both levels and a metal-only ECO
path, is not made. Its clean run C7 (commit `b6db6ef`) gives SIGNOFF PASS
on the tile (S37) and fails the array on setup at SS by 9.0 ps (S38), so
the main branch does not build a signed-off array today; release 1.1 is
the one to hand over (section "Release 1.2 candidate").

![Routed tile, run T17](doc/images/tile_routed.png)

The routed tile of run T17 (release 1.1) after its ECO
(`flow/tile/image.tcl` on the ECO's final database, scaled to 360 pixels
wide with ImageMagick `convert -resize 360x`). The routed array of run
A16 is in `doc/images/array_routed.png` (`flow/array/image.py` on its
merged GDS). The tile of run C7 with its 36 spare clusters highlighted in
green is in `doc/images/tile_spares.png` (`make release-images` on C7's
build folder).

## Targets and results

The table gives each target of the specification against the figure of
release 1.1, with the run that gave it. Runs are listed in
`runs/runs.rst`. The RTL was frozen at commit `00af862`, with two changes
after the freeze (`runs/rtl_freeze.rst`). The figures come from run C5,
one `make signoff` of commit `93cd241` from a clean checkout into an
empty build folder (`runs/c5_release.rst`): tile T17 with sign-off S33
and, under the release bars, S35; array A16 with sign-off S34 and, under
the release bars, S36; and the own checks, all 13 steps passed in
14,857 s. S35, S36 and `make handoff` ran in the same folder at commit
`22d58e0`, which changes only `tb/pending`, `runs/signoff.csv` and
documents. Rows that name an earlier run give a figure that C5 does not
measure.

| Target                                        | Limit              | Measured                             | Run     | State  |
|-----------------------------------------------|--------------------|--------------------------------------|---------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -25.1 ps                             | T4      | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +123.5 ps                            | A2      | met    |
| Tile placed instances                         | 54,000 (corrected plan) | 60,652 routed, 54,468 placed (`INSTR_DEPTH` 6) | T17, T10 | met |
| Array own instances                           | about 14,000, at most 16,000 for release 1.1 | 15,658 (logic 12,821) | A16 | within 16,000, 1,658 over the plan |
| Tile routed setup WNS at SS, sign-off         | 0 ps or better     | +5.9 ps                              | S33     | met    |
| Tile routed hold WNS at FF, sign-off          | 0 ps or better     | +5.2 ps                              | S33     | met    |
| Tile slew, capacitance and nets, sign-off     | 320 ps, no open net | no pin over, none open              | S33     | met    |
| Tile static IR drop at workload power         | 1.0% (tile share)  | 0.51% VDD, 0.61% VSS (21.57 mW)      | S33     | met    |
| Array routed setup WNS at SS, sign-off        | 0 ps or better     | +45.8 ps                             | S34     | met    |
| Array routed hold WNS, sign-off               | 0 ps or better     | +3.1 ps at FF                        | S34     | met    |
| Array port registers from the mean            | 47.2 ps, 62.5 ps   | 27.0 ps (`core_clk`), 31.0 ps (`stream_clk`) | S34 | met |
| Array slew, LVS and DRC, sign-off             | 320 ps, clean      | no pin over, 7 of 7 lvs items, DRC clean | S34 | met    |
| Router markers, tile and array                | 0                  | 0 and 0                              | T17, A16 | met   |
| Tile mesh edge bands from mean clock arrival  | 30 ps              | -16.0 to +10.7 ps at SS, routed      | T10     | met    |
| SLVT share, tile and array                    | 35% at most        | 1.2% and 0.1%                        | C5      | met    |
| Link rate in the peak workload                | 100%               | 100%                                 | S33, S34 | met   |
| Multipliers busy in the peak workload         | 100%               | 100%                                 | S33, S34 | met   |
| Mutants caught, all and control               | 26 of 30, 14 of 20 | array 28 and 20, tile 26 and 18      | S34, S33 | met   |
| Array static IR drop                          | 1.4% (array share) | 0.98% VDD, 1.13% VSS (178.7 mW, every tile at 21.61 mW) | S34 | met |
| IR sum on every tile instance, 1.25 x power   | 3% per rail        | 1.47% on tile (3,1), VSS             | C5      | met    |
| Arrival spread at the eight tile clock pins   | 20 ps              | 8.7 ps at SS, extracted              | A16     | met    |
| Skew between adjacent tiles' mesh registers   | 100 ps             | 38.8 ps at SS (flat, 20 links)       | C5      | met    |
| Top channels and strips                       | 12 um at most      | 11.988 um widest gap                 | C5      | met    |
| Flat setup and hold, both modes, SS and FF    | no negative slack  | setup +5.9 ps; hold +18.8 ps SS, +3.1 ps FF                         | C5      | met    |
| Setup and hold in both modes, signed off      | SIGNOFF PASS from one clean `make signoff` | PASS, 27 checks (tile); PASS, 28 checks (array) | S33, S34 | met |
| Sign-off under the release bars               | SIGNOFF PASS       | PASS, 28 checks (tile); PASS, 29 checks (array)                      | S35, S36 | met   |

## Release 1.2 candidate

Release 1.2 adds spare cells and a metal-only ECO path to release 1.1
(`doc/plan.rst` section 8, `doc/integration.rst` section 9). Its clean
run C7, `make signoff` of commit `b6db6ef` into an empty build folder
(`runs/c7_release.rst`), did not make it. The table gives its figures
against release 1.1's, which the release must keep (setup and hold at or
above, power within 1%).

| Figure                       | Release 1.1 (C5) | C7                   | State                          |
|------------------------------|------------------|----------------------|--------------------------------|
| Tile setup at SS, sign-off   | +5.9 ps          | +6.5 ps (S37)        | kept                           |
| Tile hold at FF, sign-off    | +5.2 ps          | +5.0 ps (S37)        | 0.2 ps under, in `tb/pending`  |
| Tile power                   | 21.57 mW         | 21.71 mW (+0.6%)     | kept                           |
| Tile sign-off                | PASS (S33)       | PASS, 27 checks (S37) | met                           |
| Array setup at SS, sign-off  | +45.8 ps         | -9.0 ps (S38)        | missed, in `tb/pending`        |
| Array hold at FF, sign-off   | +3.1 ps          | +3.2 ps (S38)        | kept                           |
| Array power                  | 178.7 mW         | 179.7 mW (+0.5%)     | kept                           |
| Array own cells              | 15,658           | 17,524 (975 spares)  | over 16,000, in `tb/pending`   |
| Array sign-off               | PASS (S34)       | FAIL on slack alone (S38) | missed                    |
| Spares, tile and array       | none             | 468 and 975 cells, 36 and 75 clusters | built           |

The array's miss comes from its clock stage. The spare flops in the
channels are clocked about 75 ps after the mean arrival of their clock
even on a delay line of their own, the hold repair then inserted 983
hold buffers (624 in release 1.1's whole array), and three of them sit
on the worst setup path in lane 3 of the ingress. One attempt of three
(run A20) bounds hold repair by the setup margin and reads +32.6 ps at
global route with hold at +1.7 ps. The other own checks of C7 are in
its record.

### Exercises

Each exercise is a control change of one register and five gates, made
as a metal-only ECO on C7's routed databases with spare cells only
(`eco/*/README.rst`, `runs/x1_exercises.rst`).

| Exercise | Change | Spares used | Nets routed | Sign-off | Gate-level test |
|----------|--------|-------------|-------------|----------|-----------------|
| X1, `tile_packet_discard` | `discard` register in the configuration unit | 6 of cluster `r0c1`, 3.3 to 11.7 um | 13, 10 others put back | tile: SIGNOFF PASS (S39, S41); array with the changed tile: SIGNOFF FAIL on C7's setup miss alone (S42), `levels` passes | released fails, changed passes |
| X2, `array_first_set` | `array_loaded` register in the epoch controller | 6 of clusters `j20` and `h200`, 2.3 to 12.1 um | 16, 383 others put back | SIGNOFF FAIL on C7's setup miss alone (S43); frozen items 0 changes, goals, equivalence and levels pass | released fails, changed passes |

Neither exercise can pass at the array level until the array itself
meets setup.

## Test command

`make ci` runs what CI runs (`.ci/run` calls it): the lock, design, bench
and coverage checks of `signoff` for both levels, mutants on the array
(whose draw covers the tile's modules), the tile flow through global
placement with its constraint and supply checks, the array flow through
placement on views of the globally placed tile, `signoff run --early` on
the tile's placed database and on the array's synthesized netlist (the
placed array's scan segments follow tile chains that the globally placed
tile does not have yet), and `scripts/check_floorplan.tcl` on both levels
and on a broken case that it must reject. The steps run side by side, each
as soon as the steps that it needs have passed. The flow keeps its pinned
8 threads, the mutant run takes 6 cores and each bench run takes 2. Every
step writes its own log in `build/ci/`, and CI fails when a step fails or
is left out after a failed one. `make model` runs the Murphi models
outside CI.

`make signoff` builds both levels to GDS, the tile's timing ECO and the
array's hold ECO included, runs `signoff run` on `signoff/tile.toml` and
`signoff/array.toml`, and then the project's own checks. Its steps run as
a graph, three at a time, and every step runs even when another fails.
The target exits non-zero unless all passed, and `build/owncheck/signoff/`
holds each step's log and state. A sign-off run counts only with SIGNOFF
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
| `check-tile-power`  | `macro_mw.cgra_tile` of `signoff/array_common.toml` against the tile's sign-off power, before the array's sign-off | 1%  |

`make check-cases` runs each check on a bad input under `tests/cases/`,
which it must fail (11 cases, the tile power figure, the grid
datasheet's table, the array ECO's route and the metal-only ECO's stop on
a gate without a spare within reach among them). `make doc-ir-table` writes section 7 of
`doc/power_grid.rst` (`doc/power_grid_instances.inc`) from the IR sum and
both sign-off reports.

`make release` runs `signoff run --release` on both levels after
`make signoff`, each into its own folder under `build/signoff/release/`.

`make eco-metal ECO=LEVEL_NAME ECO_RELEASE=FOLDER` makes the metal-only
ECO in `eco/LEVEL_NAME/` on the released databases in `FOLDER`, each into
its own folder there, and `make eco-signoff` signs it off with
`signoff/LEVEL_NAME.toml` (and `signoff/LEVEL_NAME_array.toml` for a
tile ECO). `make exercises ECO_RELEASE=FOLDER` runs both exercises side
by side, each with its ECO, sign-off and gate-level test on the released
and the changed netlist; the two ECO routes need about 33 GB together.
`make release-images ECO_RELEASE=FOLDER` draws both levels' pictures
without touching any stage stamp.

`make handoff` collects what chip integration builds on into
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
the SDC of each mode for both levels, the bump map, the grid as built, the
drop of every tile instance and the peak workload's figures and activity,
with a manifest (`doc/integration.rst`). It takes the drop from the
sign-off runs of `make signoff`.

`make mutant-proofs` answers the tile's mutant survivors outside CI (about
15 minutes). It regenerates each mutant from the RTL, proves it equivalent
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
| `tb/`          | locked testbenches, reference model, and `pending` (open items) |
| `model/`       | Murphi models of the link, epoch and reload protocol           |
| `constraints/` | SDC by level and mode                                          |
| `flow/`        | Yosys and OpenROAD scripts, one per stage, and hand-off views  |
| `signoff/`     | sign-off configurations and locked limits                      |
| `doc/`         | plan, interface, integration notes, grid, workload, reviews    |
| `runs/`        | runs table and run records                                     |
| `scripts/`     | the project's own checks                                       |
| `formal/`      | mutant survivor table, mutant generator and equivalence miter  |

## Closed and open

Closed:
- Spare cells at both levels (run C7): 36 clusters in the tile and 75 in
  the array, fixed before global placement, 468 and 975 cells, with free
  tracks around every cluster, spare flops on the clock trees and shifted
  by `check-scan` in the chains. The tile with its spares signs off (S37).
- Metal-only ECO path: the tile exercise maps onto six spares of one
  cluster, routes only the 13 nets that it names, puts back every other
  wire, keeps the abstract, and gives SIGNOFF PASS with base layers,
  placement, clock tree, pins, pin order and outline unchanged and the
  change proved equivalent (S39, S41). The stage stops, naming the gate,
  on a gate without a spare in reach (`make eco-spares-case`, in
  `check-cases`). The array's own exercise routes its 16 nets the same
  way and passes every check but C7's setup miss (S43).
- Release 1.1 (commit `93cd241`, run C5): one `make signoff` from a
  clean checkout into an empty build folder passed all 13 steps in
  14,857 s. Tile T17: sign-off S33 SIGNOFF PASS with 27 checks (setup
  +5.9 ps at SS, hold +5.2 ps at FF, 21.57 mW). Array A16: sign-off S34
  SIGNOFF PASS with 28 checks, `levels` included (setup +45.8 ps, hold
  +3.1 ps at FF, port registers 31.0 ps from the mean, drop 1.13%).
  Flat timing passes in both modes at SS and FF (hold +3.1 ps at FF), and skew, scan, IR sum, SLVT, channels, reset and the bad-input cases pass. Both levels pass the release bars (S35, S36), `make handoff`
  wrote the hand-off from the same folder, and `runs/signoff.csv` holds
  S33's and S34's figures.
- Repeatable runs: `optimize_mirroring` decided one cell by memory order,
  which gave T13 in runs C2 and C4 and T14 in C1 and C3 from equal
  inputs. Both levels now mirror by a pass in database order. It had led
  the tile's routing stage to pack whole regions (T15), and run R2 found
  why: two buffers of the resizer stood in their groups just outside the
  regions, where the legalizer finds no site and then packs the region.
  Every grouped cell is now moved inside before each legalization, and
  T15's database legalizes with 1,497 um of displacement instead of
  68,095 um. Run R3 ran every stage of both levels a second time from
  C5's checkpoints, in build folders at other paths, and every checkpoint
  is equal (`runs/r2_region_legalization.rst`,
  `runs/r3_repeat_stages.rst`).
- Array own cells: 15,658 on A16 (logic 12,821, hold 624, electrical
  repair 1,132, clock tree 1,032, lockup latches 49) against 18,086 in
  release 1.0, with scan chains grouped by clock net, a fanout bound of
  64 at placement and 16 ps more hold uncertainty behind tile outputs in
  the repair on the global routes (run A14, `doc/plan.rst` section 1).
- Hold at FF is +5.2 ps on the tile and +3.1 ps on the array in sign-off,
  at or above the ECOs' 3 ps. The tile ECO added 56 cells on T17 and the
  array ECO 4 delay cells on A16, each routed with every other wire kept
  (runs E3T, E3A and C5).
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
  directed tile bench catches 11, 19, 97 and 98 (`runs/mutant_proofs.rst`,
  runs M1 and M2). Mutant 97 is caught by the reload time that the
  interface specification now gives (section 4.8).
- Tile power: sign-off's gate-level figure is the right one. The flow's
  own figure now bounds propagated toggles and stays within 3% of it, and
  both read the workload's steady window between the bench's figures
  `steady_start_ns` and `steady_end_ns` (run P1). The array's `macro_mw`
  is 21.61 mW, the power of the tile's sign-off S26 (run P2), and
  `check-tile-power` stops the array's sign-off when the two differ by
  more than 1%. Release 1.1's tile reads 21.57 mW in S33, 0.2% under it.
- Tile clock tree with balanced levels and 20 um leaf clusters: every edge
  band keeps its offset from the mean arrival at every corner after
  routing (runs T9 and T10), where T7's credit counters sat 36 ps early at
  SS and 20 ps late at FF. The mesh hold budget is split 10 ps at the
  inputs and 90 ps at the outputs.
- Release 1.0 (commit `35edece`, run C3): one `make signoff` from a
  clean checkout into an empty build folder passed all 13 steps in
  11,454 s. Tile T14: sign-off S26 SIGNOFF PASS with 29 checks (setup
  +5.5 ps at SS, hold +3.3 ps at FF, 21.61 mW). Array A13: sign-off S27
  SIGNOFF PASS with 30 checks, `levels` included (setup +48.0 ps, hold
  +1.2 ps, port registers 37.4 ps from the mean, drop 1.15%). Flat timing
  passes in both modes at SS and FF (hold +3.1 ps at FF), and skew, scan,
  IR sum, SLVT, channels, reset and the bad-input cases pass. Both levels
  pass the release bars (S28, S29), and `make handoff` wrote the hand-off
  from the same folder (35 files, manifest at `35edece`).
- The tile passed sign-off from a clean checkout in every run so far: T12
  (C1, S12), T13 (C2, S22), T14 (C3, S26) and T17 (C5, S33).
- The array's lvs wells finding (1,752 n-wells in A5, A7 and A8) came from
  the array's taps being another master than the tile's; the tile placed
  alone passes, and with taps of the tile's master the array's lvs passes
  every item (run W1, sign-off S14).
- The array's slew: with a repair margin of 35% on the global routes,
  taken from the measured gap on A7's one failing pin, no pin is over the
  limit (S11, S14).
- The array's hold and port skew at sign-off (S19 on A10): the hold
  repair on the global routes is followed by an ECO on the extracted
  routed array that moves cells of the few paths under 3 ps to a slower
  threshold, which keeps every wire (on A9 it took hold from -1.3 to
  +3.0 ps with 31 swaps), and the clock gates of each strip hang on a
  delay line set by the port registers behind them, which brought the
  egress's gated `stream_clk` port registers from 67.4 ps before the mean
  to within 11.7 ps (`runs/a10_array_eco.rst`).
- Flat timing: sta keeps one parasitic network for each flat net, so the
  nets through tile pins are stitched from both SPEFs
  (`scripts/spef_boundary.py`). Read before from the array's SPEF alone,
  the tile outputs lost their wire inside the tile, and the sideband hold
  read -29.0 ps where it is +36.2 ps (run F1). The tile's Liberty model
  was right.
- Tile clock pins: 3.3 ps of spread at SS on A13's extracted wires,
  against the 20 ps planned.
- `make signoff` runs its steps as a graph, three at a time. From a clean
  checkout into an empty build folder it took 11,454 s (run C3) and
  14,857 s beside the repeat runs of R3 (run C5).
- The array ECO's clock swaps: an endpoint whose data path has no slower
  flavour left gets an earlier capture clock from the clock buffers that
  serve it and at most three other registers. On A11 it closed the one
  endpoint that C2 left (-0.8 to +3.0 ps at FF with two swaps), and
  sign-off S25 gives SIGNOFF PASS with 30 checks on the result (run E2).
  In C3 it found no clock buffer that it may move for the one endpoint
  left at +1.1 ps.
- Trial netlist: both levels placed from the repository at 943 ps within
  the -47 ps target (runs T4 and A2).
- Stage stamps hash file contents only, so a build folder can move
  without its stages being redone.
- CI runs its steps side by side: 899 s from a clean checkout with an
  empty HOME at commit `98654ff`, 12 of 12 steps passed, beside the array
  exercise's ECO route; 633 s at commit `93cd241` beside the own
  checks of run C5, and 730 s at `1c3a191` (633 s at `3c9847c`, 836 s at `b48c8f8` beside C2's
  tile route).
- ECO delay cells on the tile: hold endpoints that the threshold swaps
  leave under the margin get delay cells, and only the nets that they cut
  are routed, the swaps being applied as master swaps that keep every
  wire. On T14 (run E3T) two BUFx2 on west mesh outputs routed with 0
  markers, and sign-off S32 gives SIGNOFF PASS with 29 checks (setup
  +6.1 ps at SS, hold +4.4 ps at FF). Every earlier ECO route that stopped
  on DRT-1231 had started from a database in which the resizer's swaps
  had taken the scan enable and clock wires of untouched registers; the
  failing pin itself was not reproduced (`runs/e3_eco_delay_cells.rst`).
- ECO delay cells on the array: an endpoint that no threshold or clock
  swap lifts to the margin gets delay cells on its own pin. The router
  reads about 240 markers in A13's own wires (short jogs between via
  pads, which the sign-off deck passes) and rewires 275 untouched nets
  around them, so a restore stage copies back every wire that the ECO did
  not cut, checks each against the routed database and stops on any
  marker on the routed nets. On A13 (run E3A) one HB1xp67 lifted
  `u_ingress.g_lane[3].u_lane.flit_out[23]` SI from +1.1 to +37.8 ps,
  and sign-off S31 gives SIGNOFF PASS with 30 checks (setup +48.0 ps at
  SS, hold +3.1 ps at FF). In C5 the stages ran within `make signoff` and
  gave two egress scan inputs four delay cells in all.
- Open items stand in `tb/pending`, the one list that `signoff` reads
  (the lock allows any row there); `signoff/pending` is gone.

Open (each release 1.2 miss has a row in `tb/pending`):
- Array setup at SS in release 1.1 is +45.8 ps in S34, on the path from
  `u_egress.g_lane[0].u_lane.head_valid` to the enable of lane 2's head
  clock gate. In C7 the clock stage's setup repair meets that kind of
  path, and the worst of them reads +89.0 ps in S38; the gates keep their
  early clock on the shortest line of their strip.
- The array's own cells are 1,658 over the plan's 14,000, by the clock
  tree and the electrical repair.
- The tile's timing ECO in release 1.1 let the router rewire 2 nets that
  it did not cut (113 nets without a wire against 111); that stage still
  has no restore. The metal-only ECO stage of both levels puts back every
  wire that the change does not name (10 nets in the tile exercise).
- Release 1.2 is not made (section "Release 1.2 candidate"): the array
  misses setup at SS by 9.0 ps in C7 (S38), with one attempt (A20) of
  three, the tile's hold at FF is 0.2 ps under release 1.1's, and the
  array's own cells are 17,524 against 16,000. Each stands in
  `tb/pending`.
- The array's spares are 5.6% of its own cells against the plan's 1%,
  because the 40 um rule along every channel sets 75 clusters; with the
  tiles' spares the whole array holds 0.93%. Nine spare flops were
  upsized by the repair.
