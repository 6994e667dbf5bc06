# ============================================================================
# 4_pdn.tcl : tile power grid, M1 to M6
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/3_pins.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 straps run north-south and M6 straps
# east-west, and the M6 straps are the tile's VDD and VSS pins, where the
# array's M7 straps land. M7 and above belong to the array.
#
# The first strap pitch is 10.8 um on both layers, twice the kit's reference
# grid. A strap pair then takes about 3% of the M5 tracks and 7% of the M6
# tracks over the crossbar instead of twice that, while no rail runs more
# than 5.4 um to a strap. The pitch is to be settled against the tile's IR
# budget once the placed current map is known.
set strap_pitch 10.8

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies $tile_dir/reports/4_pdn_grid

write_checkpoint $tile_dir/4_pdn.odb
