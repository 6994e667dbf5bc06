# ============================================================================
# eco.tcl : tile timing repair on the extracted routed layout
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $::env(ECO_START_DB)
restrict_cells

set reports    $tile_dir/reports
set block      [ord::get_db_block]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
file mkdir $reports

# ----------------------------------------------------------------------------
# Extracted parasitics of the routed tile
# ----------------------------------------------------------------------------
# The SPEF comes from the routing stage. extract_parasitics rewrites the wire
# of every net and drops the router's patches, so a session that extracts
# must never route. This one doesn't. The constraints are read after the
# SPEF, because their port budgets count from the register nearest the mean
# clock arrival, and the SPEF is read again because loads set by the
# constraints are timed wrongly until then.
foreach corner $flow_corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set ::clock_tree_built 1
read_constraints constraints/tile.sdc

# Setup from scan_en stays out of repair, as in routing, because both
# sign-off modes hold scan_en constant.
set_false_path -setup -from [get_ports scan_en]

foreach corner $flow_corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_timing_summary $reports/eco_timing_before.txt
source flow/tile/arrivals.tcl
report_arrivals $reports/eco_arrivals_before.txt
foreach corner $flow_corners {
  report_checks -path_delay max -scenes $corner -format slack_only > $reports/eco_setup_${corner}_before.txt
  report_checks -path_delay min -scenes $corner -format slack_only > $reports/eco_hold_${corner}_before.txt
}
stage_time "parasitics"

# ----------------------------------------------------------------------------
# Net state before repair
# ----------------------------------------------------------------------------
# A net keeps its wire only if every pin on it belongs to the same cell
# footprint in the same place. A change of threshold flavour keeps the
# footprint, so it needs no new wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_state $net]
  }
}
set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins cover the few picoseconds between the flow's extraction and
# sign-off's. Slew and capacitance come first, because the extracted wires
# load some drivers far more than the global routes did. SLVT is offered to
# setup repair alone, as in the routing stage.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

remove_fillers

# Nets with a wire before repair, to find any that repair leaves without
set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# The incremental global route is started at once, since repair_timing
# crashes without it, but it is ended only after a repair that moves or
# adds cells. Ended after the threshold swaps alone of T11, it took the
# wires of the nets on the 10 swapped cells, and those 30 nets stayed open
# in the routed tile (sign-off S7).
global_route -start_incremental
set incremental 0
proc start_incremental {} {
  upvar incremental incremental
  set incremental 1
}

# Slew and load come first. Threshold swaps follow, and they keep each
# cell's footprint, so every wire stays valid. When no pin broke a slew or
# load limit and swaps alone meet both margins, the routed wires are kept
# and nothing is routed again.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical} {
  start_incremental
  repair_design -slew_margin 10 -cap_margin 10
}

unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
set_dont_use $slvt_cells
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: %d slew and load violations, after threshold swaps setup %.1f ps and hold %.1f ps" \
  $electrical [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
stage_time "threshold swaps"

# Threshold swaps, as cell and new master, for the route stage. The
# resizer's swaps take the wires of the swapped cells' nets (30 nets on
# T11), while a swap of master in the database keeps them, so unless the
# full repair runs, the route stage applies this list to the routed
# database, with the delay cells below, instead of taking this database.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}
set full_repair [expr {$electrical || $setup_slack < $setup_margin * 1e-12}]
puts "eco: [llength $swaps] threshold swaps, full repair: $full_repair"

# Hold alone left under its margin goes to the delay cells below, which
# keep every other wire. Setup or a limit left after the swaps needs the
# full repair, which resizes and buffers.
if {!$full_repair} {
  puts "eco: no further repair"
} else {
  start_incremental
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $slvt_cells
  stage_time "repair"
}

# ----------------------------------------------------------------------------
# Delay cells for hold endpoints left
# ----------------------------------------------------------------------------
# Endpoints that the swaps leave under the hold margin, and those that
# repair_timing -hold leaves (RSZ-0064 on the mesh credit counters, where
# it pads the part of the path that the setup-critical arbitration shares),
# get delay cells, one at a time, on the input pin of their hold path that
# has the most setup slack at SS.
# Mesh outputs end their hold paths at a port.
proc hold_path {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} {
    set object [get_ports $endpoint]
  }
  set ends [find_timing_paths -path_delay min -to $object]
  if {![llength $ends]} {
    return {}
  }
  set path_end [lindex $ends 0]
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins [get_full_name $pin]
  }
  return [list [$path_end slack] $pins]
}

proc setup_slack_through {pin} {
  set ends [find_timing_paths -path_delay max -through [get_pins $pin] -scenes SS]
  if {![llength $ends]} {
    return 0.0
  }
  return [[lindex $ends 0] slack]
}

set hold_cell  BUFx2_ASAP7_75t_R
set hold_limit [expr {$hold_margin * 1e-12}]
set room_limit [expr {($setup_margin + 25) * 1e-12}]
set endpoints {}
# find_timing_paths takes its limit in the SDC's unit (ps). Given in
# seconds, it found only endpoints that already failed.
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui $hold_limit]] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set padded 0
foreach endpoint $endpoints {
  for {set step 0} {$step < 6} {incr step} {
    lassign [hold_path $endpoint] slack pins
    if {![llength $pins] || $slack >= $hold_limit} {
      break
    }
    set best {}
    foreach pin $pins {
      set found [get_pins -quiet $pin]
      if {![llength $found] || [get_property $found direction] ne "input" || $pin eq $endpoint} {
        continue
      }
      set room [setup_slack_through $pin]
      if {$room > $room_limit && (![llength $best] || $room > [lindex $best 0])} {
        set best [list $room $pin]
      }
    }
    if {![llength $best]} {
      puts "hold: [sta::format_time $slack 1] ps left at $endpoint, no setup room on its path"
      break
    }
    set load [get_pins [lindex $best 1]]
    set inst [[sta::sta_to_db_pin $load] getInst]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    start_incremental
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
    incr padded
  }
}
puts "hold: $padded buffers on [llength $endpoints] endpoints left by repair"
report_timing_summary $reports/eco_timing_padded.txt

adopt_cells

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only those move and the wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set rerouted 0
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed_nets $name
  incr rerouted
}

# Nets named by a marker that the routing stage's router left are routed
# again (T11 ended with two M1 markers between cell pins).
set marker_nets {}
if {[file exists $::env(ECO_START_MARKERS)]} {
  set file [open $::env(ECO_START_MARKERS)]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    dict set marker_nets $name 1
  }
  close $file
} else {
  error "eco: no marker report of the routing stage at $::env(ECO_START_MARKERS)"
}
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $marker_nets] nets named by the routing stage's markers"

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] cell x y
  if {$cell ne [footprint [$inst getMaster]]} {
    incr resized
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

if {$incremental} {
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  stage_time "incremental global route"
}

# Every net that lost its wire is routed again, whatever took it.
set lost 0
foreach name [dict keys $wired_before] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr lost
  }
}
puts "eco: $lost nets lost their wire"
set rerouted [expr {max($rerouted, $lost)}]

set file [open $reports/eco_changes.txt w]
puts $file [format "cells_added      %8d" $added]
puts $file [format "cells_removed    %8d" $removed]
puts $file [format "cells_resized    %8d" $resized]
puts $file [format "cells_moved      %8d" $moved]
puts $file [format "nets_rerouted    %8d" $rerouted]
close $file
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets to reroute"

report_cells $reports/eco_cells.txt
report_timing_summary $reports/eco_timing_repaired.txt

# ----------------------------------------------------------------------------
# Patch for the routed database
# ----------------------------------------------------------------------------
# Without the full repair, the route stage rebuilds this result on the
# routed tile from the swaps, the new cells as legalized here, and the
# changed nets by their pins.
set file [open $reports/eco_swaps.txt w]
puts $file "replay [expr {!$full_repair}]"
foreach swap $swaps {
  puts $file $swap
}
close $file

set file [open $reports/eco_patch.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
    puts $file [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $group]
  }
}
foreach name $changed_nets {
  set net   [$block findNet $name]
  set pins  [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  puts $file [list net $name $pins $ports]
}
close $file

write_checkpoint $tile_dir/eco_repair.odb
