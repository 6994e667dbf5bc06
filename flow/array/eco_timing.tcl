# ============================================================================
# eco_timing.tcl : array slack on the routed ECO, extracted
# ============================================================================

source flow/array/load.tcl
source flow/array/eco_reports.tcl

read_array_views
read_db $build/6_eco.odb
restrict_cells

# This session extracts, so it writes no database.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_eco.spef
}
set ::clock_tree_built 1
read_constraints constraints/array.sdc
bound_scan_enable
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_eco.spef
}

report_corner_slacks $reports/6_eco_routed.txt.partial $::env(ARRAY_ECO_HOLD_MARGIN)
report_hold_endpoints $reports/6_eco_routed_hold.txt FF 10
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $reports/6_eco_routed_hold_paths.txt
file rename -force $reports/6_eco_routed.txt.partial $reports/6_eco_routed.txt
stage_time "extracted timing"
