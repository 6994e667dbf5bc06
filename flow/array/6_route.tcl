# ============================================================================
# 6_route.tcl : array detailed routing, M2 to M7
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/6_global_route.odb
restrict_cells
set ::clock_tree_built 1
read_constraints constraints/array.sdc
bound_scan_enable
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The markers are written every second pass, so that a route that stops
# converging shows where it stands.
detailed_route -output_drc $reports/6_route_drc.rpt \
  -drc_report_iter_step 2 \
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
