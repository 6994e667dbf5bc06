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
the epoch and drain controller.

Run C13, `make signoff` from a clean checkout into an empty build folder,
laid out the RTL of commit `8b2a0fa`, in which a PE reload target keeps
the results of the new epoch that its old program queued and sends them
by their old routes after the write, while end tokens of that epoch wait
at each old output that the new program drops (interface specification,
sections 4.4 and 4.8). Both levels give SIGNOFF PASS in that run, the tile
with 27 checks (S54) and the array with 28 (S56), and every own
check of C13 passed, the IR sum with the reload window's tile powers among
them. The run did not go through in one pass: its tile route stopped on
congestion and the make was started again in the same folder at commit
`fb110f3`, which routes every net again after each repair round, and the
array's sign-off stopped on its tile power figure and was run again by
hand at commit `430b29e`, which renews that figure from S54, and once
more at `8e59f8d`, which doubles every time-out of sign-off, after that
run (S55) timed out in a coverage build (`runs/c13_reload_kept.rst`). C13 is not release 1.2 (section "Release
1.2 candidate").

Release 1.1 is commit `93cd241` (run C5, SIGNOFF PASS on both levels and
every own check passed). It carries reload faults that the later RTL
removes: a column-1 reload can deadlock the array, a token of the new
epoch can be lost at a held PE, an expect bit on the result input of a PE
with a route union of 0 never completes, and a set that holds a consumer
before a producer that runs into the new epoch never completes. Release
1.0 (commit `35edece`, run C3) stays buildable: check out `35edece` and
run `make signoff` into an empty build folder.

![Routed tile, run T26](doc/images/tile_routed.png)

The routed tile of run T26 (run C13) after its ECO (`make release-images`
on C13's build folder: `flow/tile/image.tcl` on the ECO's final database,
scaled to 360 pixels wide with ImageMagick `convert -resize 360x`). The
routed array of run A25 is in `doc/images/array_routed.png`
(`flow/array/image.py` on its merged GDS, from the same target). The tile
of run C7 with its 36 spare clusters highlighted in green is in
`doc/images/tile_spares.png`.

## Targets and results

The table gives each target of the specification against the figure of
run C13 (`runs/c13_reload_kept.rst`): tile T26 with sign-off S54, array
A25 with sign-off S56, and the own checks. The run began at commit
`8b2a0fa` with `08471c9`, its tile route ran again at `fb110f3`, its
sign-offs ran on the bench and configuration of `43e74fb` (tile) and
`8e59f8d` (array), and its own checks at `430b29e`; the commits after
`fb110f3` change no input of a flow stage. Runs are listed in
`runs/runs.rst`, and rows that name an earlier run give a figure that C13
does not measure.

| Target                                        | Limit              | Measured                             | Run     | State  |
|-----------------------------------------------|--------------------|--------------------------------------|---------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -25.1 ps                             | T4      | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +123.5 ps                            | A2      | met    |
| Tile placed instances                         | 54,000 (corrected plan) | 62,832 routed, 54,475 synthesized (`INSTR_DEPTH` 6) | T26 | met |
| Array own instances                           | about 14,000, at most 16,000 | 16,812 (logic 12,849, spares 975) | A25 | over 16,000, in `tb/pending` |
| Tile routed setup WNS at SS, sign-off         | 0 ps or better     | +6.1 ps                              | S54     | met    |
| Tile routed hold WNS at FF, sign-off          | 0 ps or better     | +4.3 ps                              | S54     | met    |
| Tile slew, capacitance and nets, sign-off     | 320 ps, no open net | no pin over, none open              | S54     | met    |
| Tile static IR drop at workload power         | 1.0% (tile share)  | 0.71% VDD, 0.68% VSS (22.02 mW)      | S54     | met    |
| Array routed setup WNS at SS, sign-off        | 0 ps or better     | +45.7 ps                             | S56     | met    |
| Array routed hold WNS, sign-off               | 0 ps or better     | +3.2 ps at FF                        | S56     | met    |
| Array port registers from the mean            | 47.2 ps, 62.5 ps   | 22.8 ps (`core_clk`), 20.2 ps (`stream_clk`) | S56 | met |
| Array slew, LVS and DRC, sign-off             | 320 ps, clean      | no pin over, 7 of 7 lvs items, DRC clean | S56     | met    |
| Router markers, tile and array                | 0                  | tile route 0, tile ECO route 0, array 0 | T26, A25 | met |
| Tile mesh edge bands from mean clock arrival  | 30 ps              | -16.0 to +10.7 ps at SS, routed      | T10     | met    |
| SLVT share, tile and array                    | 35% at most        | 2.2% and 0.2%                        | C13     | met    |
| Link rate in the peak workload                | 100%               | 100%                                 | S54, S56 | met   |
| Multipliers busy in the peak workload         | 100%               | 100% (steady window)                 | S54, S56 | met   |
| Mutants caught by the design's own bench, all and control | 26 of 30, 14 of 20 | array 28 and 20 (27 and 20 by its own bench), tile 27 and 18 | S56, S54 | met |
| Array static IR drop                          | 1.4% (array share) | 1.05% VDD, 0.99% VSS (182.8 mW)| S56     | met    |
| IR sum on every tile instance, 1.25 x power   | 3% per rail        | 1.605% on tile (1,1), VDD (steady window) | C13     | met    |
| IR sum with the reload window's tile powers   | 3% per rail        | 1.605% on tile (1,1), VDD; 1.546% on the reloading tile (1,0), VSS | C13     | met    |
| Skew between adjacent tiles' mesh registers   | 100 ps             | 38.5 ps at SS (flat, 20 links)       | C13     | met    |
| Top channels and strips                       | 12 um at most      | 11.988 um widest gap                 | C13     | met    |
| Flat setup and hold, both modes, SS and FF    | no negative slack  | setup +6.6 ps SS; hold +16.1 ps SS, +3.2 ps FF (`func`), +4.5 ps FF (`shift`) | C13     | met    |
| Setup and hold in both modes, signed off      | SIGNOFF PASS from one clean `make signoff` | tile PASS, 27 checks (S54); array PASS, 28 checks (S56), in one build folder with the restarts named above | S54, S56 | met |
| Sign-off under the release bars               | SIGNOFF PASS       | not run on C13 (C10: tile PASS S50, array PASS S51) | -- | not run |

Sign-off's power check, its IR drop and the row "IR sum on every tile
instance" read the array testbench's steady window, which holds no
reload, because sign-off's power must come from a run of the locked array
testbench. The row below it takes the tile powers of the workload
testbench's window, which holds a whole reload of PE 3 of tile (1,0)
while every link carries a flit in every cycle (`doc/workload.rst`
section 4).

## Release 1.2 candidate

Release 1.2 adds spare cells and a metal-only ECO path to release 1.1
(`doc/plan.rst` section 8, `doc/integration.rst` section 9), and now the
reload mends too. It must keep release 1.1's setup and hold and stay
within 1% of its power. The table gives run C13 against release 1.1 and
against C10, the last run that was signed off under the release bars.

| Figure                       | Release 1.1 (C5) | C10 (configuration register) | C13 (kept results)   | State against 1.1              |
|------------------------------|------------------|------------------------------|----------------------|--------------------------------|
| Tile setup at SS, sign-off   | +5.9 ps          | +3.7 ps (S48)                | +6.1 ps (S54)        | kept                           |
| Tile hold at FF, sign-off    | +5.2 ps          | +6.5 ps (S48)                | +4.3 ps (S54)        | 0.9 ps under, in `tb/pending`  |
| Tile power                   | 21.57 mW         | 21.78 mW                     | 22.02 mW (+2.1%)     | over 1%, in `tb/pending`       |
| Tile sign-off                | PASS (S33)       | PASS (S48, S50)              | PASS (S54)           | met                            |
| Array setup at SS, sign-off  | +45.8 ps         | +59.7 ps (S49)               | +45.7 ps (S56)       | kept                           |
| Array hold at FF, sign-off   | +3.1 ps          | +3.0 ps (S49)                | +3.2 ps (S56)        | kept                           |
| Array power                  | 178.7 mW         | 179.5 mW                     | 182.8 mW (+2.3%)     | over 1%, in `tb/pending`       |
| Array own cells              | 15,658           | 17,184                       | 16,812               | over 16,000, in `tb/pending`   |
| Array sign-off               | PASS (S34)       | PASS (S49, S51)              | PASS (S56)           | met                            |

The tile has 1,552 more placed cells than C12's T24 and draws 1% more;
neither its hold endpoint at FF nor the extra cells were traced. The
array's ECO found no setup endpoint under its margin and lifted 9 hold
endpoints at FF by threshold swaps alone.

### Exercises

Each exercise is a control change of one register and five gates, made
as a metal-only ECO on C7's routed databases with spare cells only
(`eco/*/README.rst`, `runs/x1_exercises.rst`), at commit `a154e4a`. Their
patches still apply to the RTL of C13 (`git apply --check` at commit
`8b2a0fa`), but they were not run on any run after C7.

| Exercise | Change | Spares used | Nets routed | Sign-off | Gate-level test |
|----------|--------|-------------|-------------|----------|-----------------|
| X1, `tile_packet_discard` | `discard` register in the configuration unit | 6 of cluster `r0c1`, 3.3 to 11.7 um | 13, 10 others put back | tile: SIGNOFF PASS (S39, S41); array with the changed tile: SIGNOFF FAIL on C7's setup miss alone (S42), `levels` passes | released fails, changed passes |
| X2, `array_first_set` | `array_loaded` register in the epoch controller | 6 of clusters `j20` and `h200`, 2.3 to 12.1 um | 16, 383 others put back | SIGNOFF FAIL on C7's setup miss alone (S43); frozen items 0 changes, goals, equivalence and levels pass | released fails, changed passes |

Their array-level sign-offs fail only on C7's setup miss, which C13's
array does not carry.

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
is left out after a failed one. Beside the locked array testbench, both
sign-off configurations run two extra benches, whose runs count in
coverage and mutants: `tb/cgra_reload_tb.sv`, 38 directed runs of reloads
and epoch rules, each test started from an initial block of its own so
that the bench builds in minutes (run M4), and
`tb/cgra_workload_tb.sv`, the peak workload with a
whole reload in its window. `make model` runs the Murphi models and the
broken-rule variants that they must reject (`make model-faults`) outside
CI.

`make signoff` builds both levels to GDS, the tile's timing ECO and the
array's setup and hold ECO included, runs `signoff run` on `signoff/tile.toml` and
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
| `ir-sum-reload`     | the same with the tile powers of the reload window (`make power-reload`) | 3% per rail  |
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
sign-off runs of `make signoff`. The figures, activity files and IR table
of the reload window (`workload_reload/`, `ir_table_reload.txt`) stand
beside those of the steady window, which sign-off reads.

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
| `tb/`          | locked testbenches, reload and workload benches, reference model, and `pending` (open items) |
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
- CI from a clean checkout with an empty HOME passed 12 of 12 steps at
  `80c8d61` in 878 s (bench steps 619 and 652 s, mutants 660 s), beside
  the hand-off of run C14; at `0f292c2`, before the bench was split by
  test, it passed in 5,213 s. The commits after `80c8d61` change only
  documents, run records and `tb/pending`.
- Run C14 (`runs/c14_reload_bench.rst`): `make signoff` of commit
  `8d9c126`, the RTL of C13, from a clean checkout into an empty build
  folder, passed all 14 steps in 18,844 s. Tile T27 and array A26 give
  SIGNOFF PASS (tile setup +7.0 ps at SS, hold +4.0 ps at FF, 22.02 mW;
  array setup +14.0 ps at SS, hold +3.3 ps at FF, 183.0 mW, drop 1.19%),
  and every own check passes (flat setup +7.0 ps SS, hold +3.3 ps FF,
  skew 38.5 ps, IR sum 1.606%, 72,196 scan flops). `make handoff` wrote
  the hand-off from the same folder (49 files). The targets table gives
  C13's figures. The release runs were not made on C14.
- Reload drain (review row D7), mended and laid out in run C13. A PE
  target drains once its pipeline is empty and no token of epoch n-1 is
  left in its result path. Its results of tag n still queued at the write
  are kept and leave by their old routes ahead of the new program's, its
  route union is the new program's from the write, and end tokens of tag
  n wait at each old output that the new program drops until those
  results have left (interface 4.4 and 4.8). A set then completes
  whatever the order of its packets, and every token of the epoch passes
  once. The ingress's column-1 header wait is gone (6.2). The reload
  bench holds, in both sign-off configurations, `consumer_first`,
  `consumer_other_row`, `switch_between`, `column1_then_column0`,
  `route_moved`, `ring_reload` and `ring_held_egress`, which hang on the
  RTL before the drain change (commit `1ff5ba4`), `running_generator`
  and `ring_held_egress`, which lose words on the RTL that discarded
  those results at the write (commit `ef961b3`, 6 of 6 and 4 of 4
  seeds), and `route_moved_held_egress`, which loses lane r's end token
  of epoch 1 on a variant that keeps the old outputs in the route union
  instead of holding them (12 of 12 seeds). Every reload bench run passes
  on `8b2a0fa` at depths 6 and 10. The message and cycle models pass
  with the kept results, and their fault entries `discard`,
  `union_until_end` and `union_while_queued` fail as they must. Tile
  and array sign off on C13 (S54, S56), and every own check passes.
- Reload faults of the RTL, mended and laid out in run C10.
  Configuration flits for a tile reach its configuration unit through a
  register beside the west buffer, and a column-0 tile that forwards a
  header for column 1 keeps one credit of its east output for
  configuration until the release (interface 4.5). No data flit then
  stands in front of a packet, and no flit is held at an east output. A
  held PE queues every token of the new epoch from each header it takes until
  that packet's commit, however many packets the set holds for it, and
  discards old tokens only on inputs that the old program does not name
  (4.6). The end token of a PE whose route union is 0 passes its result
  path, so an expect bit on that PE's result input completes (4.2). The
  reload bench (`tb/cgra_reload_tb.sv`) holds a run for each case that
  fails on the RTL before its mend (commit `e171db8`, and `1899b8e` for
  `generator_other_row`, `column1_first` and `second_packet_token`) and
  passes after it. Review table rows D1 to D6 (`doc/design_review.rst`
  1.4).
- Peak workload with a reload: `tb/cgra_workload_tb.sv` keeps all 20
  links and 31 of 32 PEs busy through a whole reload of PE 3 of tile
  (1,0), whose multiplier is busy in 74.2% of the window. Its tile powers
  (`make power-reload`) and the IR sum with them (`ir-sum-reload`, a step
  of `make signoff`) are in the targets table, and `make handoff` carries
  its figures, activity files and IR table beside the steady window's
  (run C10's hand-off: 49 files, manifest at commit `58754cb` with the run's own `runs/signoff.csv`).
- Interface specification: the lane skew allowed at a PE that joins two
  lanes (section 7), expect bits on a PE's result input (4.2, 7), the
  ingress epoch after reset (6.2), egress lanes live until the
  clock-crossing FIFO (6.4), the route contexts (4.7), which tokens a
  held PE queues and discards (4.6), and the array's scan ports in the
  RTL (6.1). The integration notes give the core chain order as built
  (section 7, to which plan section 7 refers) and `scan_en` as constant
  within each mode and not timed (section 8). The workload description
  and the protocol model description follow the runs and the RTL.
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
- Murphi models of the message protocol and of the switch cycle, each
  run passing under five minutes (`make model`: the message model in two
  scenario ranges of 1,293,620 and 2,153,639 states, the cycle model
  with 256,542 and, with a reload, 130,853 states), and each of the 22
  broken-rule variants of `make model-faults` caught
  (`doc/protocol_model.rst`).
- Full RTL of both levels, frozen at commit `00af862`, with two changes
  after the freeze: for the directed bench run `stale_tag`, in which a PE
  under load reported its old tag as live, and for S6's setup miss, by
  which each edge buffer registers its own overflow
  (`runs/rtl_freeze.rst`).
- Testbench of twelve sign-off runs, `stale_tag` among them, with a link
  rate of 100% and all 32 multipliers busy in the peak workload
  (`mul_busy_pct` 100, 18,588 cycles in S54). Mutants on the RTL of C13,
  by the design's own bench: the array's draw catches 27 of 30 (28 with
  the extra benches) and 20 of 20 in control logic, the tile's 27 of 30
  and 18 of 20 (S56, S54). Of the tile's five survivors, 6 is proved
  equivalent with `scan_en` at 0, and the directed tile bench catches 11,
  20, 96 and 97 (`make mutant-proofs`, 5 of 5 claims held on commit
  `8b2a0fa`; `runs/mutant_proofs.rst`). Mutant 20 sits on the compare of
  PE 3's own-result input, which no legal program feeds. The array's draw
  left survivors 22 and 28 in C13. Survivor 22 holds one bit of the
  end-token wait at 0 (`end_wait[27]` of tile (2,0)'s switch, at the
  request of its south input, for tag 3 at PE 2's port), and
  `held_operand_port` (seed 5) now fails on it. Survivor 28 inverts the
  merge term of the north input at tile (3,0)'s tied west output, and
  `tied_output` (seed 2), which breaks the tied-output rule of interface
  section 7 on purpose, now fails on it. Both pass on the RTL, each was
  run against the mutated array of a local CI run
  (`runs/m4_array_survivors.rst`), and both are in the reload lists of
  both sign-off configurations. Run C14's array sign-off, made before
  `tied_output`, catches 29 of 30. The mutant step of a local CI run at
  `80c8d61`, with both tests, leaves no survivor in the array's draw; no
  full sign-off has run with both.
- Tile power: sign-off's gate-level figure is the right one. The flow's
  own figure now bounds propagated toggles and stays within 3% of it, and
  both read the workload's steady window between the bench's figures
  `steady_start_ns` and `steady_end_ns` (run P1). The array's `macro_mw`
  is 22.02 mW, the power of the tile's sign-off S54 on T26, and
  `check-tile-power` stops the array's sign-off when the two differ by
  more than 1%, as it did in C13 with the earlier 21.61 mW. Release
  1.1's tile reads 21.57 mW in S33.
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
  (C1, S12), T13 (C2, S22), T14 (C3, S26), T17 (C5, S33), T19 (C7, S37),
  T21 (C9, S44), T22 (C10, S48), T24 (C12, S52) and T26 (C13, S54).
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
- CI runs its steps side by side: 2,251 s from a clean checkout with an
  empty HOME at commit `21a55b0` (`route_moved` merged on the egress
  link), 12 of 12 steps passed, with the 30 reload runs of that commit and
  the workload bench in its coverage and mutant runs; earlier 923 s at
  `ee60678` on an idle machine.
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
- Release 1.2 is not made (section "Release 1.2 candidate"). On C13 the
  tile's hold at FF is 0.9 ps under release 1.1's, the tile's power 2.1%
  and the array's 2.3% over, and the array's own cells are 16,812
  against 16,000. The release
  runs were not made on C13, and the exercises X1 and X2 were made on C7
  and not on any later run.
- Sign-off's power and IR drop at both levels, and `check-ir-sum`, rest
  on the steady window of the array testbench, which holds no reload,
  because sign-off's power check reads only runs of that locked
  testbench. The reload window enters the IR sum through the own check
  `ir-sum-reload` alone.
- The array's own cells are 2,812 over the plan's 14,000 on C13 (975
  spares among them), by the clock tree, the electrical repair and 568
  hold buffers.
- The tile's timing ECO in release 1.1 let the router rewire 2 nets that
  it did not cut (113 nets without a wire against 111); that stage still
  has no restore. The metal-only ECO stage of both levels puts back every
  wire that the change does not name (10 nets in the tile exercise).
- The array's spares are 5.6% of its own cells against the plan's 1%,
  because the 40 um rule along every channel sets 75 clusters; with the
  tiles' spares the whole array holds 0.93%. Nine spare flops were
  upsized by the repair.
