# ============================================================================
# 3_pdn.tcl : array power grid from the bumps to the tile pins
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 strap pitch
# ----------------------------------------------------------------------------
# One ninth of the tile pitch, offset from the west tile edge by the same
# amount in both columns, so that every tile has the same M7 landings.
set block [ord::get_db_block]
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cgra_tile"} {
    lappend tile_x [lindex [$inst getLocation] 0]
  }
}
set tile_x       [lsort -integer -unique $tile_x]
set pitch_x      [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set strap_pitch  [expr {$pitch_x / 9}]
set strap_offset [expr {([lindex $tile_x 0] + $strap_pitch / 4) % $strap_pitch}]
puts [format "PDN: M7 strap pitch %.3f um, offset %.3f um" \
  [ord::dbu_to_microns $strap_pitch] [ord::dbu_to_microns $strap_offset]]

# ----------------------------------------------------------------------------
# M8 and M9 pitch
# ----------------------------------------------------------------------------
# Bump sites sit on a square grid from the die origin, VDD where the sum of
# column and row is even. M9 pairs repeat a whole number of times per bump
# pitch and sit symmetrically about every bump column, so that every pad
# covers the same straps of its net. pdngen takes the offset to the centre
# of the first strap. M8 pairs use the same pitch and need no alignment.
set bump_pitch  $::env(ARRAY_BUMP_PITCH)
set bump_first  $::env(ARRAY_BUMP_FIRST)
set top_width   $::env(ARRAY_TOP_STRAP_WIDTH)
set top_pitch   [expr {double($bump_pitch) / $::env(ARRAY_TOP_PAIRS_PER_BUMP)}]
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set top_offset  [expr {fmod($bump_first - $top_pitch / 4, $top_pitch)}]
puts [format "PDN: M8 and M9 pair pitch %.3f um, straps %.3f um wide, %.3f um apart" \
  $top_pitch $top_width $top_spacing]

# ----------------------------------------------------------------------------
# Array grid
# ----------------------------------------------------------------------------
# Rails in the strip and channel rows, M5 and M6 straps across them, and M7
# over the whole array. The tiles block M1 to M6, so the lower layers stop
# at their edges. Without the M6 straps pdngen finds no path from the rails
# to M7 in the channels and stops (PDN-0179).
#
# Via arrays between wide straps get a cut pitch of their own, because
# pdngen's default arrays break the V6 and V8 spacing rules.
define_pdn_grid -name array -voltage_domains Core
add_pdn_stripe -grid array -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid array -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid array -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid array -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid array -layer M7 -width 0.544 -spacing 0.512 \
  -pitch [ord::dbu_to_microns $strap_pitch] -offset [ord::dbu_to_microns $strap_offset]
add_pdn_stripe -grid array -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset \
  -starts_with POWER
add_pdn_stripe -grid array -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset \
  -starts_with POWER
add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid array -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid array -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tile landings
# ----------------------------------------------------------------------------
# M7 lands on the tile's M6 supply pins.
define_pdn_grid -name tile_landing -macro -cells cgra_tile -voltage_domains Core
add_pdn_connect -grid tile_landing -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_supplies $reports/3_pdn_grid

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# M9 straps of one net stop where the last strap of the other net ends the
# grid, so a point under a pad at the die edge can lie past its strap.
# Points are kept only where they lie on a strap of their net.
proc strap_boxes {name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc on_strap {boxes x y} {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# Only sites whose pad lies wholly on the die feed the grid. The rest belong
# to the die-level routing around the array. Sign-off is fed at points along
# the straps of the pad's own net that lie wholly under the pad, four to a
# strap, 4 um apart.
set straps  [dict create VDD [strap_boxes VDD] VSS [strap_boxes VSS]]
set die     [$block getDieArea]
set die_x   [ord::dbu_to_microns [$die xMax]]
set die_y   [ord::dbu_to_microns [$die yMax]]
set pad     $::env(ARRAY_BUMP_PAD)
set counts  [dict create VDD 0 VSS 0 outside 0 off_strap 0]
set points  [dict create VDD {} VSS {}]
set sites   [open $build/3_pdn_bumps.txt w]
puts $sites [format "%-6s %-6s %-4s %10s %10s %10s" column row net x_um y_um pad_um]
for {set column 0} {$bump_first + $column * $bump_pitch < $die_x} {incr column} {
  for {set row 0} {$bump_first + $row * $bump_pitch < $die_y} {incr row} {
    set x   [expr {$bump_first + $column * $bump_pitch}]
    set y   [expr {$bump_first + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    if {$x - $pad / 2.0 < 0 || $x + $pad / 2.0 > $die_x || $y - $pad / 2.0 < 0 || $y + $pad / 2.0 > $die_y} {
      dict incr counts outside
      continue
    }
    puts $sites [format "%-6d %-6d %-4s %10.3f %10.3f %10.3f" $column $row $net $x $y $pad]
    dict incr counts $net
    set first [expr {$net eq "VDD" ? $top_offset : $top_offset + $top_pitch / 2}]
    set strap [expr {$first + ceil(($x - $pad / 2.0 + $top_width / 2 - $first) / $top_pitch) * $top_pitch}]
    for {} {$strap + $top_width / 2 <= $x + $pad / 2.0} {set strap [expr {$strap + $top_pitch}]} {
      foreach offset {-6 -2 2 6} {
        if {![on_strap [dict get $straps $net] $strap [expr {$y + $offset}]]} {
          dict incr counts off_strap
          continue
        }
        dict lappend points $net [format {["M9", %.4f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}
close $sites
puts "PDN: bump sites on the array, [dict get $counts VDD] VDD and [dict get $counts VSS] VSS,\
  [dict get $counts outside] more with the centre on the die but the pad over its edge,\
  [dict get $counts off_strap] feed points left out beyond the end of their strap"

set file [open $build/3_pdn_sources.toml w]
puts $file "# Written by flow/array/3_pdn.tcl: M9 feed points under the bump pads"
dict for {net list} $points {
  puts $file "sources.$net = \[\n  [join $list ",\n  "],\n\]"
}
close $file

write_checkpoint $build/3_pdn.odb
