# ============================================================================
# views.tcl : tile abstract and timing model, one corner
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $::env(VIEW_DB)
restrict_cells

set corner   $flow_corners
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$tile_dir/views"}]
set routed   [expr {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "extracted"}]
file mkdir $view_dir

# A routed tile is extracted with the kit's rules, and its port budgets count
# from the mean arrival of the built tree. The SPEF is read once more after
# the constraints, because a load set after it is timed wrongly until then.
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $view_dir/cgra_tile_$corner.spef
  read_spef $view_dir/cgra_tile_$corner.spef
  set ::clock_tree_built 1
}

# The model is written with ideal inputs and without derates, because
# write_timing_model would count the port driver into every arc, and the
# array applies its own 5% derates to the model.
set tile_ideal_inputs 1
read_constraints constraints/tile.sdc
unset_timing_derate
if {$routed} {
  read_spef $view_dir/cgra_tile_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cgra_tile_$corner -cell_name cgra_tile $view_dir/cgra_tile_$corner.lib

# The abstract blocks every layer that the tile uses, so the array routes
# over it on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cgra_tile.lef
}
