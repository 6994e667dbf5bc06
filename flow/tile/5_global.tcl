# ============================================================================
# 5_global.tcl : tile global placement and electrical repair
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/4_pdn.odb
restrict_cells
read_constraints constraints/tile.sdc

# scan_en stays free so that shift paths get hold repair, but its setup to
# 8,500 SE pins within one functional cycle is a case that neither sign-off
# mode has, because scan_en is held constant in both. Setup from scan_en is
# left out of placement and repair so that they serve the functional paths.
set_false_path -setup -from [get_ports scan_en]

# SLVT is kept for timing repair alone, to hold its share under 35%.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placer's own buffering is undone after its timing pass, because its
# buffers would join no region, and repair_design buffers afterwards. A
# single timing pass at 30% overflow is made, because each pass costs about
# five minutes at this size.
global_placement -timing_driven -density 0.60 \
  -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow {30}
stage_time "global placement"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Slew, capacitance and fanout are repaired here, so that views written
# from this database, as CI does, see buffered nets such as scan_en.
estimate_parasitics -placement
repair_design
adopt_cells
global_connect
stage_time "repair_design"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
# The supplies are checked on the grid stage and again after legal
# placement, because cells off their rows touch no rail before that.
set reports $tile_dir/reports

estimate_parasitics -placement
check_constraints $reports/5_global_check_setup.txt
report_timing_summary $reports/5_global_timing.txt

write_checkpoint $tile_dir/5_global.odb
