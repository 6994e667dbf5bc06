# ============================================================================
# eco_route.tcl : tile detailed route of the ECO changes
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views

# Unless the ECO ran the full repair, its swaps and delay cells are applied
# to the routed database, whose wires all stay valid except on the nets
# that the new cells cut.
set reports $tile_dir/reports
set file [open $reports/eco_swaps.txt]
set swap_lines [split [string trim [read $file]] "\n"]
close $file
if {![regexp {^replay ([01])$} [lindex $swap_lines 0] -> replay]} {
  error "eco route: no replay line in $reports/eco_swaps.txt"
}
if {!$replay} {
  read_db $tile_dir/eco_repair.odb
} else {
  read_db $::env(ECO_START_DB)
  set block [ord::get_db_block]
  foreach line [lrange $swap_lines 1 end] {
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco route: swap $line names no cell or master"
    }
    $inst swapMaster $master
  }
  puts "routing: [expr {[llength $swap_lines] - 1}] threshold swaps applied to the routed tile"
}
restrict_cells

# ----------------------------------------------------------------------------
# Delay cells on the routed tile
# ----------------------------------------------------------------------------
# The cells go where the ECO legalized them, and each changed net gets the
# pins that it had there. Only those nets lose their wires, and the
# incremental global route gives them guides.
set patched {}
if {$replay} {
  set file [open $reports/eco_patch.txt]
  set patch_lines [split [string trim [read $file]] "\n"]
  close $file
  set block [ord::get_db_block]
  if {[llength $patch_lines]} {
    global_route -start_incremental
  }
  foreach line $patch_lines {
    if {[lindex $line 0] ne "cell"} {
      continue
    }
    lassign $line - name master_name x y orient group_name
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} {
      error "eco route: cell $name of master $master_name not created"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group_name ne ""} {
      [$block findGroup $group_name] addInst $inst
    }
  }
  foreach line $patch_lines {
    if {[lindex $line 0] ne "net"} {
      continue
    }
    lassign $line - name pins ports
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    foreach pin $pins {
      lassign $pin inst_name term
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "eco route: pin $inst_name/$term of net $name not found"
      }
      [$inst findITerm $term] connect $net
    }
    foreach port $ports {
      [$block findBTerm $port] connect $net
    }
    lappend patched $net
  }
  foreach net $patched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  if {[llength $patch_lines]} {
    global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
  }
  puts "routing: [llength $patched] nets of the delay cells to route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Unchanged nets keep their wires and guides. The router still passes over
# the whole tile, so pin access and the first pass take as long as in a
# first route, while the later passes have far fewer violations to mend.
# After the full repair, the router also reconnects every net of a swapped
# or resized cell, among them scan enable and clock nets that reach many
# untouched registers, and it stopped there with DRT-1231 on scan enable
# pins of PE registers (T7, T9, T10E and T11E, a different one each time a
# single net was cleared). Each time, the wires of every net on the named
# cell and on the cells within 3 um of it are destroyed and the router is
# run again, up to eight times; only then is every signal wire destroyed.
# When the ECO changed no net, the routed wires are kept and the router is
# not run.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "routing: $unrouted nets without a wire"

# After the full repair, the repair stage's change report gives the nets
# whose wires it took.
if {$replay} {
  set rerouted [llength $patched]
} else {
  set file [open $reports/eco_changes.txt]
  if {![regexp {nets_rerouted\s+(\d+)} [read $file] -> rerouted]} {
    error "eco route: no nets_rerouted line in $reports/eco_changes.txt"
  }
  close $file
}
puts "routing: $rerouted nets changed by the ECO"
if {!$rerouted} {
  set unrouted 0
}

proc eco_detailed_route {reports} {
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
}

# Wires of the nets on the cell of a pin named by DRT-1231 and on its
# neighbours; returns the number of wires destroyed.
proc clear_around {block pin_name reach} {
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco route: cell $inst_name of pin $pin_name not found"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set destroyed 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

if {!$unrouted} {
  close [open $reports/eco_drc.rpt w]
} else {
  set routed 0
  for {set round 0} {$round < 8 && !$routed} {incr round} {
    # The error that stops the router carries only its code, so the pin is
    # read from the router's own log lines, kept while they are printed.
    utl::teeStringBegin
    set failed [catch {eco_detailed_route $reports} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set routed 1
      break
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      puts "routing: DRT-1231 without a pin name in the router's log"
      break
    }
    set destroyed [clear_around $block $pin_name [expr {3 * $dbu}]]
    puts "routing: no access point on $pin_name, $destroyed wires around it destroyed (round [expr {$round + 1}])"
  }
  if {!$routed} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "routing: no access point after [expr {$round + 1}] rounds, $destroyed signal wires destroyed and routed again"
    eco_detailed_route $reports
  }
}
stage_time "detailed route"

set file [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set file [open $reports/eco_route_summary.txt w]
puts $file [format "router_markers   %8d" $markers]
close $file
puts "routing: $markers markers left by the router"

# The routed ECO takes the routing stage's name, so that the finishing stage
# and the views run on it unchanged. It is written before extraction, which
# drops the router's patches.
write_checkpoint $tile_dir/7_route.odb
write_def $tile_dir/7_route.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $tile_dir/spef
write_spef $tile_dir/spef/7_route.spef

foreach corner $flow_corners {
  read_spef -corner $corner $tile_dir/spef/7_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/tile.sdc

# Setup from scan_en stays out, as in routing, because both sign-off modes
# hold scan_en constant.
set_false_path -setup -from [get_ports scan_en]
foreach corner $flow_corners {
  read_spef -corner $corner $tile_dir/spef/7_route.spef
}

check_constraints $reports/eco_check_setup.txt
report_cells $reports/eco_route_cells.txt
report_timing_summary $reports/eco_route_timing.txt
source flow/tile/arrivals.tcl
report_arrivals $reports/eco_route_arrivals.txt
foreach corner $flow_corners {
  report_checks -path_delay max -scenes $corner -format slack_only > $reports/eco_route_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format slack_only > $reports/eco_route_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -fields {fanout capacitance slew} > $reports/eco_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/eco_route_hold_paths.txt
