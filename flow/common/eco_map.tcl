# ============================================================================
# eco_map.tcl : metal-only ECO on spare cells, routed
# ============================================================================

set level   $::env(ECO_LEVEL)
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

if {$level eq "array"} {
  set ::env(ARRAY_BUILD) $eco_dir
  source flow/array/load.tcl
  read_array_views
  set routed_db $eco_dir/6_eco.odb
} else {
  source flow/common/openroad.tcl
  read_cell_views
  set routed_db $eco_dir/7_route.odb
}
source flow/common/eco_metal.tcl

read_db $::env(ECO_START_DB)
restrict_cells
set block [ord::get_db_block]

# The start database stays open beside the edited one, for the cell
# comparison and the held wires.
set start_db    [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_DB)
set start_block [[$start_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Gates onto spares
# ----------------------------------------------------------------------------
source $::env(ECO_PATCH)
puts "eco: [llength $eco_gates] gates and [llength $eco_pins] moved pins in $::env(ECO_PATCH)"

set chosen [eco_choose $reports/eco_spares.txt $::env(ECO_REACH)]
set before [eco_net_pins]
global_route -start_incremental
eco_connect $chosen
set changed [eco_changed_nets $before]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [llength $changed] nets to route: [join $changed {, }]"
stage_time "mapping"

set file [open $reports/eco_nets.txt w]
puts $file [join $changed "\n"]
close $file

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router also rips up wires around markers of its own, which sign-off's
# deck does not find (run E3A), so it stops after a few passes and every
# net that the change does not name gets its start wire back.
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
stage_time "detailed route"

set routed [dict create]
foreach name $changed {
  dict set routed $name 1
}
set restored [eco_restore_wires $start_block $routed]
puts "eco: [llength $restored] held nets rewired by the router and restored"

set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
lassign [eco_markers $changed $reports/eco_drc_routed.rpt] markers others
stage_time "held wires and markers"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
lassign [eco_cell_changes $start_block] added removed moved resized
set file [open $reports/eco_changes.txt w]
puts $file [format "cells_added      %8d" $added]
puts $file [format "cells_removed    %8d" $removed]
puts $file [format "cells_moved      %8d" $moved]
puts $file [format "cells_resized    %8d" $resized]
puts $file [format "nets_rerouted    %8d" [llength $changed]]
puts $file [format "nets_restored    %8d" [llength $restored]]
puts $file [format "nets_unrouted    %8d" [llength $unrouted]]
puts $file [format "router_markers   %8d" $markers]
puts $file [format "markers_held     %8d" $others]
close $file
puts "eco: $added added, $removed removed, $moved moved, $resized resized, [llength $changed] nets routed, $markers markers on them"

if {$added || $removed || $moved || $resized} {
  error "eco: the change added, removed, moved or resized cells"
}
if {[llength $unrouted] || $markers} {
  write_checkpoint $eco_dir/eco_failed.odb
  error "eco: [llength $unrouted] changed nets without a wire and $markers markers on them, see $reports"
}

write_checkpoint $routed_db
