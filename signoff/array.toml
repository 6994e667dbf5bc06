# ============================================================================
# array.toml : cgra_array sign-off configuration
# ============================================================================

include = ["signoff/array.limits.toml", "signoff/array_common.toml"]
design  = "designs/array.json"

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
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "cgra_tile"
lef  = "$tile_views/cgra_tile.lef"
gds  = "$tile_gds"
lib  = { slow = "$tile_views/cgra_tile_SS.lib", typical = "$tile_views/cgra_tile_TT.lib", fast = "$tile_views/cgra_tile_FF.lib" }
