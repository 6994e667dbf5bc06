# ============================================================================
# views.tcl : tile abstract and timing model, one corner
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $::env(VIEW_DB)
restrict_cells

# The model is written with ideal inputs and without derates, because
# write_timing_model would count the port driver into every arc, and the
# array applies its own 5% derates to the model.
set tile_ideal_inputs 1
read_constraints constraints/tile.sdc
unset_timing_derate
estimate_parasitics -placement

set corner $flow_corners
file mkdir $tile_dir/views
write_timing_model -library_name cgra_tile_$corner -cell_name cgra_tile $tile_dir/views/cgra_tile_$corner.lib

# The abstract blocks every layer that the tile uses, so the array routes
# over it on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $tile_dir/views/cgra_tile.lef
}
