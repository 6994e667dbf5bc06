# ============================================================================
# scan.tcl : array scan segments ahead of the tile chains
# ============================================================================

source flow/common/scan_stitch.tcl

# Negative-level latch between two clock branches. It holds the launching
# branch's bit through the high phase, so the next branch may clock up to
# half a period later without a hold buffer.
set scan_lockup_cell DLLx1_ASAP7_75t_L

# Height of the bands that a segment walks through, in um
set scan_band 3.0

# The input port that a pin is driven from, traced back through buffers
# and clock gates, or an empty string.
proc input_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_located {insts} {
  set located {}
  foreach inst $insts {
    lassign [scan_centre [$inst getBBox]] x y
    lappend located [list $x $y $inst]
  }
  return $located
}

proc scan_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Segment order
# ----------------------------------------------------------------------------
# Flops are taken in bands of scan_band um, and each band is swept in x
# from the end nearer the previous flop.
proc scan_bands {located direction previous_x} {
  global scan_band
  set bands [dict create]
  foreach entry $located {
    dict lappend bands [expr {int(floor([lindex $entry 1] / $scan_band))}] $entry
  }
  set order {}
  foreach key [lsort -integer -$direction [dict keys $bands]] {
    set members [lsort -real -index 0 [dict get $bands $key]]
    if {$previous_x ne "" && abs([lindex $members end 0] - $previous_x) < abs([lindex $members 0 0] - $previous_x)} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    set previous_x [lindex $members end 0]
  }
  return [list $order $previous_x]
}

# Flops are grouped by the net at their CLK pin, a clock gate's output or
# the free clock, so that consecutive flops share a branch of the tree and
# a step seldom needs a lockup latch or a hold buffer. Ordered by position
# alone, 1,726 of the 2,327 hold buffers of run A10 sat on scan steps
# between two clock nets. The groups are taken in order of their mean y,
# each swept in bands.
proc scan_by_clock {located direction} {
  set groups [dict create]
  foreach entry $located {
    set net [[[lindex $entry 2] findITerm CLK] getNet]
    dict lappend groups [$net getName] $entry
  }
  set keyed {}
  dict for {name members} $groups {
    set mean_y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
    lappend keyed [list $mean_y $members]
  }
  set order {}
  set previous_x ""
  foreach group [lsort -real -$direction -index 0 $keyed] {
    lassign [scan_bands [lindex $group 1] $direction $previous_x] members previous_x
    lappend order {*}$members
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------------
# Each member's scan input is joined to the previous net, and its output net
# is returned: SI and QN for a flop, D and Q for a lockup latch.
proc scan_link {chain previous members} {
  set block [ord::get_db_block]
  set index 0
  foreach inst $members {
    set input  [$inst findITerm SI]
    set output [$inst findITerm QN]
    if {$input eq "NULL"} {
      set input  [$inst findITerm D]
      set output [$inst findITerm Q]
    }
    $input connect $previous
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$index]
      $output connect $previous
    }
    incr index
  }
  return $previous
}

proc scan_lockup {name clock x y} {
  global scan_lockup_cell
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_lockup_cell]
  set dbu    [$block getDbUnitsPerMicron]
  set inst   [odb::dbInst_create $block $master $name]
  [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The tile pin is taken off its port's net, together with any buffers
# that placement put between them.
proc scan_detach_input {port tile_iterm} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set net [$tile_iterm getNet]
  set buffers {}
  for {set depth 0} {$net ne $port_net} {incr depth} {
    set driver [$net getFirstOutput]
    if {$depth >= 20 || $driver eq "NULL"} {
      error "scan: [[$tile_iterm getInst] getName] is not driven from $port"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [llength [$net getITerms]] != 2} {
      error "scan: [[$driver getInst] getName] between $port and [[$tile_iterm getInst] getName] is no lone buffer"
    }
    lappend buffers [$driver getInst] $net
    set net [$input getNet]
  }
  $tile_iterm disconnect
  foreach {buffer buffer_net} $buffers {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  foreach iterm [$port_net getITerms] {
    error "scan: $port still drives [[$iterm getInst] getName]"
  }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# A scan port is moved along the south edge to the M5 track nearest x, and
# clear of every other pin there by the placer's minimum distance. It takes
# the size that place_pins gives the other pins, inside the die.
proc scan_move_port {name x} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] <= 0} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set wanted [expr {min(max(int($x * $dbu), [$core xMin] + 480), [$core xMax] - 480)}]
  set track  [expr {12 + round(($wanted - 12) / 48.0) * 48}]
  for {set step 0} {1} {incr step} {
    set candidate [expr {$track + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 48}]
    set clear 1
    foreach other $taken {
      if {abs($other - $candidate) < 192} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  place_pin -pin_name $name -layer M5 -location [list [expr {double($candidate) / $dbu}] 0.042] -pin_size {0.024 0.084}
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Every core chain c starts at scan_in[c] on the south edge, passes its own
# segment of array flops by clock group to a lockup latch at the row 0 tile of
# column c / 4, enters that tile's chain c mod 4 and follows the RTL's links
# from row 0 down to row 3, whose scan_out drives scan_out[c]. Each half of
# the array feeds its own tile column. Its flops are split into the west and
# east parts of the column, which get chains in proportion to their flops,
# and each part is cut into segments by distance from its strip or channel,
# so that only the segment nearest the tiles picks up the flops of the
# horizontal channels. The stream chain climbs the west strip, passes a
# lockup latch, and descends the east strip.
proc array_scan_stitch {report} {
  set block [ord::get_db_block]
  set domains [dict create core_clk {} stream_clk {}]
  foreach inst [scan_flops] {
    set source [input_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
      error "scan: [$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
  }

  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> row column]} {
      dict set tiles $row,$column $inst
    }
  }
  set dbu     [$block getDbUnitsPerMicron]
  set trunk_x [lindex [scan_centre [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] 0]
  set south_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

  # Chains of each half
  set halves [dict create 0 {} 1 {}]
  foreach entry [scan_located [dict get $domains core_clk]] {
    dict lappend halves [expr {[lindex $entry 0] < $trunk_x ? 0 : 1}] $entry
  }

  set file [open $report w]
  puts $file [format "%-6s %-11s %8s %12s %14s" chain clock flops tile_chains longest_hop_um]
  foreach column {0 1} {
    set tile   [dict get $tiles 0,$column]
    set box    [$tile getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

    set parts [dict create outer {} inner {}]
    foreach entry [dict get $halves $column] {
      set part [expr {([lindex $entry 0] < $centre) == ($column == 0) ? "outer" : "inner"}]
      dict lappend parts $part $entry
    }

    # A part with less than half a segment's share joins the other
    set total [llength [dict get $halves $column]]
    set outer_chains [expr {int(round(4.0 * [llength [dict get $parts outer]] / $total))}]
    foreach part {outer inner} other {inner outer} chains {0 4} {
      if {[llength [dict get $parts $part]] < $total / 8} {
        dict set parts $other [concat [dict get $parts $other] [dict get $parts $part]]
        dict set parts $part {}
        set outer_chains $chains
      }
    }
    set outer_chains [expr {min(max($outer_chains, [llength [dict get $parts outer]] ? 1 : 0), [llength [dict get $parts inner]] ? 3 : 4)}]

    # Each part is cut in x from its strip or channel towards the tiles, so
    # that the last cut holds the flops in the horizontal channels.
    set segments {}
    foreach part {outer inner} count [list $outer_chains [expr {4 - $outer_chains}]] {
      set from_west [expr {($part eq "outer") == ($column == 0)}]
      set members [lsort -real -[expr {$from_west ? "increasing" : "decreasing"}] -index 0 [dict get $parts $part]]
      set size [llength $members]
      for {set piece 0} {$piece < $count} {incr piece} {
        set cut [lrange $members [expr {$piece * $size / $count}] [expr {($piece + 1) * $size / $count - 1}]]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap entry $cut {lindex $entry 0}]] / [llength $cut]}]
        lappend segments [list $mean_x $cut]
      }
    }

    # Tile pins and segments, both from west to east
    set pins {}
    for {set index 0} {$index < 4} {incr index} {
      set iterm [$tile findITerm "scan_in\[$index\]"]
      lappend pins [list [lindex [scan_centre [$iterm getBBox]] 0] $index $iterm]
    }
    set pins     [lsort -real -index 0 $pins]
    set segments [lmap segment [lsort -real -index 0 $segments] {lindex $segment 1}]

    foreach segment $segments pin $pins {
      lassign $pin pin_x index iterm
      set chain [expr {4 * $column + $index}]
      set pin_y [lindex [scan_centre [$iterm getBBox]] 1]
      set order [scan_by_clock $segment increasing]

      scan_detach_input "scan_in\[$chain\]" $iterm
      lassign [scan_centre [[lindex $order 0] getBBox]] first_x
      scan_move_port "scan_in\[$chain\]" $first_x

      set lockup [scan_lockup scan_lockup_$chain core_clk $pin_x [expr {$pin_y - 1.0}]]
      set last [scan_link $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] [concat $order [list $lockup]]]
      $iterm connect $last

      set hop [scan_longest_hop [list $first_x $south_y] $order [list $pin_x $pin_y]]
      puts $file [format "%-6d %-11s %8d %12d %14.1f" $chain core_clk [llength $order] 4 $hop]
    }
  }

  # Stream chain
  set west {}
  set east {}
  set die_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
  foreach entry [scan_located [dict get $domains stream_clk]] {
    if {[lindex $entry 0] < $die_x} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  set west_order [scan_by_clock $west increasing]
  set east_order [scan_by_clock $east decreasing]
  lassign [scan_centre [[lindex $west_order end] getBBox]] lockup_x lockup_y
  set lockup [scan_lockup scan_lockup_8 stream_clk $lockup_x $lockup_y]
  set order [concat $west_order [list $lockup] $east_order]

  lassign [scan_centre [[lindex $order 0] getBBox]] first_x
  lassign [scan_centre [[lindex $order end] getBBox]] last_x
  scan_move_port "scan_in\[8\]" $first_x
  scan_move_port "scan_out\[8\]" $last_x
  set out_term [$block findBTerm "scan_out\[8\]"]
  set out_net  [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      scan_remove_unloaded $driver
    }
  }
  $out_term disconnect
  odb::dbNet_destroy $out_net
  $out_term connect [scan_link 8 [[$block findBTerm "scan_in\[8\]"] getNet] $order]

  set hop [scan_longest_hop [list $first_x $south_y] $order [list $last_x $south_y]]
  puts $file [format "%-6d %-11s %8d %12d %14.1f" 8 stream_clk [expr {[llength $order] - 1}] 0 $hop]
  close $file
}

# Longest Manhattan step along a chain, from its port to its last member's
# successor, in um. It excludes the RTL's own links between the tiles.
proc scan_longest_hop {start members end} {
  set longest 0.0
  set previous $start
  foreach inst $members {
    set here [scan_centre [$inst getBBox]]
    set longest [expr {max($longest, abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1]))}]
    set previous $here
  }
  return [expr {max($longest, abs([lindex $end 0] - [lindex $previous 0]) + abs([lindex $end 1] - [lindex $previous 1]))}]
}
