# ============================================================================
# spare_report.tcl : spare list and reach from a final database
# ============================================================================

source flow/common/openroad.tcl
source flow/common/spares.tcl

read_cell_views
if {[info exists ::env(SPARE_MACRO_LEF)]} {
  read_lef $::env(SPARE_MACRO_LEF)
}
read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
spare_list $::env(SPARE_LIST)

# ----------------------------------------------------------------------------
# Clusters and flops
# ----------------------------------------------------------------------------
set masters  [dict create]
set clusters [dict create]
set flops    {}
foreach inst [spare_insts] {
  dict incr masters [[$inst getMaster] getName]
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match *_flop_* [$inst getName]]} {
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
}
set centres {}
dict for {cluster points} $clusters {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] $cluster]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Manhattan distance from every logic cell (taps, fillers, blocks and the
# spares left out) to the nearest cluster centre, and from every register
# to the nearest spare flop
proc nearest {x y points} {
  set best {}
  foreach point $points {
    lassign $point px py name
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  return $best
}

set worst_cell     {0 {} {}}
set worst_register {0 {} {}}
set cells 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest $x $y $centres] distance cluster
  incr cells
  if {$distance > [lindex $worst_cell 0]} {
    set worst_cell [list $distance [$inst getName] $cluster]
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    lassign [nearest $x $y $flops] distance flop
    incr registers
    if {$distance > [lindex $worst_register 0]} {
      set worst_register [list $distance [$inst getName] $flop]
    }
  }
}

set file [open $::env(SPARE_FIGURES) w]
puts $file [format "%-28s %8d" spare_cells [llength [spare_insts]]]
puts $file [format "%-28s %8d" spare_clusters [dict size $clusters]]
dict for {master count} [lsort -stride 2 -index 0 $masters] {
  puts $file [format "%-28s %8d" $master $count]
}
puts $file [format "%-28s %8d" logic_cells $cells]
puts $file [format "%-28s %8.1f  %s to %s" cell_to_cluster_um \
  [expr {double([lindex $worst_cell 0]) / $dbu}] [lindex $worst_cell 1] [lindex $worst_cell 2]]
puts $file [format "%-28s %8d" registers $registers]
puts $file [format "%-28s %8.1f  %s to %s" register_to_spare_flop_um \
  [expr {double([lindex $worst_register 0]) / $dbu}] [lindex $worst_register 1] [lindex $worst_register 2]]
close $file

set file [open $::env(SPARE_FIGURES)]
puts -nonewline [read $file]
close $file
