# ============================================================================
# eco_metal.tcl : change mapped onto spare cells, metal only
# ============================================================================

source flow/common/spares.tcl

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------
# A patch lists the change's gates in the netlist's terms:
#   eco_gate NAME KIND {PIN NET ...}   one gate on a spare of that kind
#   eco_pin  CELL/PIN NET              an existing pin moved to another net
# KIND is a spare kind (nand2, nor2, inv, aoi21, oai21, buf, delay, flop).
# Every input of the gate is named. A net that does not exist is created,
# except on the flop's QN, which keeps the net of its scan chain.
set eco_gates {}
set eco_pins  {}

proc eco_gate {name kind pins} {
  global eco_gates
  lappend eco_gates [list $name $kind $pins]
}

proc eco_pin {pin net} {
  global eco_pins
  lappend eco_pins [list $pin $net]
}

# Nets and cells by their netlist names, with or without the escapes that
# the database keeps before brackets
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

set eco_aliases [dict create]

proc eco_net {name} {
  global eco_aliases
  if {[dict exists $eco_aliases $name]} {
    set name [dict get $eco_aliases $name]
  }
  set net [eco_find Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    puts "eco: new net $name"
  }
  return $net
}

# Pins of every net as {cell pin} pairs, for the comparison after the edit
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [concat \
      [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {list PORT [$bterm getName]}]]]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# A gate's place is the mean of the cells that its existing nets join,
# spares and nets of more than 32 pins left out, or else the mean of the
# whole patch's. The nearest free spare of its kind within reach (um,
# Manhattan) takes it, and the stage stops naming the gate when none is.
proc eco_centre {nets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name $nets {
    set net [eco_find Net $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

proc eco_choose {report reach} {
  global eco_gates eco_pins
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]

  set all_nets {}
  foreach gate $eco_gates {
    foreach {pin net} [lindex $gate 2] {
      lappend all_nets $net
    }
  }
  foreach move $eco_pins {
    lappend all_nets [lindex $move 1]
  }
  set patch_centre [eco_centre $all_nets]
  if {![llength $patch_centre]} {
    error "eco: the patch names no existing net"
  }

  set used  [dict create]
  set chosen {}
  set file [open $report w]
  puts $file [format "%-24s %-6s %-28s %9s %9s %11s" gate kind spare x_um y_um distance_um]
  foreach gate $eco_gates {
    lassign $gate name kind pins
    set centre [eco_centre [dict values $pins]]
    if {![llength $centre]} {
      set centre $patch_centre
    }
    lassign $centre x y
    set best {}
    foreach inst [spare_insts] {
      if {![string match spare_*_${kind}_* [$inst getName]] || [dict exists $used [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {![llength $best] || [lindex $best 0] > $limit} {
      close $file
      set nearest [expr {[llength $best] ? [format "the nearest, %s, is %.1f um away" [[lindex $best 1] getName] [expr {[lindex $best 0] / $dbu}]] : "none is left"}]
      error [format "eco: gate %s needs a %s spare within %.1f um of (%.2f, %.2f) um, and %s" \
        $name $kind $reach [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest]
    }
    lassign $best distance inst
    dict set used [$inst getName] 1
    lappend chosen [list $name $inst $pins]
    puts $file [format "%-24s %-6s %-28s %9.2f %9.2f %11.2f" $name $kind [$inst getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}]]
  }
  close $file
  return $chosen
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
# Each chosen spare leaves its tie net and takes the patch's nets. Its
# master, place and orientation stay, and so does every other cell.
proc eco_connect {chosen} {
  global eco_pins eco_aliases

  # An output pin that already drives a net (the flop's QN in its scan
  # chain) keeps it, and the patch's name stands for that net throughout.
  foreach entry $chosen {
    lassign $entry name inst pins
    dict for {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: gate $name names pin $pin, which [[$inst getMaster] getName] lacks"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[eco_find Net $net_name] ne "NULL"} {
          error "eco: gate $name drives $net_name, which exists, from a pin that already drives [[$iterm getNet] getName]"
        }
        dict set eco_aliases $net_name [[$iterm getNet] getName]
        puts "eco: $net_name is net [[$iterm getNet] getName] of [$inst getName]/$pin"
      }
    }
  }

  foreach entry $chosen {
    lassign $entry name inst pins
    $inst setDoNotTouch 0
    set named [dict keys $pins]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {[string match *_flop_* [$inst getName]] && $pin in {CLK SE SI}} {
        continue
      }
      if {$pin ni $named} {
        if {[$mterm getIoType] eq "INPUT"} {
          error "eco: gate $name leaves input $pin of [$inst getName] unnamed"
        }
        continue
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          continue
        }
        $old setDoNotTouch 0
        $iterm disconnect
      }
      $iterm connect [eco_net [dict get $pins $pin]]
    }
  }
  foreach move $eco_pins {
    lassign $move pin net_name
    set cell_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [eco_find Inst $cell_name]
    if {$inst eq "NULL"} {
      error "eco: no cell $cell_name for pin $pin"
    }
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      error "eco: $pin is not a signal pin"
    }
    set net [eco_net $net_name]
    $iterm disconnect
    $iterm connect $net
  }
}

# Nets whose pins differ from the start
proc eco_changed_nets {before} {
  set after   [eco_net_pins]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
proc eco_wire_signature {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# Nets that the change does not name whose wire differs from the start
# database. Both carry the same technology and instance order, so raw wire
# data copies across, and the comparison after the copy proves it.
proc eco_moved_wires {start_block routed} {
  set block [ord::get_db_block]
  set moved {}
  foreach held [$start_block getNets] {
    set wire [$held getWire]
    if {[$held isSpecial] || $wire eq "NULL" || [dict exists $routed [$held getName]]} {
      continue
    }
    set net [$block findNet [$held getName]]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [eco_wire_signature [$net getWire]] ne [eco_wire_signature $wire]} {
      lappend moved [$held getName]
    }
  }
  return $moved
}

proc eco_restore_wires {start_block routed} {
  set block [ord::get_db_block]
  set moved [eco_moved_wires $start_block $routed]
  foreach name $moved {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$start_block findNet $name] getWire]
  }
  set left [eco_moved_wires $start_block $routed]
  if {[llength $left]} {
    error "eco: [llength $left] held nets still differ from the start: [lrange $left 0 9]"
  }
  return $moved
}

# Markers of the router's checker in a window 2 um around the routed nets'
# points, split into those that a routed net takes part in and the rest
proc eco_markers {routed report} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set box {}
  foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != 12} {
      if {$op ni {4 5 6 7}} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {![llength $box]} {
        set box [list $x $y $x $y]
      }
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
  }
  if {![llength $box]} {
    close [open $report w]
    return {0 0}
  }
  lassign $box x1 y1 x2 y2
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set names [lmap name $routed {string map {\\ {}} $name}]
  set own    0
  set others 0
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set mine 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [string map {\\ {}} $name] in $names} {
        set mine 1
      }
    }
    if {$mine} {
      incr own
    } else {
      incr others
    }
  }
  set listed [llength [regexp -all -inline -line {^violation type:} $text]]
  if {$listed != $own + $others} {
    error "eco: $listed markers in $report, [expr {$own + $others}] with sources"
  }
  return [list $own $others]
}

# Cells of the start database against the edited one: added, removed,
# moved (place or orientation) and resized (master)
proc eco_cell_changes {start_block} {
  set block [ord::get_db_block]
  set start [dict create]
  foreach inst [$start_block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set added 0
  set moved 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
    dict unset start $name
  }
  return [list $added [dict size $start] $moved $resized]
}
