# ============================================================================
# 3_spares.tcl : array spare cell clusters
# ============================================================================

source flow/array/load.tcl
source flow/common/spares.tcl

read_array_views
read_db $build/3_pdn.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
# The array places its logic in the strips and channels. Clusters stand on
# the centre lines of the two strips and of the vertical channel, from the
# south channel to the north strip, and on the centre lines of the south
# and horizontal channels, from strip to strip. Every crossing holds one,
# and each stretch between crossings is cut into equal steps of at most
# 40 um. The north strip holds only the tie cells of row 0's unused inputs
# and gets none along its length.
set step_limit [ord::microns_to_dbu 40]

set column_edges {}
set row_edges    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cgra_tile"} {
    continue
  }
  set box [$inst getBBox]
  lappend column_edges [list [$box xMin] [$box xMax]]
  lappend row_edges    [list [$box yMin] [$box yMax]]
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set row_edges    [lsort -unique -integer -index 0 $row_edges]
if {[llength $column_edges] != 2 || [llength $row_edges] != 4} {
  error "spares: expected tiles in 2 columns and 4 rows"
}

# Centre lines: x of the west strip, vertical channel and east strip, and
# y of the south channel, the three horizontal channels and the north strip
set lines_x [list [expr {([$core xMin] + [lindex $column_edges 0 0]) / 2}] \
                  [expr {([lindex $column_edges 0 1] + [lindex $column_edges 1 0]) / 2}] \
                  [expr {([lindex $column_edges 1 1] + [$core xMax]) / 2}]]
set lines_y [list [expr {([$core yMin] + [lindex $row_edges 0 0]) / 2}]]
for {set row 1} {$row < 4} {incr row} {
  lappend lines_y [expr {([lindex $row_edges [expr {$row - 1}] 1] + [lindex $row_edges $row 0]) / 2}]
}
lappend lines_y [expr {([lindex $row_edges 3 1] + [$core yMax]) / 2}]

# Points between two crossings, the crossings themselves left out
proc steps_between {from to} {
  global step_limit
  set count [expr {int(ceil(double(abs($to - $from)) / $step_limit))}]
  set points {}
  for {set step 1} {$step < $count} {incr step} {
    lappend points [expr {$from + ($to - $from) * $step / $count}]
  }
  return $points
}

set points {}
foreach y $lines_y row {0 1 2 3 4} {
  foreach x $lines_x column {0 1 2} {
    lappend points [list j${row}${column} $x $y]
  }
}
foreach x $lines_x column {0 1 2} {
  for {set row 0} {$row < 4} {incr row} {
    set index 0
    foreach y [steps_between [lindex $lines_y $row] [lindex $lines_y [expr {$row + 1}]]] {
      lappend points [list v${column}${row}$index $x $y]
      incr index
    }
  }
}
foreach y [lrange $lines_y 0 3] row {0 1 2 3} {
  for {set column 0} {$column < 2} {incr column} {
    set index 0
    foreach x [steps_between [lindex $lines_x $column] [lindex $lines_x [expr {$column + 1}]]] {
      lappend points [list h${row}${column}$index $x $y]
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every spare flop starts on core_clk. Placement moves those whose nearest
# register runs on stream_clk to it, before the chains are stitched.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_net  [[$block findBTerm scan_en] getNet]
set taken     [spare_taken]
set total     0
foreach point $points {
  lassign $point name x y
  set cells [spare_cluster $name $x $y $clock_net $scan_net taken]
  incr total [llength $cells]
  puts [format "spares: cluster %s at (%.2f, %.2f) um, %d cells" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells]]
}
puts "spares: $total cells in [llength $points] clusters"
spare_hold

spare_list $reports/3_spares.csv
write_checkpoint $build/3_spares.odb
