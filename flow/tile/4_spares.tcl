# ============================================================================
# 4_spares.tcl : tile spare cell clusters
# ============================================================================

source flow/common/openroad.tcl
source flow/common/spares.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/4_pdn.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
# Six by six clusters, one in the middle of each cell of a grid over the
# core, about 19.7 um apart. The four that fall inside the crossbar move
# out to its edges, each to the edge that faces its PE in the pinwheel,
# because the crossbar's tracks are the tile's scarcest.
set count 6
set step_x [expr {[$core dx] / $count}]
set step_y [expr {[$core dy] / $count}]

set crossbar [lindex [[$block findRegion crossbar] getBoundaries] 0]
set inner_x0 [$crossbar xMin]
set inner_y0 [$crossbar yMin]
set inner_x1 [$crossbar xMax]
set inner_y1 [$crossbar yMax]
set middle_x [expr {($inner_x0 + $inner_x1) / 2}]
set middle_y [expr {($inner_y0 + $inner_y1) / 2}]

# Clear of the crossbar: half a cluster row (about 1.5 um) in x, and one
# row above or two rows below in y.
set clear_x [ord::microns_to_dbu 1.6]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set points {}
for {set row 0} {$row < $count} {incr row} {
  for {set column 0} {$column < $count} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $step_x)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * $step_y)}]
    if {$x > $inner_x0 && $x < $inner_x1 && $y > $inner_y0 && $y < $inner_y1} {
      if {$x < $middle_x && $y < $middle_y} {
        set x [expr {$inner_x0 - $clear_x}]
      } elseif {$x < $middle_x} {
        set y [expr {$inner_y1 + $row_height / 2}]
      } elseif {$y >= $middle_y} {
        set x [expr {$inner_x1 + $clear_x}]
      } else {
        set y [expr {$inner_y0 - 3 * $row_height / 2}]
      }
    }
    lappend points [list r${row}c$column $x $y]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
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

spare_list $tile_dir/reports/4_spares.csv
write_checkpoint $tile_dir/4_spares.odb
