# ============================================================================
# eco_reports.tcl : array ECO slack reports by corner
# ============================================================================

# Worst path ends of a corner below a slack in ps, one per endpoint
proc corner_ends {corner delay limit_ps {count 100000}} {
  return [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$limit_ps * 1e-12}]]]
}

proc corner_worst {corner delay} {
  set ends [corner_ends $corner $delay 1e6 1]
  if {![llength $ends]} {
    return ""
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

# Setup and hold WNS at each corner, and the hold endpoints under the margin
proc report_corner_slacks {report margin} {
  global flow_corners
  set file [open $report w]
  puts $file [format "%-6s %12s %12s %16s" corner setup_wns_ps hold_wns_ps "hold_under_${margin}_ps"]
  foreach corner $flow_corners {
    puts $file [format "%-6s %12s %12s %16d" $corner [corner_worst $corner max] [corner_worst $corner min] \
      [llength [corner_ends $corner min $margin]]]
  }
  close $file
}

# Hold endpoints of one corner under a slack, worst first
proc report_hold_endpoints {report corner limit_ps} {
  set file [open $report w]
  puts $file [format "%10s  %s" slack_ps "endpoint at $corner"]
  foreach path_end [corner_ends $corner min $limit_ps] {
    puts $file [format "%10.1f  %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
  }
  close $file
}
