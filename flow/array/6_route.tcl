# ============================================================================
# 6_route.tcl : array global and detailed routing, M2 to M7
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/5_cts.odb
restrict_cells
set ::clock_tree_built 1
read_constraints constraints/array.sdc
relax_test_paths
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The floorplan stored M2 to M7 for signals. Over the tiles only M7 is free,
# because the tile abstract blocks M1 to M6, and M8 and M9 hold only supply.
# The router stops on any overflow, so that detailed routing never starts on
# a congested guide.
set_global_routing_layer_adjustment M2-M7 $::env(ARRAY_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
stage_time "global route"

# Repair on the global routes moves cells, and only the nets that they touch
# are routed again.
estimate_parasitics -global_routing
report_timing_summary $reports/6_global_route_timing_before_repair.txt
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ARRAY_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ARRAY_HOLD_MARGIN) -max_buffer_percent $::env(ARRAY_HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair.rpt
global_connect
stage_time "repair on global routes"

estimate_parasitics -global_routing
report_timing_summary $reports/6_global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/6_global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_global_route_hold_paths.txt
write_checkpoint $build/6_global_route.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/6_route_drc.rpt \
  -droute_end_iter $::env(ARRAY_ROUTE_ITERATIONS) -verbose 1
stage_time "detailed route"

set markers [detailed_route_num_drvs]
puts "route: $markers violations after detailed routing"
if {$markers > 0} {
  write_checkpoint $build/6_route_failed.odb
  error "detailed routing left $markers violations, see $reports/6_route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
# Timing is read on the global routes at every corner. Sign-off extracts
# the detailed wires.
check_supplies $reports/6_route_grid
write_checkpoint $build/6_route.odb

estimate_parasitics -global_routing
report_timing_summary $reports/6_route_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/6_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_route_hold_paths.txt
report_tile_arrivals $reports/6_route_tile_arrivals.txt
