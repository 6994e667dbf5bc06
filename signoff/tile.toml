# ============================================================================
# tile.toml : cgra_tile sign-off configuration
# ============================================================================

include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design  = "designs/tile.json"

# The reload testbench compiles into one C++ file that took 50 minutes of
# the 60-minute time-out under load (run C13), so every tool's time-out is
# doubled.
patience = 2

# The timing ECO is the tile's last stage, so sign-off judges its output.
# Build folders of the ECO and of the routed tile that it starts from, which
# a run can move with -D tile_dir=... -D from_dir=...
[vars]
tile_dir = "build/tile_eco"
from_dir = "build/tile"

# The netlist before layout is the tile's own, since the ECO changes no RTL.
[files]
synth = "$from_dir/1_synth.v"
odb   = "$tile_dir/8_final.odb"
gds   = "$tile_dir/8_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# Placement is not kept, because resized cells are legalized again and may
# shift by a few sites. Every other cell stays locked where routing left it.
[frozen]
start  = "$from_dir/7_route.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "timing ECO on the routed tile: sizes, threshold swaps and buffers from repair on extracted parasitics"

# ----------------------------------------------------------------------------
# Directed reload tests and the reload-window workload
# ----------------------------------------------------------------------------
# The tile is tested where it stands in the array, by the array's benches.
[[extra_bench]]
top       = "cgra_reload_tb"
files     = ["tb/cgra_model.sv", "tb/cgra_reload_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=column1_pe +seed=1",
  "+test=column1_two_packets +seed=2",
  "+test=column1_switch +seed=3",
  "+test=column0_no_generator +seed=4",
  "+test=held_token +seed=5",
  "+test=expect_sink +seed=6",
  "+test=column0_then_column1 +seed=7",
  "+test=model_column1 +seed=8",
  "+test=held_discard +seed=9",
  "+test=epoch_boundary +seed=8",
  "+test=epoch_boundary +seed=9",
  "+test=epoch_boundary +seed=10",
  "+test=epoch_boundary +seed=11",
  "+test=epoch_boundary +seed=12",
  "+test=epoch_boundary +seed=13",
  "+test=epoch_boundary +seed=14",
  "+test=epoch_wrap +seed=1",
  "+test=generator_other_row +seed=1",
  "+test=generator_other_row +seed=2",
  "+test=column1_first +seed=1",
  "+test=second_packet_token +seed=2",
  "+test=second_packet_token +seed=5",
  "+test=held_after_commit +seed=1",
  "+test=column1_then_column0 +seed=1",
  "+test=consumer_first +seed=1",
  "+test=consumer_other_row +seed=2",
  "+test=switch_between +seed=3",
  "+test=route_moved +seed=1",
  "+test=route_moved_held_egress +seed=1",
  "+test=route_moved_held_egress +seed=2",
  "+test=ring_reload +seed=1",
  "+test=ring_held_egress +seed=2",
  "+test=running_generator +seed=1",
  "+test=running_generator +seed=2",
  "+test=held_operand_port +seed=2",
  "+test=held_operand_port +seed=5",
  "+test=tied_output +seed=1",
  "+test=tied_output +seed=2"
]

[[extra_bench]]
top       = "cgra_workload_tb"
files     = ["tb/cgra_model.sv", "tb/cgra_workload_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1"]
