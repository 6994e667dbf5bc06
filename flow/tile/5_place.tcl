# ============================================================================
# 5_place.tcl : tile timing repair and legal placement at SS
# ============================================================================

source flow/common/openroad.tcl
source flow/common/mirror.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/5_global.odb
restrict_cells
read_constraints constraints/tile.sdc

# Setup from scan_en stays out of repair, as in global placement.
set_false_path -setup -from [get_ports scan_en]

set reports $tile_dir/reports

# SLVT is kept for timing repair alone, to hold its share under 35%.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Derates and uncertainty come from the SDC, so repair sees the sign-off
# margins at the slow corner. Cells are legalized once, after repair,
# because legalizing inside the regions takes about four minutes.
unset_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
adopt_cells
stage_time "repair_timing"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
global_connect
detailed_placement
mirror_cells
check_placement -verbose
stage_time "legal placement"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints $reports/5_place_check_setup.txt
check_supplies    $reports/5_place_grid

report_cells          $reports/5_place_cells.txt
report_timing_summary $reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 40 -unique_paths_to_endpoint -format end > $reports/5_place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -fields {fanout capacitance slew} > $reports/5_place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold_paths.txt

write_checkpoint $tile_dir/5_place.odb
