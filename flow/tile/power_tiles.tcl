# ============================================================================
# power_tiles.tcl : workload power of every tile instance
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/power_common.tcl

set activity_dir $::env(POWER_ACTIVITY)
set table_path   $::env(POWER_TABLE)

read_cell_views
read_db $::env(POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/tile.sdc
estimate_parasitics -placement

array set scene_keys {}
set scene [sta::parse_scene scene_keys]

# ----------------------------------------------------------------------------
# One activity set per instance
# ----------------------------------------------------------------------------
set saif_files [lsort [glob -nocomplain $activity_dir/g_row_*__g_col_*__u_tile.saif]]
if {[llength $saif_files] != 8} {
  error "found [llength $saif_files] tile activity files in $activity_dir, expected 8"
}

set powers {}
foreach saif_path $saif_files {
  if {![regexp {g_row_(\d)__g_col_(\d)__u_tile} [file tail $saif_path] -> row column]} {
    error "$saif_path names no tile"
  }
  annotate_workload $saif_path 943
  set totals [sta::design_power $scene]
  lappend powers "g_row\[$row\].g_col\[$column\].u_tile" \
    [expr {1000.0 * [lindex $totals 3]}] [expr {1000.0 * [lindex $totals 1]}]
}

# ----------------------------------------------------------------------------
# Table, hottest first
# ----------------------------------------------------------------------------
set file [open $table_path w]
puts $file "# Written by flow/tile/power_tiles.tcl: tile power in mW in the workload window"
puts $file "# $::env(POWER_WINDOW), TT corner, [file tail $::env(POWER_DB)]."
puts $file "# Activity is propagated between registers and named nets, at most 2p(1-p)"
puts $file "# toggles per cycle. The IR sum takes only the ratios between tiles."
foreach {instance total switching} [lsort -stride 3 -index 1 -real -decreasing $powers] {
  puts $file [format "%-26s %8.3f" $instance $total]
  puts [format "tile power: %-26s %8.3f mW, %8.3f mW switching" $instance $total $switching]
}
close $file
