# ============================================================================
# check_skew.tcl : clock skew across every mesh link, flat
# ============================================================================
# sta -exit scripts/check_skew.tcl with FLAT_CORNER, FLAT_ARRAY_NETLIST,
# FLAT_TILE_NETLIST, FLAT_ARRAY_SPEF, FLAT_TILE_SPEF and FLAT_REPORT set.

source scripts/flat_session.tcl

set limit_ps       100.0
set expected_links 20
set directions     {north east south west}
set opposite       [dict create north south south north east west west east]

set sdc_files [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/array_func.sdc constraints/array.sdc"}]
set corner    [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
set report    [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "."}]
file mkdir $report

proc finish {code message} {
  puts "check_skew $::corner: $message"
  exit $code
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {
  set tiles [read_flat_design $corner $::env(FLAT_ARRAY_NETLIST) $::env(FLAT_TILE_NETLIST) \
    $::env(FLAT_ARRAY_SPEF) $::env(FLAT_TILE_SPEF)]
  check_annotation $report/skew_${corner}_annotation.txt

  # Port budgets play no part in clock arrival, and finding the mean arrival
  # for them would time the whole design.
  read_flat_constraints $sdc_files $::env(FLAT_ARRAY_SPEF) $tiles $::env(FLAT_TILE_SPEF) \
    $report/skew_${corner}_boundary.spef 0
} message]} {
  finish 1 "FAIL design: $message"
}

# ----------------------------------------------------------------------------
# Registers at each end of a link
# ----------------------------------------------------------------------------
# A register is taken by its clock pin. Sending registers are the start
# points behind a tile's output pins, receiving registers the end points
# behind its input pins; an end point on a clock gate's enable counts as
# that gate.
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_property $pin is_clock} clock]} {
      continue
    }
    if {$clock} {
      dict set found [get_full_name $pin] $pin
      continue
    }
    foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      dict set found [get_full_name $clock] $clock
    }
  }
  return $found
}

proc senders {tile pattern} {
  set pins [get_pins -quiet [get_full_name $tile]/$pattern]
  if {![llength $pins]} {
    return {}
  }
  return [clock_pins_of [get_fanin -to $pins -flat -startpoints_only]]
}

proc receivers {tile pattern} {
  set pins [get_pins -quiet [get_full_name $tile]/$pattern]
  if {![llength $pins]} {
    return {}
  }
  set ends {}
  foreach pin [get_fanout -from $pins -flat -endpoints_only] {
    if {![catch {get_property $pin is_hierarchical} hierarchical] && !$hierarchical} {
      lappend ends $pin
    }
  }
  return [clock_pins_of $ends]
}

proc tile_label {tile} {
  set name [get_full_name $tile]
  if {[regexp {g_row\[(\d+)\]\.g_col\[(\d+)\]} $name -> row column]} {
    return "($row,$column)"
  }
  return $name
}

# The tile that receives a tile's valid output in one direction, if any
proc neighbour {tile direction} {
  set pins [get_pins -quiet [get_full_name $tile]/mesh_${direction}_valid_out]
  if {![llength $pins]} {
    return ""
  }
  set found {}
  foreach pin [get_fanout -from $pins -flat -endpoints_only] {
    set name [get_full_name $pin]
    foreach other $::tiles {
      if {$other ne $tile && [string first "[get_full_name $other]/" $name] == 0} {
        dict set found [get_full_name $other] $other
      }
    }
  }
  if {[dict size $found] > 1} {
    error "[get_full_name $tile] mesh_${direction}_valid_out reaches [dict size $found] tiles"
  }
  return [lindex [dict values $found] 0]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The arrival of the rising edge, midway between early and late, so that the
# OCV derates do not count as skew.
proc arrival_ps {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc arrivals {pins} {
  set times {}
  dict for {name pin} $pins {
    dict set times $name [arrival_ps $pin]
  }
  return $times
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# Each direction of each link is judged apart. Its sending end holds the
# flit and valid output registers and the credit counter fed by credit_in,
# its receiving end the input buffer registers and the credit register that
# drives credit_out.
set rows {}
set failed 0
if {[catch {
  foreach tile $tiles {
    foreach direction $directions {
      set next [neighbour $tile $direction]
      if {$next eq ""} {
        continue
      }
      set back [dict get $opposite $direction]
      set near [dict merge \
        [senders $tile "mesh_${direction}_flit_out*"] \
        [senders $tile "mesh_${direction}_valid_out"] \
        [receivers $tile "mesh_${direction}_credit_in"]]
      set far [dict merge \
        [receivers $next "mesh_${back}_flit_in*"] \
        [receivers $next "mesh_${back}_valid_in"] \
        [senders $next "mesh_${back}_credit_out"]]
      set link "[tile_label $tile] $direction to [tile_label $next]"
      if {![dict size $near] || ![dict size $far]} {
        error "$link has [dict size $near] sending and [dict size $far] receiving registers"
      }

      set near_times [dict values [arrivals $near]]
      set far_times  [dict values [arrivals $far]]
      set near_low  [tcl::mathfunc::min {*}$near_times]
      set near_high [tcl::mathfunc::max {*}$near_times]
      set far_low   [tcl::mathfunc::min {*}$far_times]
      set far_high  [tcl::mathfunc::max {*}$far_times]
      set skew [expr {max($near_high - $far_low, $far_high - $near_low)}]
      set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failed
      }
      lappend rows [list $link $corner [dict size $near] [dict size $far] \
        $near_low $near_high $far_low $far_high $skew $verdict]
    }
  }
} message]} {
  finish 1 "FAIL links: $message"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $report/skew_$corner.txt w]
set heading [format "%-22s %-6s %5s %5s %9s %9s %9s %9s %8s  %s" \
  link corner send recv send_min send_max recv_min recv_max skew_ps verdict]
puts $table $heading
puts $heading
foreach row $rows {
  lassign $row link row_corner near far near_low near_high far_low far_high skew verdict
  set line [format "%-22s %-6s %5d %5d %9.1f %9.1f %9.1f %9.1f %8.1f  %s" \
    $link $row_corner $near $far $near_low $near_high $far_low $far_high $skew $verdict]
  puts $table $line
  puts $line
}
close $table

if {[llength $rows] != $expected_links} {
  finish 1 "FAIL links: [llength $rows] links found, $expected_links expected"
}
set worst [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 8}]]
if {$failed} {
  finish 1 [format "FAIL skew: %d of %d links over %.0f ps, worst %.1f ps" $failed [llength $rows] $limit_ps $worst]
}
finish 0 [format "PASS skew: %d links, worst %.1f ps, limit %.0f ps" [llength $rows] $worst $limit_ps]
