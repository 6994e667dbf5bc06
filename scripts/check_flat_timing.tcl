# ============================================================================
# check_flat_timing.tcl : flat setup and hold of the whole array
# ============================================================================
# sta -exit scripts/check_flat_timing.tcl with FLAT_MODE, FLAT_CORNER,
# FLAT_ARRAY_NETLIST, FLAT_TILE_NETLIST, FLAT_ARRAY_SPEF, FLAT_TILE_SPEF and
# FLAT_REPORT set.

source scripts/flat_session.tcl

# Constraints in the order that the array's sign-off modes read them
set mode_sdc [dict create \
  func  {constraints/array_func.sdc constraints/array.sdc} \
  shift {constraints/array_shift.sdc}]

set mode   [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
set report [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "."}]
set name   ${mode}_$corner
file mkdir $report

proc finish {code message} {
  puts "check_flat_timing $::name: $message"
  exit $code
}

if {[info exists ::env(FLAT_SDC)]} {
  set sdc_files $::env(FLAT_SDC)
} elseif {[dict exists $mode_sdc $mode]} {
  set sdc_files [dict get $mode_sdc $mode]
} else {
  finish 1 "FAIL design: FLAT_MODE must be func or shift"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set start [clock seconds]
if {[catch {
  set tiles [read_flat_design $corner $::env(FLAT_ARRAY_NETLIST) $::env(FLAT_TILE_NETLIST) \
    $::env(FLAT_ARRAY_SPEF) $::env(FLAT_TILE_SPEF)]
  check_annotation $report/${name}_annotation.txt
  read_flat_constraints $sdc_files $::env(FLAT_ARRAY_SPEF) $tiles $::env(FLAT_TILE_SPEF) \
    $report/${name}_boundary.spef
} message]} {
  finish 1 "FAIL design: $message"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# A side with no constrained path at all reads as infinite slack, which is
# taken as a failure, never as a pass.
proc slack_ps {value} {
  if {abs($value) > 1.0} {
    return ""
  }
  return [expr {$value * 1e12}]
}

set rows {}
set failed 0
foreach {side check} {max setup min hold} {
  set worst [slack_ps [sta::worst_slack_cmd $side]]
  set total [slack_ps [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $report/${name}_${check}_paths.txt
  if {$worst eq ""} {
    set verdict FAIL
    set worst_text "none"
  } else {
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    set worst_text [format "%.1f" $worst]
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend rows [list $check $worst_text [format "%.1f" [expr {$total eq "" ? 0.0 : $total}]] $count $verdict]
}

# Hold across the mesh boundary, from one tile's output register into its
# neighbour's input buffer, is the case that the tile's mesh hold budgets
# (90 ps at the output, 10 ps at the input) cover.
set mesh_inputs {}
foreach tile $tiles {
  lappend mesh_inputs {*}[get_pins -quiet [get_full_name $tile]/mesh_*_in*]
}
set mesh_paths [find_timing_paths -through $mesh_inputs -path_delay min -group_path_count 1]
if {![llength $mesh_paths]} {
  lappend rows [list mesh_hold none 0.0 0 FAIL]
  incr failed
} else {
  set mesh_slack [expr {[get_property [lindex $mesh_paths 0] slack]}]
  set verdict [expr {$mesh_slack < 0 ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend rows [list mesh_hold [format "%.1f" $mesh_slack] "--" "--" $verdict]
  report_checks -through $mesh_inputs -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $report/${name}_mesh_hold_paths.txt
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $report/${name}.txt w]
set heading [format "%-6s %-6s %-10s %10s %14s %10s  %s" mode corner check wns_ps tns_ps violations verdict]
puts $table $heading
puts $heading
foreach row $rows {
  lassign $row check worst total count verdict
  set line [format "%-6s %-6s %-10s %10s %14s %10s  %s" $mode $corner $check $worst $total $count $verdict]
  puts $table $line
  puts $line
}
close $table
puts "check_flat_timing $name: [expr {[clock seconds] - $start}] s, paths in $report/${name}_*_paths.txt"

if {$failed} {
  finish 1 "FAIL timing: $failed of [llength $rows] checks with negative or no slack"
}
finish 0 "PASS timing: setup, hold and mesh hold met"
