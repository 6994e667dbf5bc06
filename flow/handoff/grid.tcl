# ============================================================================
# grid.tcl : power grid as built, read from a database
# ============================================================================

set database    $::env(GRID_DB)
set report_path $::env(GRID_REPORT)

read_db $database

set block [ord::get_db_block]
set die   [$block getDieArea]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

# Most frequent value of a list
proc mode_of {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  dict for {value count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $value
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Straps and rails
# ----------------------------------------------------------------------------
# Boxes of one layer and net come from special wires and, for the pin layer
# of a hardened block, from the net's pin shapes. A strap runs along its
# longer side, and boxes that share the cross-axis extent are pieces of one
# strap. Pieces under 1 um are via landings, not straps.
proc layer_straps {net_name} {
  set block [ord::get_db_block]
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set term [$block findBTerm $net_name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set straps [dict create]
  set shortest [ord::microns_to_dbu 1.0]
  foreach item $boxes {
    lassign $item layer x_min y_min x_max y_max
    if {$x_max - $x_min > $y_max - $y_min} {
      set key [list $layer horizontal $y_min $y_max]
      set span [list $x_min $x_max]
    } else {
      set key [list $layer vertical $x_min $x_max]
      set span [list $y_min $y_max]
    }
    if {[lindex $span 1] - [lindex $span 0] >= $shortest} {
      dict lappend straps $key $span
    }
  }
  return $straps
}

# Pitch and widest gap of a sorted list of centres
proc spacing {centres} {
  set gaps {}
  foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
    lappend gaps [expr {$next - $previous}]
  }
  if {![llength $gaps]} {
    return {- -}
  }
  return [list [um [mode_of $gaps]] [um [tcl::mathfunc::max {*}$gaps]]]
}

set report [open $report_path w]
puts $report "# Power grid of [$block getName] as built, written by flow/handoff/grid.tcl"
puts $report "# database $database"
puts $report [format "# die %s by %s um; offsets are strap centres from the die origin" [um [$die dx]] [um [$die dy]]]
puts $report "# mid: pitch and widest gap of the straps that cross the die's centre line"
puts $report ""
puts $report [format "%-5s %-4s %-10s %6s %8s %8s %10s %12s %10s %9s %9s %10s" \
  layer net direction straps width_um pitch_um max_gap_um mid_pitch_um mid_gap_um first_um last_um length_um]

set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach net {VDD VSS} {
  set groups [dict create]
  dict for {key spans} [layer_straps $net] {
    lassign $key layer direction low high
    dict lappend groups [list $layer $direction] [list $low $high $spans]
  }
  foreach group [lsort -index 0 [dict keys $groups]] {
    lassign $group layer direction
    set middle [expr {$direction eq "vertical" ? $middle_y : $middle_x}]
    set widths  {}
    set centres {}
    set crossing {}
    set length 0
    foreach item [lsort -integer -index 0 [dict get $groups $group]] {
      lassign $item low high spans
      set centre [expr {($low + $high) / 2}]
      lappend widths [expr {$high - $low}]
      lappend centres $centre
      foreach span $spans {
        incr length [expr {[lindex $span 1] - [lindex $span 0]}]
        if {[lindex $span 0] <= $middle && [lindex $span 1] >= $middle && [lindex $crossing end] ne $centre} {
          lappend crossing $centre
        }
      }
    }
    puts $report [format "%-5s %-4s %-10s %6d %8s %8s %10s %12s %10s %9s %9s %10.1f" \
      $layer $net $direction [llength $centres] [um [mode_of $widths]] {*}[spacing $centres] {*}[spacing $crossing] \
      [um [lindex $centres 0]] [um [lindex $centres end]] [ord::dbu_to_microns $length]]
  }
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# Each via of the grid by its layers, cut array and cut pitch
proc via_shape {box} {
  set via [$box getTechVia]
  if {$via ne "NULL"} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$via getName]]
  }
  set via [$box getBlockVia]
  set params [$via getViaParams]
  set rows   [$params getNumCutRows]
  set cols   [$params getNumCutCols]
  set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  if {$rows * $cols == 0} {
    return [concat $layers [list [$via getName]]]
  }
  return [concat $layers [list [format "%dx%d cuts at %sx%s" $cols $rows [um $pitch_x] [um $pitch_y]]]]
}

puts $report ""
puts $report [format "%-5s %-5s %-4s %8s  %s" bottom top net vias array]
foreach net {VDD VSS} {
  set vias [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict incr vias [via_shape $box]
      }
    }
  }
  foreach key [lsort -index 0 [dict keys $vias]] {
    lassign $key bottom top shape
    puts $report [format "%-5s %-5s %-4s %8d  %s" $bottom $top $net [dict get $vias $key] $shape]
  }
}

# ----------------------------------------------------------------------------
# Landings on hardened blocks
# ----------------------------------------------------------------------------
# The M6 to M7 vias over each block instance, with their x offsets from the
# instance origin. Every instance must see the same offsets.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
if {[llength $blocks]} {
  puts $report ""
  puts $report [format "%-28s %-4s %6s %8s  %s" instance net straps landings "M7 strap centres from the instance's west edge (um)"]
  set reference {}
  set same 1
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set offsets [dict create]
      set landings 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            continue
          }
          lassign [via_shape $shape] bottom top
          if {$bottom ne "M6" || $top ne "M7"} {
            continue
          }
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          dict incr offsets [um [expr {$x - [$box xMin]}]]
          incr landings
        }
      }
      set list [lsort -real [dict keys $offsets]]
      if {![dict exists $reference $net]} {
        dict set reference $net $list
      } elseif {[dict get $reference $net] ne $list} {
        set same 0
      }
      puts $report [format "%-28s %-4s %6d %8d  %s" [string map {\\ {}} [$inst getName]] $net [llength $list] $landings \
        [join $list " "]]
    }
  }
  puts $report ""
  puts $report "landings alike on every instance: [expr {$same ? "yes" : "no"}]"
  if {!$same} {
    puts "grid: the M7 landings differ between block instances"
  }
}
close $report
puts "grid: $report_path written"
