# ============================================================================
# 4_pdn.tcl : tile power grid, M1 to M6
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/power_common.tcl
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
# The straps stand 1.8 um apart, and only every sixth is kept over the
# crossbar, which gives it 10.8 um there. The pitch was derived from the
# placed tile's current map at workload power (doc/power_grid.rst, section
# 3): a plain 10.8 um grid drops 7.3% against the tile's 1% share, and
# the crossbar is the wire-bound region that pays most for each strap.
set strap_pitch 1.8

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
thin_straps crossbar 6

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies $tile_dir/reports/4_pdn_grid

write_checkpoint $tile_dir/4_pdn.odb
