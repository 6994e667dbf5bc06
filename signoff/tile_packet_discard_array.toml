# ============================================================================
# tile_packet_discard_array.toml : array with the tile exercise
# ============================================================================

include = ["signoff/array.limits.toml", "signoff/array_common.toml"]
design  = "$eco_dir/array.json"

# The tile exercise's folder and the release folder that it starts from
[vars]
eco_dir = "build/eco/tile_packet_discard"
release = "build"

# The array's own RTL and layout are those of the release. Only the tile's
# models and GDS are the changed tile's, merged into a copy of the array.
[files]
synth = "$release/array/1_synth.v"
odb   = "$eco_dir/array/7_final.odb"
gds   = "$eco_dir/array/7_final.gds"

[[macro]]
name = "cgra_tile"
lef  = "$eco_dir/final/cgra_tile.lef"
gds  = "$eco_dir/8_final.gds"
lib  = { slow = "$eco_dir/final/cgra_tile_SS.lib", typical = "$eco_dir/final/cgra_tile_TT.lib", fast = "$eco_dir/final/cgra_tile_FF.lib" }
report = "$release/signoff/tile_packet_discard/report.json"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The released array, whose every cell, wire and pin stays. The tile keeps
# its abstract, which eco-finish-tile compares with the released one.
[frozen]
start  = "$release/array/7_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only ECO inside the tile: the array's layout is the release's, with the changed tile's models and GDS"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
