# ============================================================================
# openroad.tcl : OpenROAD session setup shared by every stage
# ============================================================================

set flow_common [file dirname [file normalize [info script]]]
source $flow_common/libs.tcl

set_thread_count $::env(THREADS)

# Timing arcs from output pins in the kit's Liberty are skipped with a warning
# each, thousands per session.
suppress_message STA 1212

# Spare cells are dont_touch once their supplies are joined, and every later
# global_connect warns once for each of them.
suppress_message ODB 383

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
# FLOW_CORNERS names the Liberty corners of the session. Setup repair runs on
# SS alone, and a session that loads several corners defines them first.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
set flow_vts     {LVT RVT SLVT}

proc read_cell_views {} {
  global tech_lef flow_corners flow_vts
  read_lef $tech_lef
  foreach vt $flow_vts {
    read_lef [cell_lef $vt]
  }
  if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
      foreach vt $flow_vts {
        foreach lib [liberty_files $corner $vt] {
          read_liberty -corner $corner $lib
        }
      }
    }
  } else {
    foreach vt $flow_vts {
      foreach lib [liberty_files $flow_corners $vt] {
        read_liberty $lib
      }
    }
  }
}

# Cells barred from repair, and the kit's wire parasitics
proc restrict_cells {} {
  global dont_use_place
  set_dont_use $dont_use_place
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A query in the SDC that matches nothing stops the run. OpenSTA only warns,
# and the constraint would be lost without notice.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command arguments} {
  set found [::flow_loose::$command {*}$arguments]
  if {![llength $found] && "-quiet" ni $arguments} {
    error "$command $arguments matches nothing"
  }
  return $found
}

proc read_constraints {files} {
  global strict_queries
  namespace eval ::flow_loose {}
  foreach command $strict_queries {
    rename ::$command ::flow_loose::$command
    proc ::$command {args} "strict_query $command \$args"
  }
  set failed [catch {
    foreach file $files {
      source $file
    }
  } message]
  foreach command $strict_queries {
    rename ::$command {}
    rename ::flow_loose::$command ::$command
  }
  if {$failed} {
    error "reading constraints: $message"
  }
}

# ----------------------------------------------------------------------------
# Checks and checkpoints
# ----------------------------------------------------------------------------
# Open SI pins of scan flops are the only endpoints left out, and only until
# the chains are stitched. Every other finding of check_setup stops the run.
proc check_constraints {report} {
  set open_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      dict set open_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }

  check_setup -verbose > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  set problems {}
  set heading  ""
  set excused  0
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string is space [string index $line 0]]} {
      set heading $line
      if {![string match "*unconstrained endpoint*" $heading]} {
        lappend problems $heading
      }
      continue
    }
    set item [string trim $line]
    if {[string match "*unconstrained endpoint*" $heading] && [dict exists $open_inputs $item]} {
      incr excused
      continue
    }
    lappend problems "$heading $item"
  }

  puts "check_setup: $excused open scan inputs left out, [llength $problems] findings"
  if {[llength $problems]} {
    puts [join [lrange $problems 0 20] "\n"]
    error "check_setup found unconstrained or unclocked logic, see $report"
  }
}

# check_power_grid traces the shapes of each net and the placed cells on it.
# A supply pin left off its net is not on the net at all, so those are
# counted here first.
proc check_supplies {report} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on their nets"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report.$net
  }
}

# ----------------------------------------------------------------------------
# Region groups
# ----------------------------------------------------------------------------
# Buffers from repair join no group, and the placer would push them out of
# every region into the channels. Each new cell joins the group of the cell
# that drives it, or of its first grouped load when a port or an ungrouped
# cell drives it. Chains of new buffers need a pass per link. Clock nets are
# left to the tree builder, and fixed cells (spares) to their places. Before
# placement (placed 0) no cell is moved.
proc adopt_cells {{placed 1}} {
  set block [ord::get_db_block]
  set adopted 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
      }
      set group [neighbour_group $inst]
      if {$group ne "NULL"} {
        $group addInst $inst
        if {$placed} {
          move_into_region $inst [$group getRegion]
        }
        incr changed
      }
    }
    incr adopted $changed
    if {!$changed} {
      break
    }
  }
  puts "regions: $adopted new cells joined a group"

  # The resizer puts some of its buffers into a group at a point outside the
  # group's region, and a cell that grows at a region's edge can cross it.
  # The legalizer finds no site for such a cell and then packs its whole
  # region by a far worse method (T15: 8,319 cells moved, wire +32%).
  if {$placed} {
    set moved 0
    foreach inst [$block getInsts] {
      set group [$inst getGroup]
      if {$group eq "NULL" || [$inst getPlacementStatus] ne "PLACED" || [$group getRegion] eq "NULL"} {
        continue
      }
      if {[move_into_region $inst [$group getRegion]]} {
        incr moved
      }
    }
    puts "regions: $moved cells moved back inside their region"
  }
}

# A cell outside its region is moved to the nearest point of the region.
# The legalizer packs a whole region by a far worse method once a single
# member can't be placed near where it stands.
proc move_into_region {inst region} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set best {}
  foreach box [$region getBoundaries] {
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inside_x $inside_y]
    }
  }
  if {[lindex $best 0] > 0} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    return 1
  }
  return 0
}

proc neighbour_group {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getGroup] ne "NULL"} {
        return [[$driver getInst] getGroup]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne "NULL"} {
        return [[$load getInst] getGroup]
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Placed cells are counted without taps, endcaps and fillers, and the SLVT
# share and utilization are taken over those cells.
proc report_cells {report} {
  set placed 0
  set slvt   0
  set area   0.0
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr placed
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set file [open $report w]
  puts $file [format "placed_cells     %8d" $placed]
  puts $file [format "slvt_cells       %8d" $slvt]
  puts $file [format "slvt_pct         %8.1f" [expr {100.0 * $slvt / max($placed, 1)}]]
  puts $file [format "cell_area_um2    %8.1f" $area]
  puts $file [format "core_area_um2    %8.1f" $core_area]
  puts $file [format "utilization_pct  %8.1f" [expr {100.0 * $area / $core_area}]]
  close $file
}

proc report_timing_summary {report} {
  set file [open $report w]
  puts $file [format "setup_wns_ps     %8s" [sta::format_time [sta::worst_slack_cmd max] 1]]
  puts $file [format "setup_tns_ps     %8s" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  puts $file [format "hold_wns_ps      %8s" [sta::format_time [sta::worst_slack_cmd min] 1]]
  puts $file [format "hold_tns_ps      %8s" [sta::format_time [sta::total_negative_slack_cmd min] 1]]
  close $file
}

# Run time of the session so far, for the stage log
set stage_start [clock seconds]
proc stage_time {step} {
  global stage_start
  puts "time: $step after [expr {[clock seconds] - $stage_start}] s"
}

proc write_checkpoint {path} {
  file mkdir [file dirname $path]
  write_db $path.partial
  file rename -force $path.partial $path
}
