# ============================================================================
# image.tcl : placed tile picture for the README
# ============================================================================

set tile_dir $::env(TILE_DIR)
read_db $::env(IMAGE_DB)

# Cells, regions and pins without the rails, which would hide the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false

# An explicit area is needed, because the offscreen window has no size.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 600 $tile_dir/tile.png
exit
