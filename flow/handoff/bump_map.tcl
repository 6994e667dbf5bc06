# ============================================================================
# bump_map.tcl : bump sites and the M9 straps under them
# ============================================================================

set database   $::env(BUMP_DB)
set map_path   $::env(BUMP_MAP)
set shape_path $::env(BUMP_SHAPES)
file mkdir [file dirname $map_path] [file dirname $shape_path]

read_db $database

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------
# pdngen can leave one strap as several boxes, so boxes are merged by their
# x extent into one strap of the net.
proc m9_straps {net_name} {
  set straps [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set key [list [$box xMin] [$box xMax]]
      if {[dict exists $straps $key]} {
        lassign [dict get $straps $key] low high
        dict set straps $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
      } else {
        dict set straps $key [list [$box yMin] [$box yMax]]
      }
    }
  }
  set result {}
  dict for {key span} $straps {
    lappend result [concat $key $span]
  }
  if {![llength $result]} {
    error "no M9 strap on $net_name in $::database"
  }
  return [lsort -integer -index 0 $result]
}

set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# The same sites as the grid stage: a square grid from the die origin, VDD
# where column plus row is even. A site whose pad reaches past the die edge
# is listed for the die level and feeds nothing here.
set pitch $::env(ARRAY_BUMP_PITCH)
set first $::env(ARRAY_BUMP_FIRST)
set pad   $::env(ARRAY_BUMP_PAD)
set half  [expr {$pad / 2.0}]

set map [open $map_path w]
puts $map "# Bump map of [$block getName], written by flow/handoff/bump_map.tcl"
puts $map "# database $database"
puts $map "# source [expr {[info exists ::env(BUMP_SOURCE)] ? $::env(BUMP_SOURCE) : "unknown"}]"
puts $map [format "# die_um %.3f %.3f, pitch_um %s, pad_um %s square" $die_x $die_y $pitch $pad]
puts $map "# feed: array when the pad lies wholly on the die, die when it reaches past the edge"
puts $map "# m9_straps_um: centres of the M9 straps of the pad's net wholly under the pad"
puts $map [format "%-11s %-4s %9s %9s %7s %-6s %s" bump net x_um y_um pad_um feed m9_straps_um]

set counts [dict create array 0 die 0 VDD 0 VSS 0]
for {set column 0} {$first + $column * $pitch < $die_x} {incr column} {
  for {set row 0} {$first + $row * $pitch < $die_y} {incr row} {
    set x    [expr {$first + $column * $pitch}]
    set y    [expr {$first + $row * $pitch}]
    set net  [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set feed [expr {$x - $half < 0 || $x + $half > $die_x || $y - $half < 0 || $y + $half > $die_y ? "die" : "array"}]

    set left   [ord::microns_to_dbu [expr {$x - $half}]]
    set right  [ord::microns_to_dbu [expr {$x + $half}]]
    set bottom [ord::microns_to_dbu [expr {$y - $half}]]
    set top    [ord::microns_to_dbu [expr {$y + $half}]]
    set under  {}
    foreach strap [dict get $straps $net] {
      lassign $strap x_min x_max y_min y_max
      if {$x_min >= $left && $x_max <= $right && $y_min < $top && $y_max > $bottom} {
        lappend under [format %.3f [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]]]
      }
    }
    if {$feed eq "array" && ![llength $under]} {
      error "bump_${column}_$row ($net) covers no M9 strap of its net"
    }

    if {![llength $under]} {
      set under -
    }
    puts $map [format "%-11s %-4s %9.3f %9.3f %7.3f %-6s %s" bump_${column}_$row $net $x $y $pad $feed [join $under ,]]
    dict incr counts $feed
    if {$feed eq "array"} {
      dict incr counts $net
    }
  }
}
close $map
puts "bump map: [dict get $counts array] sites feed the grid ([dict get $counts VDD] VDD,\
  [dict get $counts VSS] VSS), [dict get $counts die] are left to the die level"

# ----------------------------------------------------------------------------
# Shapes for the picture
# ----------------------------------------------------------------------------
set shapes [open $shape_path w]
puts $shapes "# Outline, tiles and M9 straps of [$block getName] in um, written by flow/handoff/bump_map.tcl"
puts $shapes [format "die %.3f %.3f %.3f %.3f" 0 0 $die_x $die_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $shapes [format "tile %.3f %.3f %.3f %.3f %s" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [string map {\\ {}} [$inst getName]]]
  }
}
dict for {net list} $straps {
  foreach strap $list {
    lassign $strap x_min x_max y_min y_max
    puts $shapes [format "m9 %.4f %.4f %.4f %.4f %s" [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
      [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max] $net]
  }
}
close $shapes
