# ============================================================================
# 6_global_route.tcl : array global routing and repair, M2 to M7
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/5_cts.odb
restrict_cells
set ::clock_tree_built 1
read_constraints constraints/array.sdc
bound_scan_enable
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Signals route on M2 to M7. Over the tiles only M7 is free, because the
# tile abstract blocks M1 to M6, and M8 and M9 hold only supply. The
# database keeps the signal layers but not the clock layers, so both are
# set again. Without the clock layers, the trunk's branches to the tiles
# took M2 in some rows and M4 or M6 in others. The router stops on any
# overflow, so that detailed routing never starts on a congested guide.
set_routing_layers -signal $::env(ARRAY_SIGNAL_LAYERS) -clock $::env(ARRAY_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 $::env(ARRAY_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/6_global_route_congestion.rpt -verbose
stage_time "global route"

# Repair on the global routes moves cells, and only the nets that they touch
# are routed again.
estimate_parasitics -global_routing
report_timing_summary $reports/6_global_route_timing_before_repair.txt
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ARRAY_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ARRAY_ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(ARRAY_HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_global_route_congestion_repair.rpt
global_connect
stage_time "repair on global routes"

estimate_parasitics -global_routing
report_timing_summary $reports/6_global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/6_global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_global_route_hold_paths.txt
report_tile_arrivals  $reports/6_global_route_tile_arrivals.txt
report_port_registers $reports/6_global_route_port_registers.txt
report_cells          $reports/6_global_route_cells.txt
report_cell_classes   $reports/6_global_route_cell_classes.txt
write_checkpoint $build/6_global_route.odb

