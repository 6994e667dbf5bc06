# ============================================================================
# 7_route.tcl : tile global and detailed routing on M2 to M6
# ============================================================================

source flow/common/openroad.tcl
source scripts/design_hash.tcl
source flow/common/spares.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/6_cts.odb
restrict_cells

# Content hashes of the input and of each checkpoint, so that two runs can
# be compared without their databases, whose bytes differ for equal content.
set hashes $tile_dir/reports/7_route_hashes.txt
file delete $hashes
design_hash 6_cts.odb $hashes

set ::clock_tree_built 1
read_constraints constraints/tile.sdc

# Setup from scan_en stays out of repair, as in placement, because both
# sign-off modes hold scan_en constant.
set_false_path -setup -from [get_ports scan_en]

set reports    $tile_dir/reports
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]

# Cells that stand now, by name, with their footprint
proc before_round {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Legalization, with the largest moves and their groups written to a file.
# Given the cells from before a round, those that kept their cell are
# locked. (T11 took the list after the round's repair, locked the new cells
# too and left three of them on top of others, which the router could not
# mend and the database could not be written.)
proc legalize_and_report {file {keep {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set where {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set where [$inst getName] [$inst getLocation]
    if {[dict size $keep] && [$inst getPlacementStatus] eq "PLACED"
        && [dict exists $keep [$inst getName]] && [dict get $keep [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # An overlap left by the legalizer stops the stage here.
  check_placement -verbose
  set moves {}
  foreach inst [$block getInsts] {
    lassign [dict get $where [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > 2.0} {
      set group [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
      lappend moves [list $distance [$inst getName] [[$inst getMaster] getName] $group]
    }
  }
  set out [open $file w]
  puts $out [format "%d cells moved more than 2 um" [llength $moves]]
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 39] {
    puts $out [format "%7.2f um  %-24s  %-12s  %s" [lindex $move 0] [lindex $move 2] [lindex $move 3] [lindex $move 1]]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M6 0.25

pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports/7_route_congestion.rpt \
  -verbose
stage_time "global route"
spare_tracks $reports/7_route_spare_tracks.txt {M2 M3 M4 M5 M6} 2.0

estimate_parasitics -global_routing
report_timing_summary $reports/7_route_timing_global.txt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The incremental route that follows a repair round can end on a few
# overflowed gcells that its limited rip-up does not clear (run T25: GRT-0116
# after 3,223 hold buffers, where the first route had none). Every net is
# then routed again from scratch, which stops the stage if overflow remains.
proc route_after_repair {report} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report.incremental
  global_route -congestion_iterations 30 -congestion_report_file $report -verbose
}

# Slew, capacitance, setup and hold are repaired with margins for the change
# from global-route estimates to extraction. Without them 190 pins were over
# the slew limit at SS, and with 5 ps and 6 ps the routed tile still missed
# setup at SS by 19.3 ps in the crossbar and hold at FF by 10.6 ps on the
# mesh inputs (sign-off run S1). The setup pass after hold repair sizes the paths
# that hold buffers slowed, and the last hold pass mends what that sizing
# broke without creating setup violations.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 15 -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 15
unset_dont_use $slvt_cells
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
set_dont_use $slvt_cells
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15
unset_dont_use $slvt_cells

# Setup repair also resizes the drivers of side loads down, and nothing
# mended the limits after it: in T10 one INVx1 left on eight crossbar pins
# (pe_result_flit[42]) reached 325 ps of slew at SS after extraction. A last
# electrical pass follows the timing passes.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
adopt_cells
legalize_and_report $reports/7_route_moves.txt
route_after_repair $reports/7_route_congestion_repair.rpt
stage_time "repair"

estimate_parasitics -global_routing
report_timing_summary $reports/7_route_timing_repaired.txt

# Legalizing the 3,300 new cells moved some by up to 25.6 um in T11 (4.0 um
# in T10), and setup went from +15.0 to -96.0 ps. When legalization leaves a
# miss, the paths are repaired once more on the legalized placement, with
# the cells that stood before the round locked, so that only new and
# resized cells move.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  set kept [before_round]
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10
  unset_dont_use $slvt_cells
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  adopt_cells
  legalize_and_report $reports/7_route_moves_second.txt $kept
  route_after_repair $reports/7_route_congestion_repair.rpt
  stage_time "second repair"
  estimate_parasitics -global_routing
  report_timing_summary $reports/7_route_timing_repaired_second.txt
}

# The repaired placement is kept before the router starts.
write_checkpoint $tile_dir/7_repair.odb
design_hash 7_repair.odb $hashes

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
stage_time "detailed route"

# Markers left by the router, counted from its own report
set file [open $reports/7_route_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set file [open $reports/7_route_summary.txt w]
puts $file [format "router_markers   %8d" $markers]
close $file
puts "routing: $markers markers left by the router"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_checkpoint $tile_dir/7_route.odb
write_def $tile_dir/7_route.def
design_hash 7_route.odb $hashes

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $tile_dir/spef
write_spef $tile_dir/spef/7_route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $tile_dir/spef/7_route.spef
}

check_constraints $reports/7_route_check_setup.txt
report_cells $reports/7_route_cells.txt
report_timing_summary $reports/7_route_timing.txt
foreach corner $flow_corners {
  report_checks -path_delay max -scenes $corner -format slack_only > $reports/7_route_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format slack_only > $reports/7_route_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -fields {fanout capacitance slew} > $reports/7_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/7_route_hold_paths.txt

source flow/tile/arrivals.tcl
report_arrivals $reports/7_route_arrivals.txt
