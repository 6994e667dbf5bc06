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
the epoch and drain controller. Both levels pass sign-off and every own
check on run A10, but that run was not made from a clean checkout, so the
design is not yet signed off and release 1.0 has not been made.

![Routed tile, run T11](doc/images/tile_routed.png)

The routed tile of run T11 after its ECO (`flow/tile/image.tcl` on the
ECO's final database, scaled to 360 pixels wide with ImageMagick
`convert -resize 360x`). The routed array of run A10 is in
`doc/images/array_routed.png` (`flow/array/image.py` on its merged GDS).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that gave it. Runs are listed in
`runs/runs.rst`. The RTL was frozen at commit `00af862`, with two changes
after the freeze (`runs/rtl_freeze.rst`). The figures come from commit
`6e41b39` and `make signoff SIGNOFF_RUN_FLAGS=--record` in a copy of the
checkout (`runs/a10_array_eco.rst`). Its build folder held the tile of
run C1 (T12, built by `make signoff` from a clean checkout,
`runs/c1_clean_signoff.rst`) and the array A10, rebuilt from its clock
stage on A9's placement, so the run's steps found both levels built. All
13 steps passed: sign-off S18 (tile) and S19 (array) give SIGNOFF PASS,
and every own check passes. Under the release bars both levels give
SIGNOFF PASS on the same outputs (S20 and S21). Release 1.0 waits for one `make signoff` from
a clean checkout into an empty build folder and the release runs on its
outputs. The hand-off of both levels was last built from C1 by
`make handoff`.

| Target                                        | Limit              | Measured                             | Run     | State  |
|-----------------------------------------------|--------------------|--------------------------------------|---------|--------|
| Tile placed setup WNS at SS, trial netlist    | -47 ps or better   | -25.1 ps                             | T4      | met    |
| Array placed setup WNS at SS, trial netlist   | -47 ps or better   | +123.5 ps                            | A2      | met    |
| Tile placed instances                         | 54,000 (corrected plan) | 60,572 routed, 54,468 placed (`INSTR_DEPTH` 6) | T12, T10 | met |
| Array own instances                           | about 14,000       | 18,086 (logic 12,817)                | A10     | open   |
| Tile routed setup WNS at SS, sign-off         | 0 ps or better     | +5.5 ps                              | S18     | met    |
| Tile routed hold WNS at FF, sign-off          | 0 ps or better     | +3.3 ps                              | S18     | met    |
| Tile slew, capacitance and nets, sign-off     | 320 ps, no open net | no pin over, none open              | S18     | met    |
| Tile static IR drop at workload power         | 1.0% (tile share)  | 0.49% VDD, 0.62% VSS (21.61 mW)      | S12     | met    |
| Tile sign-off under the release bars          | SIGNOFF PASS       | PASS, 29 checks                      | S20     | met    |
| Array routed setup WNS at SS, sign-off        | 0 ps or better     | +48.0 ps                             | S19     | met    |
| Array routed hold WNS, sign-off               | 0 ps or better     | +1.2 ps                              | S19     | met    |
| Array port registers from the mean            | 47.2 ps, 62.5 ps   | 37.4 ps worst                        | S19     | met    |
| Array slew, LVS and DRC, sign-off             | 320 ps, clean      | no pin over, 7 of 7 lvs items, DRC clean | S19 | met    |
| Array sign-off under the release bars         | SIGNOFF PASS       | PASS, 30 checks                      | S21     | met    |
| Router markers, tile and array                | 0                  | 0 and 0                              | T12, A10 | met   |
| Tile mesh edge bands from mean clock arrival  | 30 ps              | -16.0 to +10.7 ps at SS, routed      | T10     | met    |
| SLVT share, tile and array                    | 35% at most        | 1.6% and 0.1%                        | A10     | met    |
| Link rate in the peak workload                | 100%               | 100%                                 | bench   | met    |
| Multipliers busy in the peak workload         | 100%               | 100%                                 | bench   | met    |
| Mutants caught, all and control               | 26 of 30, 14 of 20 | array 28 and 20, tile 26 and 18      | mutants | met    |
| Array static IR drop                          | 1.4% (array share) | 1.06% VDD, 1.15% VSS (166.5 mW)      | S19     | met    |
| IR sum on every tile instance, 1.25 x power   | 3% per rail        | 1.43% on tile (3,1), VSS             | A10     | met    |
| Arrival spread at the eight tile clock pins   | 20 ps              | 3.3 ps at SS, extracted              | A10     | met    |
| Skew between adjacent tiles' mesh registers   | 100 ps             | 40.9 ps at SS (flat, 20 links)       | A10     | met    |
| Top channels and strips                       | 12 um at most      | 11.988 um widest gap                 | A10     | met    |
| Flat setup and hold, both modes, SS and FF    | no negative slack  | setup +5.9 ps; hold +6.3 ps SS, +3.1 ps FF | A10 | met |
| Setup and hold in both modes, signed off      | SIGNOFF PASS       | PASS, 28 checks (tile); PASS, 29 checks (array) | S18, S19 | met, not from a clean checkout |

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
  directed tile bench catches 11, 19, 97 and 98 (`runs/mutant_proofs.rst`,
  runs M1 and M2). Mutant 97 is caught by the reload time that the
  interface specification now gives (section 4.8).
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
- The tile is signed off from a clean checkout: run T12 built by
  `make signoff` into an empty build folder, sign-off S12 SIGNOFF PASS
  with 29 checks (setup +5.5 ps at SS, hold +3.3 ps at FF, 21.61 mW) and
  the same under the release bars (S15).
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
- Tile clock pins: 3.3 ps of spread at SS on A10's extracted wires,
  against the 20 ps planned.
- `make signoff` runs its steps as a graph, three at a time, and the
  passing run took 4,199 s after the builds.
- Trial netlist: both levels placed from the repository at 943 ps within
  the -47 ps target (runs T4 and A2).
- Stage stamps hash file contents only, so a build folder can move
  without its stages being redone.
- CI runs its steps side by side: about 750 s from a clean checkout on 8
  cores (commit `fe67d37`, 826 s at `c5253ff` on a busier machine).

Open:
- Release 1.0 and the sign-off from a clean checkout. The passing run
  (S18, S19 and every own check) found both levels built: the tile of C1
  and the array A10, rebuilt from its clock stage in a copy of A9's
  folder. One `make signoff` from a clean checkout into an empty build
  folder, about four hours on this machine, must give the same before the
  design counts as signed off, and `make release` and `make handoff` then
  follow on its outputs.
- The array's hold margin is thin: +1.2 ps at FF in S19. The ECO left one
  endpoint at +1.1 ps in the flow (`u_ingress.g_lane[3].u_lane.flit_out[23]`
  SI) without a cell that has setup room for a slower threshold.
- The array's own cells are 18,086 on the global routes (A10), about
  4,000 above the plan: logic 12,817, hold 2,327, electrical repair
  1,481, clock tree 1,033 and lockup latches 428.
- The tile ECO's detailed route with the untouched wires kept stops on a
  scan enable pin without an access point (DRT-1231) in every run so far
  (T7, T9, T10, T11E). The ECOs of T11 and T12 stopped at threshold
  swaps, which are applied without routing, so the route did not run.
- CI aims at 20 minutes. From a clean checkout with an empty HOME it
  took 802 s with the machine otherwise idle (commit `f373ecd`, 12 of 12
  steps passed) and 1,105 s beside two sign-off runs (commit `c4a017f`).
