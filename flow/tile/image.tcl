# ============================================================================
# image.tcl : tile layout picture for the README
# ============================================================================

set tile_dir $::env(TILE_DIR)
read_db $::env(IMAGE_DB)

# Cells, regions and pins without the rails, which would hide the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false

# Spare clusters are highlighted where there are any.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    select -type Inst -name spare_* -highlight 0
    break
  }
}

# An explicit area is needed, because the offscreen window has no size.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set image [expr {[info exists ::env(IMAGE_PATH)] ? $::env(IMAGE_PATH) : "$tile_dir/tile.png"}]
save_image -area $area -width 600 $image
exit
