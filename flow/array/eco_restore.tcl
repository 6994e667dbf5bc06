# ============================================================================
# eco_restore.tcl : array ECO wires held, delay cell nets checked
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/6_eco_routed.odb
restrict_cells

set block [ord::get_db_block]

set file [open $reports/6_eco_route_nets.txt]
set routed [split [string trim [read $file]] "\n"]
close $file

# The placed ECO database holds every wire as A13 left it
set placed [odb::dbDatabase_create]
odb::read_db $placed $build/6_eco_placed.odb
set placed_block [[$placed getChip] getBlock]

# ----------------------------------------------------------------------------
# Raw wire data
# ----------------------------------------------------------------------------
proc wire_signature {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# Every routed net of the placed database that the ECO did not cut gets its
# wire back exactly, so the router's rip-ups around its own false markers
# leave no trace.
proc changed_nets {} {
  global block placed_block routed
  set changed {}
  foreach held [$placed_block getNets] {
    set wire [$held getWire]
    if {[$held isSpecial] || $wire eq "NULL" || [$held getName] in $routed} {
      continue
    }
    set net [$block findNet [$held getName]]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne [wire_signature $wire]} {
      lappend changed [$held getName]
    }
  }
  return $changed
}

# Both databases carry the same technology and the same instance order, so
# the raw wire data copies across unchanged, and the comparison after the
# copy proves it.
set changed [changed_nets]
puts "eco restore: [llength $changed] held nets rewired by the router"
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append [[$placed_block findNet $name] getWire]
}
set left [changed_nets]
if {[llength $left]} {
  error "eco restore: [llength $left] held nets still differ from the placed database: [lrange $left 0 9]"
}
stage_time "held wires"

# ----------------------------------------------------------------------------
# Markers on the routed nets
# ----------------------------------------------------------------------------
# The router's checker judges the routed nets against the wires put back,
# in a window 2 um around their points (decoder opcodes 4 to 7: points and
# vias). A marker counts when a routed net is one of its sources.
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set box {}
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco restore: routed net $name has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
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

set markers 0
set others  0
if {[llength $routed]} {
  lassign $box x1 y1 x2 y2
  set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  puts "eco restore: checked window [lmap edge $window {format %.3f [expr {double($edge) / $dbu}]}] um"
  drt::check_drc -box $window -output_file $reports/6_eco_drc_routed.rpt
  set file [open $reports/6_eco_drc_routed.rpt]
  set text [read $file]
  close $file
  set names [lmap name $routed {string map {\\ {}} $name}]
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set own 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [string map {\\ {}} $name] in $names} {
        set own 1
      }
    }
    if {$own} {
      incr markers
    } else {
      incr others
    }
  }
  set listed [llength [regexp -all -inline -line {^violation type:} $text]]
  if {$listed != $markers + $others} {
    error "eco restore: $listed markers in $reports/6_eco_drc_routed.rpt, [expr {$markers + $others}] with sources"
  }
  stage_time "markers"
}

set file [open $reports/6_eco_route_summary.txt w]
puts $file [format "nets_routed      %8d" [llength $routed]]
puts $file [format "router_markers   %8d" $markers]
puts $file [format "markers_held     %8d" $others]
puts $file [format "nets_restored    %8d" [llength $changed]]
close $file
puts "eco restore: $markers markers on the routed nets, $others between held wires in the window, [llength $changed] nets restored"
if {$markers} {
  write_checkpoint $build/6_eco_failed.odb
  error "eco restore: $markers markers on the routed nets, see $reports/6_eco_drc_routed.rpt"
}

write_checkpoint $build/6_eco.odb
