# ============================================================================
# power_common.tcl : workload activity, M7 landings and strap thinning
# ============================================================================

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# read_saif annotates the tile's ports only, because RTL nets inside the
# tile are not pins of the flat netlist. Each flop output is therefore set
# from the toggle count and high time of the register bit it was made from
# (g_pe[0].u_pe.acc[3]$_SDFFE_PP0P_ from g_pe[0].u_pe.acc[3]), and so is the
# driver of every other net that kept an RTL name. The timer propagates the
# rest.
#
# The timer adds up the toggles of a gate's inputs as if each one changed the
# output, so adder and multiplier nets reach several toggles per cycle
# (3.3 on ALU XNOR outputs). A net without glitches changes at most once per
# cycle. If its values in successive cycles are taken as independent, it
# changes with probability 2p(1-p), where p is its high-time share, which
# the timer propagates well. Every propagated output is held to that bound
# on the pin itself, so that nothing is propagated from it again.
set bounded_pins {}

proc annotate_workload {saif_path period_ps} {
  global bounded_pins
  if {[llength $bounded_pins]} {
    unset_power_activity -pins $bounded_pins
    set bounded_pins {}
  }
  read_saif -scope cgra_tile $saif_path

  set file [open $saif_path]
  set duration 0
  set bits [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\s+\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TC (\d+)\)\)$} $line -> net high count]} {
      dict set bits [string map {\\[ [ \\] ]} $net] [list $high $count]
    }
  }
  close $file
  if {$duration <= 0 || ![dict size $bits]} {
    error "$saif_path has no duration or no nets"
  }
  set cycles [expr {double($duration) / $period_ps}]

  set flops   0
  set matched 0
  foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {[string match "*clock_gate*" $name] || [string match "*u_gate*" $name]} {
      continue
    }
    incr flops
    set register [lindex [split $name {$}] 0]
    if {![dict exists $bits $register]} {
      continue
    }
    lassign [dict get $bits $register] high count
    set duty [expr {double($high) / $duration}]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set output_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
      set_power_activity -pins $pin -activity [expr {$count / $cycles}] -duty $output_duty
    }
    incr matched
  }
  if {!$flops} {
    error "no flops found to annotate"
  }

  # Named nets between flops
  set named 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $bits $name]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      continue
    }
    lassign [dict get $bits $name] high count
    foreach pin $drivers {
      set_power_activity -pins $pin -activity [expr {$count / $cycles}] -duty [expr {double($high) / $duration}]
    }
    incr named
  }

  # Bound on propagated outputs, read in one pass before any is set
  set frequency [expr {1.0e12 / $period_ps}]
  set bounds {}
  set propagated 0
  foreach pin [get_pins */* -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "propagated"} {
      continue
    }
    incr propagated
    set bound [expr {2.0 * $duty * (1.0 - $duty)}]
    if {$density / $frequency > $bound} {
      lappend bounds $pin $bound $duty
    }
  }
  foreach {pin bound duty} $bounds {
    set_power_activity -pins $pin -activity $bound -duty $duty
    lappend bounded_pins $pin
  }

  puts [format "activity: %d of %d flops and %d named nets from %s (%.1f%% of flops), %.0f cycles, %d of %d propagated outputs bounded" \
    $matched $flops $named [file tail $saif_path] [expr {100.0 * $matched / $flops}] $cycles \
    [llength $bounded_pins] $propagated]
  return $matched
}

# ----------------------------------------------------------------------------
# M7 landings
# ----------------------------------------------------------------------------
# The array places tiles at a pitch in x of the tile width plus a 10 um
# channel, rounded up to 1,728 nm, and runs M7 straps at one ninth of that
# pitch. Each tile sees the first VSS strap centred a quarter of the strap
# pitch from its west edge and its VDD partner 1.056 um further east (strap
# 0.544 um, gap 0.512 um). These follow flow/array/2_floorplan.tcl and
# flow/array/3_pdn.tcl. The result is {net x ...} in tile microns.
proc m7_landings {tile_width_um} {
  set tile_pitch [expr {int(ceil(round($tile_width_um * 1000 + 10000) / 1728.0)) * 1728}]
  set strap_pitch [expr {$tile_pitch / 9}]
  set first_vss [expr {$strap_pitch / 4}]
  set landings {}
  for {set x $first_vss} {$x < round($tile_width_um * 1000)} {incr x $strap_pitch} {
    lappend landings VSS [expr {$x / 1000.0}] VDD [expr {($x + 1056) / 1000.0}]
  }
  return $landings
}

# Straps of a supply net on one layer as {xMin yMin xMax yMax} in database
# units. pdngen keeps the pin layer's straps as shapes of the net's pin
# rather than as special wires, so both are read.
proc supply_boxes {net_name layer_name} {
  set block [ord::get_db_block]
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set term [$block findBTerm $net_name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Landing points of a net in tile microns: every M7 strap of the net over
# every M6 box of the net that lies fully under the strap's width.
proc m6_landings {net_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set points {}
  foreach {landing_net x} [m7_landings $width] {
    if {$landing_net ne $net_name} {
      continue
    }
    foreach box [supply_boxes $net_name M6] {
      lassign $box x_min y_min x_max y_max
      if {$x * $dbu - 272 >= $x_min && $x * $dbu + 272 <= $x_max} {
        lappend points [list $x [expr {($y_min + $y_max) / 2.0 / $dbu}]]
      }
    }
  }
  if {![llength $points]} {
    error "no M7 landing falls on the $net_name M6 straps"
  }
  return [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
}

# ----------------------------------------------------------------------------
# Straps over the crossbar
# ----------------------------------------------------------------------------
# Over the named region only every keep-th M5 and M6 strap of each net is
# left, so that the crossbar pays for a wider pitch than the rest of the tile.
# The straps are cut at the region's edges, and the vias that landed on the
# removed pieces go with them: the M2 to M5 stacks under a removed M5 piece,
# and the M5 to M6 vias under a removed M6 piece.
proc thin_straps {region_name keep} {
  set block  [ord::get_db_block]
  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    error "no region $region_name to thin the straps over"
  }
  set area [lindex [$region getBoundaries] 0]
  set x0 [$area xMin]
  set y0 [$area yMin]
  set x1 [$area xMax]
  set y1 [$area yMax]

  set removed_m5 {}
  set removed_m6 {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # M5 straps run north to south and M6 straps west to east. pdngen keeps
    # a strap as special wire, pin shape or both, and sometimes as several
    # boxes, so boxes are grouped by their edge across the strap.
    set m5 [dict create]
    set m6 [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name eq "M5" && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
          dict lappend m5 [$box xMin] [list wire $wire $box]
        }
        if {$layer_name eq "M6" && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          dict lappend m6 [$box yMin] [list wire $wire $box]
        }
      }
    }
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          dict lappend m6 [$box yMin] [list pin $pin $box]
        }
      }
    }

    set index 0
    foreach left [lsort -integer [dict keys $m5]] {
      if {$index % $keep} {
        foreach item [dict get $m5 $left] {
          set piece [cut_box {*}$item y $y0 $y1]
          if {[llength $piece]} {
            lappend removed_m5 $piece
          }
        }
      }
      incr index
    }
    set index 0
    foreach bottom [lsort -integer [dict keys $m6]] {
      if {$index % $keep} {
        foreach item [dict get $m6 $bottom] {
          set piece [cut_box {*}$item x $x0 $x1]
          if {[llength $piece]} {
            lappend removed_m6 $piece
          }
        }
      }
      incr index
    }
  }

  # Vias and landing pads on the removed pieces
  set dropped 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        set layers [via_layers $box]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pieces {}
        if {[lindex $layers 1] in {M3 M4 M5} && [lindex $layers 0] ne "M5"} {
          set pieces $removed_m5
        } elseif {$layers eq {M5 M6}} {
          set pieces [concat $removed_m5 $removed_m6]
        }
        foreach piece $pieces {
          lassign $piece left bottom right top
          if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            odb::dbSBox_destroy $box
            incr dropped
            break
          }
        }
      }
    }
  }
  puts "thin: [llength $removed_m5] M5 and [llength $removed_m6] M6 pieces and $dropped vias removed over $region_name"
}

# Removes the part of a strap box between low and high along its axis, and
# returns that part as {xMin yMin xMax yMax}, or nothing if they miss.
proc cut_box {kind owner box axis low high} {
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  if {$axis eq "y"} {
    set start $y_min
    set end   $y_max
  } else {
    set start $x_min
    set end   $x_max
  }
  if {$end <= $low || $start >= $high} {
    return {}
  }

  set parts {}
  if {$start < $low} {
    lappend parts [expr {$axis eq "y" ? [list $x_min $start $x_max $low] : [list $start $y_min $low $y_max]}]
  }
  if {$end > $high} {
    lappend parts [expr {$axis eq "y" ? [list $x_min $high $x_max $end] : [list $high $y_min $end $y_max]}]
  }
  if {$kind eq "wire"} {
    odb::dbSBox_destroy $box
    foreach part $parts {
      odb::dbSBox_create $owner $layer {*}$part STRIPE
    }
  } else {
    odb::dbBox_destroy $box
    foreach part $parts {
      odb::dbBox_create $owner $layer {*}$part
    }
  }

  set start [expr {max($start, $low)}]
  set end   [expr {min($end, $high)}]
  return [expr {$axis eq "y" ? [list $x_min $start $x_max $end] : [list $start $y_min $end $y_max]}]
}

# Bottom and top layer of a via, or the layer twice for a wire
proc via_layers {box} {
  if {![$box isVia]} {
    set name [[$box getTechLayer] getName]
    return [list $name $name]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
