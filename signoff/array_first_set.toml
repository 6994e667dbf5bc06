# ============================================================================
# array_first_set.toml : array exercise sign-off, metal only
# ============================================================================

include = ["signoff/array.limits.toml", "signoff/array_common.toml"]
design  = "$eco_dir/array.json"

# The exercise's folder and the release folder that it starts from
[vars]
eco_dir = "build/eco/array_first_set"
release = "build"

# The netlist before layout is the changed RTL synthesized. The tile is the
# release's.
[files]
synth = "$eco_dir/1_synth.v"
odb   = "$eco_dir/7_final.odb"
gds   = "$eco_dir/7_final.gds"

[[macro]]
name = "cgra_tile"
lef  = "$release/tile_eco/final/cgra_tile.lef"
gds  = "$release/tile_eco/8_final.gds"
lib  = { slow = "$release/tile_eco/final/cgra_tile_SS.lib", typical = "$release/tile_eco/final/cgra_tile_TT.lib", fast = "$release/tile_eco/final/cgra_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The released array. The spares are not excepted, as in the tile's
# exercise, because no kept item compares their signal pins.
[frozen]
start  = "$release/array/7_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only ECO: the change's gates are spare cells, rewired from their tie cells on the metal layers"

# ----------------------------------------------------------------------------
# Goals of a metal-only change
# ----------------------------------------------------------------------------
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

# The nets that the change names in eco/array_first_set/netlist.tcl:
# twelve of its own (five new, six that gain or lose a pin, and the flop's
# scan chain net) and the tie-low and tie-high nets of the two clusters
# whose spares it takes (j20 and h200, the nearest to its gates).
[[goal]]
figure = "nets_rerouted"
max = 16
