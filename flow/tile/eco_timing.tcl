# ============================================================================
# eco_timing.tcl : tile extracted timing at one corner
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $::env(TIMING_DB)
restrict_cells

set corner  $flow_corners
set reports $tile_dir/reports
set spef    $::env(TIMING_SPEF)
file mkdir $reports

# One corner is loaded, as in sign-off, so that no clock arrival mixes
# corners. The SPEF is read before and after the constraints, as in the
# views.
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/tile.sdc
read_spef $spef

# Setup from scan_en stays out, as in the flow's summaries, because both
# sign-off modes hold scan_en constant.
set_false_path -setup -from [get_ports scan_en]

report_timing_summary $reports/eco_timing_$corner.txt.partial
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -fields {fanout capacitance slew} > $reports/eco_timing_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $reports/eco_timing_${corner}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_timing_${corner}_electrical.txt
file rename -force $reports/eco_timing_$corner.txt.partial $reports/eco_timing_$corner.txt
