# ============================================================================
# array.toml : cgra_array sign-off configuration
# ============================================================================

include = ["signoff/array.limits.toml", "signoff/array_common.toml"]
design  = "designs/array.json"

# The reload testbench compiles into one C++ file that took 50 minutes of
# the 60-minute time-out under load (run C13), so every tool's time-out is
# doubled.
patience = 2

# Tile views and GDS, and the array's build folder. CI and early runs read
# the views of the placed tile. The full sign-off (make signoff-array) sets
# tile_views to the routed tile's views, and a run of the flow in a folder
# of its own is judged with -D array_dir=FOLDER.
[vars]
tile_views = "build/tile/views"
tile_gds   = "build/tile/8_final.gds"
array_dir  = "build/array"

[files]
synth = "$array_dir/1_synth.v"
odb   = "$array_dir/7_final.odb"
gds   = "$array_dir/7_final.gds"

# ----------------------------------------------------------------------------
# Directed reload tests
# ----------------------------------------------------------------------------
# Reloads of column-1 tiles behind column-0 producers of the new epoch,
# tokens of both epochs at a held PE, an expect bit on the result input of
# a PE whose route union is 0, tokens of the next epoch queued at a PE
# whose result path is full, the epoch tag wrap at a merging output, and
# sets that hold a consumer or a switch before the producer that runs into
# the new epoch, a moved route (with the egress running and held) and a
# ring of two targets among them, a relay reloaded behind a running
# generator while the egress is held, end tokens held at a PE operand port
# for each tag, and a route to a tied output.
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

# Peak workload whose window holds a whole reload of one PE
[[extra_bench]]
top       = "cgra_workload_tb"
files     = ["tb/cgra_model.sv", "tb/cgra_workload_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1"]

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "cgra_tile"
lef  = "$tile_views/cgra_tile.lef"
gds  = "$tile_gds"
lib  = { slow = "$tile_views/cgra_tile_SS.lib", typical = "$tile_views/cgra_tile_TT.lib", fast = "$tile_views/cgra_tile_FF.lib" }
