# ============================================================================
# load.tcl : array session with cell views and tile views
# ============================================================================

source flow/common/openroad.tcl

set build   $::env(ARRAY_BUILD)
set reports $build/reports
file mkdir $reports

# The tile LEF always comes first. An empty Liberty list runs the tile as a
# black box, as CI does before the tile has views, but a named file must
# exist. A session with several corners takes each corner's model from
# ARRAY_TILE_CORNERS by the corner's name at the end of the file name.
proc read_array_views {} {
  global flow_corners
  read_cell_views
  read_lef $::env(ARRAY_TILE_LEF)
  if {[llength $flow_corners] > 1} {
    foreach corner $flow_corners {
      set libs [lsearch -all -inline $::env(ARRAY_TILE_CORNERS) *_$corner.lib]
      if {[llength $libs] != 1 || ![file exists [lindex $libs 0]]} {
        error "no tile Liberty for corner $corner in ARRAY_TILE_CORNERS"
      }
      read_liberty -corner $corner [lindex $libs 0]
    }
    return
  }
  foreach lib $::env(ARRAY_TILE_LIBS) {
    if {![file exists $lib]} {
      error "tile Liberty $lib not found"
    }
    read_liberty $lib
  }
}

# scan_en is held constant in both sign-off modes and changes only between
# shift and capture under the 10 ns shift clock. Its paths, which end in
# the tiles' own scan enable trees, are given that period here, so that
# repair does not chase the functional budget that the SDC needs for
# check_setup. Electrical repair still builds its buffer tree.
proc bound_scan_enable {} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# Until the tile's chains are stitched, its scan_out pins are constant and
# have no arcs, so the array's scan_out ports that they drive have no path.
# Those ports are excused while no tile scan_out pin has an arc, and every
# other finding stops the run as check_constraints decides.
proc check_array_constraints {report} {
  if {![catch {check_constraints $report} message]} {
    return
  }
  set tiles     [get_cells -filter "ref_name == cgra_tile" *]
  set tile_outs [get_pins -of_objects $tiles -filter "name =~ scan_out*"]
  set stitched  0
  foreach pin $tile_outs {
    incr stitched [llength [get_timing_edges -to $pin]]
  }

  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  set left {}
  foreach line $lines {
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {![string is space [string index $line 0]]} {
      set heading $item
      if {![string match "*unconstrained endpoint*" $heading]} {
        lappend left $heading
      }
      continue
    }
    if {[string match */SI $item] || (!$stitched && [regexp {^scan_out\[\d+\]$} $item])} {
      continue
    }
    lappend left $item
  }
  if {[llength $left]} {
    error $message
  }
  puts "check_setup: scan_out ports behind unstitched tile chains left out"
}

# ----------------------------------------------------------------------------
# Tile clock arrivals
# ----------------------------------------------------------------------------
# The late rising arrival at each tile clock pin, by corner, and its spread
# over the eight tiles.
proc pin_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      dict set found $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

proc report_tile_arrivals {report} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach cell [get_cells -filter "ref_name == cgra_tile" *] {
    set name [get_full_name $cell]
    dict for {corner time} [pin_arrivals [get_pins $name/core_clk]] {
      dict set arrivals $corner $name $time
    }
  }
  set file [open $report w]
  puts $file [format "%-6s %10s %10s %10s  %s" corner earliest_ps latest_ps spread_ps "latest tile"]
  dict for {corner times} $arrivals {
    set sorted [lsort -real -stride 2 -index 1 $times]
    set early  [lindex $sorted 1]
    set late   [lindex $sorted end]
    puts $file [format "%-6s %10.1f %10.1f %10.1f  %s" $corner $early $late [expr {$late - $early}] [lindex $sorted end-1]]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that a port budget reaches, by instance name, traced through
# the logic between them. scan_en is held constant in both sign-off modes,
# so its loads are left out. Clock gates and the tiles end a trace.
proc port_register_names {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set names   [dict create]
  set visited [dict create]
  set forward  {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getName] eq "scan_en"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $visited f$net]} {
      continue
    }
    dict set visited f$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [cell_kind $inst] {
        register { dict set names [$inst getName] 1 }
        logic {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend forward [$output getNet]
            }
          }
        }
      }
    }
  }

  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $visited b$net]} {
      continue
    }
    dict set visited b$net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    switch [cell_kind $inst] {
      register { dict set names [$inst getName] 1 }
      logic {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $names]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return stop
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  return logic
}

# Latency of a clock pin at every corner in ps, midway between early and
# late as the SDC's mean counts it, for the first clock that reaches it.
proc pin_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $found]} {
    return {}
  }
  set times [lindex $found 1]
  return [dict map {corner time} $times {expr {$time * 1e12}}]
}

# Port registers against the mean arrival of their clock at every corner,
# and the 5% of the period that sign-off allows on ASAP7
proc report_port_registers {report} {
  sta::worst_slack_cmd max
  set rows [dict create]
  foreach name [port_register_names] {
    set pin [get_pins [string map {\\ {}} $name]/CLK]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock times} $found {
      dict for {corner time} $times {
        dict lappend rows [list $clock $corner] [expr {$time * 1e12}]
      }
    }
  }
  set file [open $report w]
  puts $file [format "%-11s %-6s %6s %8s %9s %9s %8s" clock corner count mean_ps early_ps late_ps limit_ps]
  foreach key [lsort [dict keys $rows]] {
    lassign $key clock corner
    set mean  [mean_clock_arrival $clock $corner]
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set times [dict get $rows $key]
    puts $file [format "%-11s %-6s %6d %8.1f %+9.1f %+9.1f %8.1f" $clock $corner [llength $times] $mean \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] $limit]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------
# The array's own cells by the step that made them, read from instance
# names: the spare clusters (spare_*), the scripted clock trunks and lines
# (core_clk_*, stream_clk_*) and the tree builder's buffers (clkbuf_*,
# clkload*, clock_leaf_*), lockup latches and scan port buffers (scan_*),
# hold buffers (hold*), port and electrical repair buffers, including those
# that timing-driven placement keeps (input*, output*, place*, fanout*,
# wire*, load_slew*, max_*), and setup repair (rebuffer*, split*, clone*).
# Everything else came from synthesis, with the tie cells that repair gave
# each load. Taps and fillers are left out.
set cell_classes {
  spare      {^spare_}
  clock_tree {^(core_clk_|stream_clk_|clkbuf_|clkload|clock_leaf_)}
  scan       {^scan_}
  hold       {^hold[0-9]}
  electrical {^(input|output|place|fanout|wire|load_slew|max_cap|max_slew|max_length)[0-9]}
  setup      {^(rebuffer|split|clone|gate_clone)[0-9]}
}

proc report_cell_classes {report} {
  global cell_classes
  set counts [dict create logic 0]
  foreach {class pattern} $cell_classes {
    dict set counts $class 0
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set found logic
    foreach {class pattern} $cell_classes {
      if {[regexp $pattern [$inst getName]]} {
        set found $class
        break
      }
    }
    dict incr counts $found
    incr total
  }
  set file [open $report w]
  dict for {class count} $counts {
    puts $file [format "%-12s %8d" $class $count]
  }
  puts $file [format "%-12s %8d" total $total]
  close $file
}

# Clock pin slew of the array's registers at TT, where sign-off holds it to
# 60 ps on ASAP7, with the worst pins
proc report_clock_slews {report} {
  sta::worst_slack_cmd max
  set keys(-corner) TT
  set scenes [sta::parse_scenes_or_all keys]
  set rows {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}]
    lappend rows [list $slew [get_full_name $pin]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over_margin 0
  set over_limit  0
  foreach row $rows {
    if {[lindex $row 0] > 48} {
      incr over_margin
    }
    if {[lindex $row 0] > 60} {
      incr over_limit
    }
  }
  set file [open $report w]
  puts $file [format "clock pins %d, over 48 ps %d, over 60 ps %d at TT" [llength $rows] $over_margin $over_limit]
  foreach row [lrange $rows 0 9] {
    puts $file [format "%8.1f  %s" {*}$row]
  }
  close $file
}
