# ============================================================================
# 6_global_route.tcl : array global routing and repair, M2 to M7
# ============================================================================

source flow/array/load.tcl
source flow/common/spares.tcl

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
# set again. The trunk's four branches to the tile clock pins are equal in
# length, but the router put them on M2, M4 or both, whose resistance per
# um differs by more than two to one, and the spread over the tiles grew
# from 9.5 to 20.4 ps at SS. With resistance-aware layer assignment all
# four take M6 (run A6). The router stops on any overflow, so that
# detailed routing never starts on a congested guide.
set_routing_layers -signal $::env(ARRAY_SIGNAL_LAYERS) -clock $::env(ARRAY_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 $::env(ARRAY_ROUTE_ADJUSTMENT)
global_route -resistance_aware -congestion_report_file $reports/6_global_route_congestion.rpt -verbose
stage_time "global route"
spare_tracks $reports/6_global_route_spare_tracks.txt {M2 M3 M4 M5 M6 M7} 2.0

estimate_parasitics -global_routing
report_timing_summary $reports/6_global_route_timing_before_repair.txt

# ----------------------------------------------------------------------------
# Hold margin behind the tiles
# ----------------------------------------------------------------------------
# Registers whose hold path from a tile output lies within the repair
# margin plus the tile pins' shift (flow/array/config.mk) get that shift on
# top of the SDC's 8 ps of hold uncertainty until repair is done. The one
# endpoint left after the ECO of run A12 was such a path, at +8.8 ps on the
# global routes and -3.9 ps extracted at FF.
set tile_outputs     [get_pins -of_objects [get_cells -filter "ref_name == cgra_tile" *] -filter "direction == output"]
set tile_margin      [expr {$::env(ARRAY_ROUTE_HOLD_MARGIN) + $::env(ARRAY_TILE_HOLD_SHIFT)}]
set tile_uncertainty [expr {8 + $::env(ARRAY_TILE_HOLD_SHIFT)}]
set tile_clocks      {}
foreach path_end [find_timing_paths -path_delay min -through $tile_outputs -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$tile_margin * 1e-12}]]] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend tile_clocks [get_pins "[get_full_name [$pin instance]]/CLK"]
  }
}
set tile_clocks [lsort -unique $tile_clocks]
puts "route: [llength $tile_clocks] registers behind tile outputs within $tile_margin ps of hold"
if {[llength $tile_clocks]} {
  set_clock_uncertainty -hold $tile_uncertainty $tile_clocks
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair on the global routes moves cells, and only the nets that they touch
# are routed again. The slew margin covers the gap between the global-route
# estimate and the extracted wires (flow/array/config.mk). Hold repair may
# use the kit's delay cells and keeps the setup margin, as in the clock
# stage.
repair_design -slew_margin $::env(ARRAY_ROUTE_SLEW_MARGIN) -cap_margin 20
repair_timing -setup -setup_margin $::env(ARRAY_SETUP_MARGIN) -repair_tns 100
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ARRAY_ROUTE_HOLD_MARGIN) -setup_margin $::env(ARRAY_SETUP_MARGIN) \
  -max_buffer_percent $::env(ARRAY_HOLD_BUFFER_PERCENT)
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_global_route_congestion_repair.rpt

# Legalizing the repair and routing it again moved hold on a few scan and
# latch inputs by up to 10 ps at FF, and left one long scan net 28 ps over
# the slew limit at SS (run A6), so slew and hold are repaired once more on
# the new routes.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ARRAY_ROUTE_SLEW_MARGIN) -cap_margin 20
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ARRAY_ROUTE_HOLD_MARGIN) -setup_margin $::env(ARRAY_SETUP_MARGIN) \
  -max_buffer_percent $::env(ARRAY_HOLD_BUFFER_PERCENT)
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_global_route_congestion_repair.rpt
global_connect
stage_time "repair on global routes"

if {[llength $tile_clocks]} {
  unset_clock_uncertainty -hold $tile_clocks
}

estimate_parasitics -global_routing
report_timing_summary $reports/6_global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/6_global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_global_route_hold_paths.txt
report_tile_arrivals  $reports/6_global_route_tile_arrivals.txt
report_port_registers $reports/6_global_route_port_registers.txt
report_clock_slews    $reports/6_global_route_clock_slews.txt
report_cells          $reports/6_global_route_cells.txt
report_cell_classes   $reports/6_global_route_cell_classes.txt
write_checkpoint $build/6_global_route.odb

