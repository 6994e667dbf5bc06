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
# No frozen start
# ----------------------------------------------------------------------------
# The array's database is the released one byte for byte, because a
# metal-only tile ECO keeps the tile's abstract (eco-finish-tile compares
# it) and the array takes only the changed tile's models and GDS
# (eco-tile-in-array compares the database). Sign-off refuses a frozen
# start equal to the final layout, so the tile's own configuration,
# tile_packet_discard.toml, holds the frozen items and goals of the change.
