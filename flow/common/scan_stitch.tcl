# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# Scan flops of the block with an open SI, less those matching keep_out.
proc scan_flops {{keep_out {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set kept 1
    foreach pattern $keep_out {
      if {[string match $pattern $name]} {
        set kept 0
      }
    }
    if {$kept} {
      lappend flops $inst
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are cut by x into count strips of equal size, so chain lengths
# differ by one flop at most. Each strip is walked as an even number of
# vertical lanes, up the first and down the next, so that every chain starts
# and ends at the south edge, where the scan pins are. A flop whose name
# matches no_tail is never the last of its chain.
proc scan_order {flops count {lane_width 3.0} {no_tail {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend located [list $x $y $inst]
  }
  set located [lsort -real -index 0 $located]

  set total  [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $located $first $last]

    set west  [lindex $strip 0 0]
    set east  [lindex $strip end 0]
    set lanes [expr {2 * max(1, int(round(($east - $west) / $lane_width / 2)))}]
    set width [expr {max(($east - $west) / $lanes, 1e-3)}]

    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set members {}
      foreach entry $strip {
        set index [expr {min($lanes - 1, int(([lindex $entry 0] - $west) / $width))}]
        if {$index == $lane} {
          lappend members $entry
        }
      }
      set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -real $direction -index 1 $members] {
        lappend order [lindex $entry 2]
      }
    }

    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [scan_matches [lindex $order $tail] $no_tail]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    lappend chains $order
  }
  return $chains
}

proc scan_matches {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chain connection
# ----------------------------------------------------------------------------
# The chain runs from the input port through a buffer into the first SI, from
# each QN into the next SI, and from the last QN through a buffer to the
# output port. SDFH has only QN, so the data inverts at every flop. Whatever
# drove the output port before (a tie in the RTL) is removed with the cells
# that only fed it. Buffers are placed beside the pins and legalized later.
proc scan_connect {chain order in_port out_port buffer_master} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "scan: no cell $buffer_master"
  }

  set in_term  [$block findBTerm $in_port]
  set out_term [$block findBTerm $out_port]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: no port $in_port or $out_port"
  }

  # Input buffer
  set in_net [$in_term getNet]
  set in_buffer [odb::dbInst_create $block $master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $previous
  scan_place_at_pin $in_buffer $in_term

  # Flops in order
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$index]
      $output connect $previous
    }
    incr index
  }

  # Output port and its old driver
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      scan_remove_unloaded $driver
    }
  }
  set out_buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  scan_place_at_pin $out_buffer $out_term
}

# A cell whose outputs drive nothing is destroyed, and so in turn is every
# cell that only fed it.
proc scan_remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          return
        }
      }
      if {[llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_remove_unloaded [$iterm getInst]
      }
    }
  }
}

# The cell is put just inside the core at the pin, for the legalizer to settle.
proc scan_place_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set pin   [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
