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
# The router reads the short jogs of its own route (33 to 57 nm between two
# via pads of one net) as gaps, so A13 read back shows about 240 markers
# that sign-off's deck does not find, and its repair passes rip up the nets
# around them. The route therefore stops after the fewest passes that the
# router accepts (two), and eco_restore.tcl puts back every other wire.
set file [open $reports/6_eco_route_nets.txt w]
puts $file [join $unwired "\n"]
close $file

set markers 0
if {$rerouted} {
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 1 -verbose 1
  set markers [detailed_route_num_drvs]
  stage_time "detailed route"
}

set left [unwired_nets $block]
puts "eco route: $markers markers in the router's last pass, [llength $left] nets without a wire"
if {[llength $left]} {
  write_checkpoint $build/6_eco_failed.odb
  error "eco route: [llength $left] nets without a wire after the route: [lrange $left 0 9]"
}

write_checkpoint $build/6_eco_routed.odb
