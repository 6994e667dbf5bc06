# ============================================================================
# 3_pdn.tcl : rails, channel straps and M7 landing on the tiles
# ============================================================================
# The M8 and M9 straps and the bump feeds are built on top of this grid.

source flow/array/load.tcl

read_array_views
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 strap pitch
# ----------------------------------------------------------------------------
# One ninth of the tile pitch, offset from the west tile edge by the same
# amount in both columns, so that every tile has the same M7 landings.
set block [ord::get_db_block]
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cgra_tile"} {
    lappend tile_x [lindex [$inst getLocation] 0]
  }
}
set tile_x      [lsort -integer -unique $tile_x]
set pitch_x     [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set strap_pitch [expr {$pitch_x / 9}]
set strap_offset [expr {([lindex $tile_x 0] + $strap_pitch / 4) % $strap_pitch}]
puts [format "PDN: M7 strap pitch %.3f um, offset %.3f um" \
  [ord::dbu_to_microns $strap_pitch] [ord::dbu_to_microns $strap_offset]]

# ----------------------------------------------------------------------------
# Array grid
# ----------------------------------------------------------------------------
# Rails in the strip and channel rows, M5 and M6 straps across them, and M7
# over the whole array. The tiles block M1 to M6, so the lower layers stop
# at their edges. Without the M6 straps pdngen finds no path from the rails
# to M7 in the channels and stops (PDN-0179).
define_pdn_grid -name array -voltage_domains Core
add_pdn_stripe -grid array -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid array -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid array -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid array -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid array -layer M7 -width 0.544 -spacing 0.512 \
  -pitch [ord::dbu_to_microns $strap_pitch] -offset [ord::dbu_to_microns $strap_offset]
add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Tile landings
# ----------------------------------------------------------------------------
# M7 lands on the tile's M6 supply pins.
define_pdn_grid -name tile_landing -macro -cells cgra_tile -voltage_domains Core
add_pdn_connect -grid tile_landing -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_supplies $reports/3_pdn_grid

write_checkpoint $build/3_pdn.odb
