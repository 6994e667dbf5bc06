# ============================================================================
# 6_eco.tcl : array setup and hold repair on extracted wires
# ============================================================================

source flow/array/load.tcl
source flow/array/eco_reports.tcl

read_array_views
read_db $build/6_route.odb
restrict_cells

set block        [ord::get_db_block]
set hold_margin      $::env(ARRAY_ECO_HOLD_MARGIN)
set tile_hold_margin $::env(ARRAY_ECO_TILE_HOLD_MARGIN)
set setup_margin     $::env(ARRAY_ECO_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival on the extracted clock
# wires, so the SPEF is read before the constraints, and again after them
# for the loads that they set.
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/array.sdc
bound_scan_enable
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_route.spef
}

report_corner_slacks $reports/6_eco_before.txt $hold_margin
report_hold_endpoints $reports/6_eco_hold_before.txt FF 10
report_tile_arrivals $reports/6_eco_tile_arrivals.txt
report_port_registers $reports/6_eco_port_registers.txt
stage_time "parasitics"

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# A cell moved to another threshold flavour keeps its footprint and pins,
# so every routed wire stays valid and nothing is routed again.
proc slower_master {inst} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[expr {$flavour eq "SL" ? "L" : "R"}]]
}

proc output_pins {inst} {
  return [get_pins -quiet -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == output"]
}

proc setup_slack_through {inst} {
  set pins [output_pins $inst]
  if {![llength $pins]} {
    return -1
  }
  set ends [find_timing_paths -path_delay max -through $pins -scenes SS]
  if {![llength $ends]} {
    return 1
  }
  return [[lindex $ends 0] slack]
}

# get_property gives the slew in the SDC's units
proc output_slew {inst} {
  set worst 0.0
  foreach pin [output_pins $inst] {
    set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
  }
  return $worst
}

proc hold_end {pin} {
  return [lindex [find_timing_paths -path_delay min -to $pin] 0]
}

proc setup_end {pin} {
  return [lindex [find_timing_paths -path_delay max -to $pin -scenes SS] 0]
}

proc hold_slack_through {inst} {
  set pins [output_pins $inst]
  if {![llength $pins]} {
    return -1
  }
  set ends [find_timing_paths -path_delay min -through $pins]
  if {![llength $ends]} {
    return 1
  }
  return [[lindex $ends 0] slack]
}

# Cells of a path's data part that a swap may change, from the endpoint back
# to the launching register or tile, the register included. The pins run
# from the endpoint back through the launch clock's network, which is never
# touched, and spare cells keep their masters for metal-only changes.
proc path_cells {path_end endpoint next_master} {
  set cells {}
  foreach path_pin [[$path_end path] pins] {
    if {[get_full_name $path_pin] eq $endpoint || [catch {sta::sta_to_db_pin $path_pin} iterm]
        || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      break
    }
    if {[$next_master $inst] ne "NULL" && ![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]
        && $inst ni $cells} {
      lappend cells $inst
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} [$master getName]]} {
      break
    }
  }
  return $cells
}

proc faster_master {inst} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[expr {$flavour eq "R" ? "L" : "SL"}]]
}

# A path into a tile's input pin reads hold on the tile's timing view here,
# and flat timing reads it 4 to 6 ps worse, since the view leaves out the
# tile's own clock wires to the capturing register (run A24: +3.1 ps here,
# -1.5 ps flat, ingress lane 1 into tile (1,0)'s configuration register).
# Such endpoints are repaired to their own, larger margin.
proc tile_endpoint {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  return [[[$iterm getInst] getMaster] isBlock]
}

set setup_limit     [expr {$setup_margin * 1e-12}]
set hold_limit      [expr {$hold_margin * 1e-12}]
set tile_hold_limit [expr {$tile_hold_margin * 1e-12}]
set slew_limit      [expr {$::env(ARRAY_ECO_SLEW_LIMIT) * 1e-12}]

proc endpoint_hold_limit {pin} {
  return [expr {[tile_endpoint $pin] ? $::tile_hold_limit : $::hold_limit}]
}

# ----------------------------------------------------------------------------
# Threshold swaps on setup paths
# ----------------------------------------------------------------------------
# Detailed routing can cost a path more than the global routes showed (run
# A24: ingress lane 3's head entry to its credit count read +21.9 ps on the
# routes and -10.7 ps extracted). Each endpoint under the setup margin at SS
# moves cells of its worst path to the next faster flavour (R to L, L to
# SL) in place, the cell with the most hold room first. A swap stands only
# while the hold slack through the cell keeps the hold margin at every
# corner, its output slew stays under the limit and the endpoint gains.
set swap_hold_limit [expr {max($hold_limit, $tile_hold_limit)}]
set swaps      {}
set setup_left {}
set endpoints  {}
foreach path_end [corner_ends SS max $setup_margin] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set endpoints [lsort -unique $endpoints]
puts "eco: [llength $endpoints] setup endpoints under $setup_margin ps at SS"

foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  while {1} {
    set path_end [setup_end $pin]
    if {$path_end eq "" || [$path_end slack] >= $setup_limit} {
      break
    }
    set slack [$path_end slack]
    set cells [path_cells $path_end $endpoint faster_master]

    set candidates {}
    foreach inst $cells {
      lappend candidates [list [hold_slack_through $inst] $inst]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate room inst
      if {$room < $swap_hold_limit} {
        break
      }
      set master [$inst getMaster]
      $inst swapMaster [faster_master $inst]
      set after [setup_end $pin]
      if {$after ne "" && [$after slack] > $slack + 0.1e-12 && [hold_slack_through $inst] >= $swap_hold_limit
          && [output_slew $inst] <= $slew_limit} {
        lappend swaps [list [$inst getName] [$master getName] [[$inst getMaster] getName]]
        set swapped 1
        break
      }
      $inst swapMaster $master
    }
    if {!$swapped} {
      lappend setup_left [list $endpoint $slack]
      break
    }
  }
}
puts "eco: [llength $swaps] setup swaps, [llength $setup_left] setup endpoints left under $setup_margin ps"
stage_time "setup swaps"

# ----------------------------------------------------------------------------
# Threshold swaps on hold paths
# ----------------------------------------------------------------------------
# The global routes read hold a few picoseconds better than the extracted
# wires on a few endpoints (run A8: 1% of endpoints lost more than 4.8 ps,
# the worst 19.5 ps). Those paths are slowed by moving their cells to the
# next slower flavour (SL to L, L to R), the cell with the most setup room
# first. A swap stands only while the worst setup path through the cell
# keeps the setup margin at SS and its output slew stays under
# ARRAY_ECO_SLEW_LIMIT ps at SS.
set left      {}
set endpoints {}
foreach corner $flow_corners {
  foreach path_end [corner_ends $corner min [expr {max($hold_margin, $tile_hold_margin)}]] {
    set pin [$path_end pin]
    if {[$path_end slack] < [endpoint_hold_limit $pin]} {
      lappend endpoints [get_full_name $pin]
    }
  }
}
set endpoints [lsort -unique $endpoints]
puts "eco: [llength $endpoints] hold endpoints under $hold_margin ps ($tile_hold_margin ps at tile pins)"

foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set limit [endpoint_hold_limit $pin]
  while {1} {
    # A path end is valid only until the next search, so its slack and
    # pins are read at once.
    set path_end [hold_end $pin]
    if {$path_end eq "" || [$path_end slack] >= $limit} {
      break
    }
    set slack [$path_end slack]
    set cells [path_cells $path_end $endpoint slower_master]

    set candidates {}
    foreach inst $cells {
      lappend candidates [list [setup_slack_through $inst] $inst]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate room inst
      if {$room < $setup_limit} {
        break
      }
      set master [$inst getMaster]
      $inst swapMaster [slower_master $inst]
      if {[setup_slack_through $inst] >= $setup_limit && [output_slew $inst] <= $slew_limit} {
        lappend swaps [list [$inst getName] [$master getName] [[$inst getMaster] getName]]
        set swapped 1
        break
      }
      $inst swapMaster $master
    }
    if {!$swapped} {
      lappend left [list $endpoint $slack]
      break
    }
  }
}
stage_time "threshold swaps"

# ----------------------------------------------------------------------------
# Clock swaps for endpoints without a data swap
# ----------------------------------------------------------------------------
# An endpoint whose data path is already at the slowest flavour can still
# gain from an earlier capture clock. In C2 the only one left was a
# controller register hung 70 ps late behind two far-load buffers that
# served it alone, on a reset path whose cells were all R. The clock
# buffers between such a register and the first clock net that serves more
# than ARRAY_ECO_CLOCK_REGISTERS registers move to the next faster flavour
# (R to L, L to SL), nearest the register first. A swap stands only while
# every register below the buffer keeps the setup margin at SS on the paths
# into it and the hold margin on the paths out of it. No port register,
# clock gate or tile may lie below the buffer, so that the port budgets and
# the tile clock arrivals stay as they are.
proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Registers that a clock buffer drives through buffers, or {} when a clock
# gate or a tile lies below it
proc registers_below {inst} {
  set registers {}
  set pending [list $inst]
  while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        switch [cell_kind $sink] {
          stop     { return {} }
          register { lappend registers $sink }
          default  { lappend pending $sink }
        }
      }
    }
  }
  return $registers
}

# Clock buffers between a register and the first net that serves more than
# the given count of registers, nearest the register first
proc private_clock_buffers {register limit} {
  set buffers {}
  set iterm [$register findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[cell_kind $inst] ne "logic" || [llength $inputs] != 1} {
      break
    }
    set below [registers_below $inst]
    if {![llength $below] || [llength $below] > $limit} {
      break
    }
    lappend buffers $inst
    set iterm [lindex $inputs 0]
  }
  return $buffers
}

# Worst setup slack into a register at SS and worst hold slack out of it
proc register_slacks {register} {
  set name [string map {\\ {}} [$register getName]]
  set inputs {}
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set setup 1
  set into [find_timing_paths -path_delay max -to $inputs -scenes SS]
  if {[llength $into]} {
    set setup [[lindex $into 0] slack]
  }
  set hold 1
  set out [find_timing_paths -path_delay min -from [get_pins $name/CLK]]
  if {[llength $out]} {
    set hold [[lindex $out 0] slack]
  }
  return [list $setup $hold]
}

set port_registers [port_register_names]
set clock_swaps {}
set still_left {}
foreach entry $left {
  set endpoint [lindex $entry 0]
  set pin      [get_pins $endpoint]
  set register [[sta::sta_to_db_pin $pin] getInst]
  set fixed 0
  foreach buffer [private_clock_buffers $register $::env(ARRAY_ECO_CLOCK_REGISTERS)] {
    set below [registers_below $buffer]
    set ports 0
    foreach inst $below {
      if {[$inst getName] in $port_registers} {
        set ports 1
      }
    }
    if {$ports} {
      break
    }
    while {[faster_master $buffer] ne "NULL"} {
      set before [[hold_end $pin] slack]
      set master [$buffer getMaster]
      $buffer swapMaster [faster_master $buffer]
      set keep [expr {[[hold_end $pin] slack] > $before}]
      foreach inst $below {
        lassign [register_slacks $inst] setup hold
        if {$setup < $setup_limit || $hold < $hold_limit} {
          set keep 0
        }
      }
      if {!$keep} {
        $buffer swapMaster $master
        break
      }
      lappend clock_swaps [list [$buffer getName] [$master getName] [[$buffer getMaster] getName]]
      if {[[hold_end $pin] slack] >= [endpoint_hold_limit $pin]} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      break
    }
  }
  if {!$fixed} {
    lappend still_left [list $endpoint [[hold_end $pin] slack]]
  }
}
set left $still_left
set swaps [concat $swaps $clock_swaps]
puts "eco: [llength $clock_swaps] clock buffer swaps"
stage_time "clock swaps"

# ----------------------------------------------------------------------------
# Delay cells for endpoints left
# ----------------------------------------------------------------------------
# An endpoint that neither swap kind brings to the margin gets delay cells
# on its own pin, one at a time, placed at its register. In A13 the one
# endpoint left was a scan input whose path (scan_in[2], a delay cell and
# an input buffer) was already at the slowest flavour. A cell is added only
# while the setup slack through the pin at SS keeps the margin plus
# ARRAY_ECO_DELAY_ROOM ps, the most that one delay cell adds there. The new
# net has no parasitics until it is routed, so its hold estimate is low.
set delay_cell [get_lib_cells $::env(ARRAY_ECO_DELAY_CELL)]
set room_limit [expr {($setup_margin + $::env(ARRAY_ECO_DELAY_ROOM)) * 1e-12}]
set dbu        [$block getDbUnitsPerMicron]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

if {[llength $left]} {
  unset_dont_use $delay_cell
  global_route -start_incremental
}
set still_left {}
set delays 0
foreach entry $left {
  set endpoint [lindex $entry 0]
  set pin      [get_pins $endpoint]
  set iterm    [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]

  # At a tile the cells go at its pin, since the tile's origin is a corner
  if {[[$register getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$register getLocation] x y
  }
  for {set count 0} {$count < $::env(ARRAY_ECO_DELAY_CELLS)} {incr count} {
    set slack [[hold_end $pin] slack]
    if {$slack >= [endpoint_hold_limit $pin]} {
      break
    }
    set room [find_timing_paths -path_delay max -through $pin -scenes SS]
    if {[llength $room] && [[lindex $room 0] slack] < $room_limit} {
      break
    }
    insert_buffer -buffer_cell [lindex $delay_cell 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_delay_$delays -net_name eco_delay_net_$delays
    incr delays
  }
  set slack [[hold_end $pin] slack]
  puts [format "eco: %s at %.1f ps after %d delay cells" $endpoint [expr {$slack * 1e12}] $count]
  if {$slack < [endpoint_hold_limit $pin]} {
    lappend still_left [list $endpoint $slack]
  }
}
set left $still_left

# Only the new cells move in legalization, so every other wire stays valid.
set nets_rerouted 0
if {$delays} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {[dict exists $nets_before [$net getName]] && [dict get $nets_before [$net getName]] eq $pins} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr nets_rerouted
  }
  global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
}
set_dont_use $delay_cell
puts "eco: $delays delay cells, $nets_rerouted nets to route"
stage_time "delay cells"

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
set file [open $reports/6_eco_swaps.txt w]
puts $file [format "%-60s %-24s %s" cell from to]
foreach swap $swaps {
  puts $file [format "%-60s %-24s %s" {*}$swap]
}
close $file
set file [open $reports/6_eco_setup_left.txt w]
puts $file [format "%10s  %s" slack_ps "setup endpoint at SS without a swap left"]
foreach entry $setup_left {
  puts $file [format "%10.1f  %s" [expr {[lindex $entry 1] * 1e12}] [lindex $entry 0]]
}
close $file
set file [open $reports/6_eco_left.txt w]
puts $file [format "%10s  %s" slack_ps "endpoint without a swap left"]
foreach entry $left {
  puts $file [format "%10.1f  %s" [expr {[lindex $entry 1] * 1e12}] [lindex $entry 0]]
}
close $file
puts "eco: [llength $swaps] threshold swaps, [llength $left] endpoints left under $hold_margin ps"

set file [open $reports/6_eco_changes.txt w]
puts $file [format "cells_swapped    %8d" [llength $swaps]]
puts $file [format "cells_added      %8d" $delays]
puts $file [format "nets_rerouted    %8d" $nets_rerouted]
close $file

report_corner_slacks $reports/6_eco_after.txt $hold_margin
report_hold_endpoints $reports/6_eco_hold_after.txt FF 10
report_timing_summary $reports/6_eco_timing.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $reports/6_eco_hold_paths.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout capacitance slew} > $reports/6_eco_setup_paths.txt

write_checkpoint $build/6_eco_placed.odb
