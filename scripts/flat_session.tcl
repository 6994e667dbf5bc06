# ============================================================================
# flat_session.tcl : flat array and tile netlists in sta
# ============================================================================

source flow/common/libs.tcl

# Timing arcs from output pins in the kit's Liberty are skipped with a warning
# each, thousands per session.
suppress_msg 1212

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing input file '$path'"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Cells, netlists and parasitics
# ----------------------------------------------------------------------------
# One corner per session, as sign-off times it. The tile is read as its own
# netlist, so the session is flat and the tile's Liberty view is not used.
proc read_flat_design {corner array_netlist tile_netlist array_spef tile_spef} {
  foreach path [list $array_netlist $tile_netlist $array_spef $tile_spef] {
    require_file $path
  }
  foreach vt {LVT RVT SLVT} {
    foreach lib [liberty_files $corner $vt] {
      read_liberty $lib
    }
  }
  set_cmd_units -time ps -capacitance fF

  # The tile netlist comes last, so that its module replaces any empty
  # cgra_tile that the array netlist declares.
  read_verilog $array_netlist
  read_verilog $tile_netlist
  if {![link_design cgra_array]} {
    error "cgra_array did not link"
  }

  set tiles [get_cells -quiet -filter "ref_name == cgra_tile" *]
  if {[llength $tiles] != 8} {
    error "expected 8 cgra_tile instances, found [llength $tiles]"
  }
  read_spef $array_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  return $tiles
}

# Every driver with a load must carry parasitics. A net left without them is
# timed as a bare pin load and would flatter the slack. Extraction writes no
# net for a port that drives nothing, so those are left out.
proc check_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  set summary 0
  set missing {}
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set summary 1
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set summary 2
    } elseif {$summary == 1 && [string trim $line] ne ""} {
      set name [string trim $line]
      if {[loaded $name]} {
        lappend missing $name
      }
    } elseif {$summary == 2 && [string trim $line] ne ""} {
      lappend missing "[string trim $line] (partly)"
    }
  }
  if {!$summary} {
    error "no annotation summary in $report"
  }
  if {[llength $missing]} {
    error "[llength $missing] drivers without parasitics, first [lrange $missing 0 4], see $report"
  }
}

proc loaded {driver} {
  set object [get_ports -quiet $driver]
  foreach name [list $driver [string map {\\ {}} $driver]] {
    if {![llength $object]} {
      set object [get_pins -quiet $name]
    }
  }
  if {![llength $object]} {
    return 1
  }
  return [expr {[llength [get_fanout -from $object -flat -pin_levels 1]] > 1}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# With budgets set, the SDC is read with the tree built, so port budgets
# count from the mean arrival. set_load in the SDC is timed wrongly until
# parasitics are read again, so both SPEFs are read a second time after it.
#
# sta keeps one network for each flat net, so a net through a tile pin
# carries only the wire of the SPEF read last. Read that way, every tile
# output lost its wire inside the tile (17.5 fF and 47 ps on
# sideband_live_tags[3]), and flat hold on the sideband read 65 ps short.
# Those nets are stitched from both files by spef_boundary.py and read last.
proc read_flat_constraints {sdc_files array_spef tiles tile_spef stitched {budgets 1}} {
  set ::clock_tree_built $budgets
  foreach file $sdc_files {
    source [require_file $file]
  }
  set_propagated_clock [all_clocks]
  read_spef $array_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  puts [exec $python scripts/spef_boundary.py $array_spef $tile_spef $stitched]
  read_spef $stitched
}
