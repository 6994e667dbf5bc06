# ============================================================================
# modes.tcl : constraints of one mode written out in plain SDC
# ============================================================================

set level  $::env(MODE_LEVEL)
set mode   $::env(MODE_NAME)
set output $::env(MODE_SDC)

if {$level eq "array"} {
  source flow/array/load.tcl
  read_array_views
} else {
  source flow/common/openroad.tcl
  read_cell_views
}
read_db $::env(MODE_DB)
restrict_cells

# The budgets count from the mean arrival of the built tree, which needs the
# level's parasitics. Without them the clock stays ideal.
if {[info exists ::env(MODE_SPEF)] && $::env(MODE_SPEF) ne ""} {
  read_spef $::env(MODE_SPEF)
  set ::clock_tree_built 1
}

# Mode func adds its case analysis to the flow's constraints, as sign-off
# reads them. Mode shift has a file of its own.
set files [dict create \
  tile,func   {constraints/tile.sdc constraints/tile_func.sdc} \
  tile,shift  {constraints/tile_shift.sdc} \
  array,func  {constraints/array_func.sdc constraints/array.sdc} \
  array,shift {constraints/array_shift.sdc}]
if {![dict exists $files $level,$mode]} {
  error "no constraints for mode $mode of level $level"
}
read_constraints [dict get $files $level,$mode]

# The written file holds plain commands, with every reference register and
# propagated clock resolved, so the chip needs none of the project's Tcl.
file mkdir [file dirname $output]
write_sdc -no_timestamp $output
puts "modes: $level $mode written to $output"
