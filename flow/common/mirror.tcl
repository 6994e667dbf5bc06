# ============================================================================
# mirror.tcl : deterministic cell mirroring by wire length
# ============================================================================

# Mirrors each placed standard cell about its vertical axis where that
# shortens the half-perimeter of its signal nets, in database order, one
# pass. optimize_mirroring did the same, but in one run of fifteen it
# decided one cell differently from an equal placement (run R1), which
# changed every stage after it.
proc mirror_cells {} {
  set block   [ord::get_db_block]
  set flipped 0
  set gain    0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"
        || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set left  [[$inst getBBox] xMin]
    set right [[$inst getBBox] xMax]

    # Own pin x and the others' box, for each signal net
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      dict lappend nets $net $x
    }
    set delta 0
    dict for {net own} $nets {
      set others {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend others $x
        }
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            lappend others [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
      if {![llength $others]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$others]
      set high [tcl::mathfunc::max {*}$others]
      set mirrored {}
      foreach x $own {
        lappend mirrored [expr {$left + $right - $x}]
      }
      set before [expr {[tcl::mathfunc::max $high {*}$own] - [tcl::mathfunc::min $low {*}$own]}]
      set after  [expr {[tcl::mathfunc::max $high {*}$mirrored] - [tcl::mathfunc::min $low {*}$mirrored]}]
      incr delta [expr {$after - $before}]
    }
    if {$delta < 0} {
      # setOrient keeps the origin, so the cell is put back on its site
      set bottom [[$inst getBBox] yMin]
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      $inst setLocation $left $bottom
      incr flipped
      incr gain [expr {-$delta}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "mirror_cells: %d cells mirrored, %.1f um less wire in x" $flipped [expr {double($gain) / $dbu}]]
}
