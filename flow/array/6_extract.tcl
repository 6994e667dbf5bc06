# ============================================================================
# 6_extract.tcl : extracted parasitics of the routed array
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/6_route.odb
restrict_cells

# extract_parasitics rewrites the wire of every net and drops the router's
# patches, so this session writes the SPEF and never a database.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_route.spef.partial
file rename -force $build/6_route.spef.partial $build/6_route.spef
stage_time "extraction"
