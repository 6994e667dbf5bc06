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

![Routed tile, run T7](doc/images/tile_routed.png)

The routed tile of run T7 (`flow/tile/image.tcl` on its final database,
360 pixels wide).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that gave it. Runs are listed in
`runs/runs.rst`. The RTL is frozen at commit `00af862`
(`runs/rtl_freeze.rst`). Run T7 (tile) was built by make from the scripts
of commit `c0c89d8`, which later commits leave unchanged for the tile, and
run A5 (array) by make from commit `9c7b1d6` against the T7 tile. Sign-off
runs S4 (tile) and S5 (array) judged them.

| Target                                        | Limit              | Measured                             | Run     | State  |
|-----------------------------------------------|--------------------|--------------------------------------|---------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -25.1 ps                             | T4      | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +123.5 ps                            | A2      | met    |
| Tile placed instances                         | about 28,000       | 54,093 (`INSTR_DEPTH` 6)             | T4      | open   |
| Array own placed instances                    | about 14,000       | 23,738 after routing                 | A5      | open   |
| Tile routed setup WNS at SS, sign-off         | 0 ps or better     | -43.1 ps                             | S4      | open   |
| Tile routed hold WNS at FF, sign-off          | 0 ps or better     | -29.4 ps                             | S4      | open   |
| Array routed setup and hold, sign-off         | 0 ps or better     | -514 ps setup SS (scan_in), -43.0 ps hold FF | S5 | open  |
| Router markers, tile and array                | 0                  | 0 and 0                              | T7, A5  | met    |
| Tile mesh edge bands from mean clock arrival  | 30 ps              | -16.4 to +5.7 ps at SS after the tree | T7     | met    |
| SLVT share, tile and array                    | 35% at most        | 1.9% and 0.3%                        | T7, A5  | met    |
| Link rate in the peak workload                | 100%               | 100%                                 | bench   | met    |
| Multipliers busy in the peak workload         | 100%               | 100%                                 | bench   | met    |
| Mutants caught, all and control               | 26 of 30, 14 of 20 | array 28 and 20, tile 26 and 18      | mutants at cc3facc | met |
| Tile static IR drop at workload power         | 1.0% (tile share)  | 0.64% VDD, 0.61% VSS (sign-off)      | S4      | met    |
| Array static IR drop                          | 1.4% (array share) | 1.04% VDD, 1.14% VSS (sign-off)      | S5      | met    |
| IR sum on every tile instance, 1.25 x power   | 3% per rail        | 1.48% on tile (1,1), VDD             | A5      | met    |
| Arrival spread at the eight tile clock pins   | 20 ps              | 31.8 ps at SS, 28.0 ps at FF         | A5      | open   |
| Skew between adjacent tiles' mesh registers   | 100 ps             | 36.0 ps at SS (flat, 20 links)       | A5      | met    |
| Top channels and strips                       | 12 um at most      | 11.988 um widest gap                 | A5      | met    |
| Setup and hold in both modes, signed off      | SIGNOFF PASS       | SIGNOFF FAIL on both levels          | S4, S5  | open   |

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
- Interface specification, plan and review table (`doc/`), with the
  findings of both plan reviews settled in the specification.
- Murphi models of the message protocol and of the switch cycle, both
  passing under five minutes, each seen to fail on twelve broken rules.
- Full RTL of both levels, frozen at commit `00af862` after two fixes that
  a bench run and a routed tile called for, with one change after the
  freeze for the directed bench run `stale_tag`, in which a PE under load
  reported its old tag as live (`runs/rtl_freeze.rst`).
- Testbench of thirteen runs with a link rate of 100% and all 32
  multipliers busy in the peak workload. Mutants: the array's draw catches
  28 of 30 and 20 of 20 in control logic, the tile's own draw 26 of 30 and
  18 of 20 (both at `cc3facc`). Of the tile's six survivors, 6 is proved
  equivalent with `scan_en` at 0 and 29 with the east input tied as in
  tile (1,1), and the directed tile bench catches 11, 19 and 98. Mutants
  11 and 98 cannot reach the array's ports, and 19 reaches them only
  through a configuration that breaks a rule (`runs/mutant_proofs.rst`).
- Trial netlist: both levels placed from the repository at 943 ps within
  the -47 ps target (runs T4 and A2).
- Tile strap pitch derived from the placed tile's current map
  (`doc/power_grid.rst`) and built: 1.8 um M5 and M6 straps thinned to
  10.8 um over the crossbar.
- Both levels built to GDS by make from committed files: the frozen tile
  on M1 to M6 (run T7) and the array on M2 to M7 against the T7 tile's
  routed views, with the tile GDS merged and the bump-fed grid on M7 to
  M9 (run A5). Neither has a router marker.
- `signoff run` in full on both levels in both modes at SS, TT and FF
  (runs S4 and S5), with every miss in `signoff/pending`.
- Static drop within both shares at sign-off: tile 0.64% (S4), array
  1.14% (S5), and the IR sum over both levels 1.48% at 1.25 times the
  workload power on tile (1,1), against 3% (A5).
- Own checks on the routed levels (T7, A5): scan shift through the 4 tile
  chains (8,165 flops) and the 9 array chains (70,889 flops), mesh-link
  skew 36.0 ps at SS, widest channel 11.988 um, SLVT 1.9% in the tile and
  0.3% in the array, and the four-state reset simulation of the RTL with
  both resets and with the stream reset alone. Flat timing runs and
  misses (listed below).

Open:
- Tile mutant 97 (the write counter of the configuration unit no longer
  restarts at a reload) is not equivalent. It makes every PE reload after
  a tile's first take 12 cycles from the final flit to
  `sideband_reload_done` instead of 10. The interface specification gives
  no reload time, so no test from it catches the mutant.
- Timing is not met at either level. The tile (S4) misses setup at SS by
  43.1 ps on east mesh inputs, whose gated input ring registers are
  clocked 48 ps before the mean arrival that the port budget counts from,
  through seven hold buffers that the -50 ps hold budget at FF called for.
  Its hold misses by 29.4 ps at FF on `mesh_east_credit_in`. 72 pins break
  the slew limit at SS, the worst on a reset net that a 69-load long-wire
  buffer drives.
- The array (S5) misses setup by 514 ps at SS from the core `scan_in`
  ports to the row 0 tiles' `scan_in`, because the chains' array segments
  now follow the row 3 tiles and the flow bounds the long port wire as a
  test path without repairing it. Output hold misses by 36.8 ps at FF on
  148 of 163 outputs, the `stream_clk` port registers sit 150 ps after the
  mean arrival (limit 62.5 ps), and the tile clock pins spread by 31.8 ps
  after routing against 20 ps after the tree.
- Flat timing of A5 with the T7 tile holds the mesh links at FF
  (+25.0 ps) but misses output hold on `m_axis_tuser` (-102.6 ps at FF in
  `shift`, -48.2 ps in `func`) and setup from the chain tails to
  `scan_out` (-105.6 ps at SS).
- The 1,752 n-wells that sign-off finds without a tap in the merged array
  GDS are the well stripes inside the tiles, whose GDS passes alone. The
  item stands as a fault of the command (`tool:` row).
- The timing ECO of the tile (run T8, `make tile-eco`) brings setup to
  -7.6 ps at SS and hold to -0.4 ps at FF on the mesh credit counters,
  whose clock sits 36 ps before the port budget's reference at SS and
  20 ps after it at FF. The array still stands on the T7 tile, and the
  ECO has not had a full sign-off run.
- The tile is far above its planned 28,000 instances (54,093 placed at
  the smallest accepted `INSTR_DEPTH`, 6), and the array's own logic grew
  to 23,738 cells after routing, against about 14,000, most of it hold
  buffers on scan shift paths from a 15 ps hold margin.
- The peak workload keeps all 32 multipliers and all 20 links busy on a
  ring that never ends its epoch, so the steady window comes before the
  reload of tile (1,0), which opens the ring. Both figures are measured at
  the four reporting relays and carried to the other PEs by the ring's
  structure, because the bench reads only the array's ports.
- The flow's own workload power propagated register activity through the
  logic without bound and read 49.0 mW for the named tile against
  sign-off's 21.6 mW (S4). It now stays within 3% of sign-off's gate-level
  activity on the placed tile (run P1). The strap pitch was chosen at
  49.4 mW, about three times the tile's power. Sign-off and the flow read
  the workload's steady window between the bench's figures
  `steady_start_ns` and `steady_end_ns`.
- CI has not been timed on an idle machine of 15 cores, and the aim is 20
  minutes. From a clean checkout it took 1,294 s on 8 cores of a busy
  machine (commit `4ddcb1f`), where the tile and array placement chain set
  the length. With the sign-off steps at a lower priority it took 1,405 s
  on 4 cores (commit `4293b6b`), where the mutant run set the length and
  the placement chain took 816 s.
