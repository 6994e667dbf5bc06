# ============================================================================
# 3_pins.tcl : tile pins on their edges
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/2_floorplan.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set side  [ord::dbu_to_microns [$die xMax]]
set core_side [ord::dbu_to_microns [[$block getCoreArea] dx]]
set middle    [expr {$side / 2}]

# ----------------------------------------------------------------------------
# Mesh slots
# ----------------------------------------------------------------------------
# Each edge carries 76 mesh pins in slots around its centre, with one slot
# left free in the middle for the clock. A pin and its partner on the far
# edge of the neighbour share a slot number, so east slot k faces west slot k
# across the channel and north slot k faces south slot k. On the north and
# east edges a slot pair is (out, in), on the south and west edges (in, out).
proc mesh_slots {edge} {
  if {$edge in {north east}} {
    set first out
    set second in
    set credits [list credit_in credit_out]
  } else {
    set first in
    set second out
    set credits [list credit_out credit_in]
  }
  set names {}
  for {set bit 0} {$bit < 36} {incr bit} {
    lappend names "mesh_${edge}_flit_${first}\[$bit\]" "mesh_${edge}_flit_${second}\[$bit\]"
  }
  lappend names mesh_${edge}_valid_$first mesh_${edge}_valid_$second
  foreach credit $credits {
    lappend names mesh_${edge}_$credit
  }
  return $names
}

# The slots spread over the middle half of the edge, like the edge bands, on
# a whole number of 48 nm tracks (M4 and M5 share that pitch).
set track      0.048
set slot_count 76
set pitch      [expr {floor($core_side / 2 / ($slot_count + 2) / $track) * $track}]

# Track position nearest a coordinate, for M4 rows (offset 0.012) and M5
# columns (offset 0.012).
proc on_track {value} {
  global track
  return [format %.3f [expr {0.012 + round(($value - 0.012) / $track) * $track}]]
}

set centre [on_track $middle]
proc slot_position {slot} {
  global centre pitch slot_count
  set half [expr {$slot_count / 2}]
  if {$slot < $half} {
    return [expr {$centre - ($half - $slot) * $pitch}]
  }
  return [expr {$centre + ($slot - $half + 1) * $pitch}]
}

# ----------------------------------------------------------------------------
# Mesh pins
# ----------------------------------------------------------------------------
# East and west pins are on M4, north and south pins on M5.
foreach edge {north east south west} {
  set slot 0
  foreach name [mesh_slots $edge] {
    set along [slot_position $slot]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along $side] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $side $along] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -force_to_die_boundary }
    }
    incr slot
  }
}

# ----------------------------------------------------------------------------
# Clock, reset, sideband and scan pins
# ----------------------------------------------------------------------------
# The clock enters in the free middle slot of the south edge, where the
# array's branch arrives. The other south pins sit west of the mesh pins,
# above the configuration unit, one micron apart.
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary

set south_pins {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en core_rst_n
  sideband_release sideband_epoch[0] sideband_epoch[1]
  sideband_reload_done sideband_live_tags[0] sideband_live_tags[1]
  sideband_live_tags[2] sideband_live_tags[3] sideband_error
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
set spacing   [expr {21 * $track}]
set core_low  [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set mesh_west [slot_position 0]
set start     [expr {($core_low + $mesh_west) / 2 - ([llength $south_pins] - 1) * $spacing / 2}]
set index 0
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list [on_track [expr {$start + $index * $spacing}]] 0] -force_to_die_boundary
  incr index
}

# Every port must have a place now.
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pin [$bterm getName] has no place"
  }
}

write_checkpoint $tile_dir/3_pins.odb
