# ============================================================================
# eco_route.tcl : array detailed route of the ECO's delay cells
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/6_eco_placed.odb
restrict_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# Swaps keep every wire, so only the nets that the delay cells cut have
# none. Any other net without a wire stops the stage.
set file [open $reports/6_eco_changes.txt]
if {![regexp {nets_rerouted\s+(\d+)} [read $file] -> rerouted]} {
  error "eco route: no nets_rerouted line in $reports/6_eco_changes.txt"
}
close $file

proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unwired [unwired_nets $block]
puts "eco route: [llength $unwired] nets without a wire, $rerouted cut by delay cells"
if {[llength $unwired] != $rerouted} {
  error "eco route: [llength $unwired] nets without a wire against $rerouted cut by the ECO: [lrange $unwired 0 9]"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Every other net keeps its wires. The router still passes once over the
# whole array, and then works only around its markers.
set markers 0
if {$rerouted} {
  detailed_route -output_drc $reports/6_eco_drc.rpt \
    -drc_report_iter_step 2 \
    -droute_end_iter $::env(ARRAY_ROUTE_ITERATIONS) -verbose 1
  set markers [detailed_route_num_drvs]
  stage_time "detailed route"
}

set left [unwired_nets $block]
set file [open $reports/6_eco_route_summary.txt w]
puts $file [format "nets_routed      %8d" $rerouted]
puts $file [format "router_markers   %8d" $markers]
puts $file [format "nets_unwired     %8d" [llength $left]]
close $file
puts "eco route: $markers markers, [llength $left] nets without a wire"
if {$markers || [llength $left]} {
  write_checkpoint $build/6_eco_failed.odb
  error "eco route: $markers markers and [llength $left] nets without a wire, see $reports/6_eco_drc.rpt"
}

write_checkpoint $build/6_eco.odb
