# ============================================================================
# 8_finish.tcl : tile fill, final database, netlist and SDC
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/7_route.odb
restrict_cells

set reports $tile_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because decap cells added after routing can break
# spacing to the wires already on M1. The placer matches each gap to the
# threshold flavour of its neighbours, so all three are offered.
filler_placement {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose
check_supplies $reports/8_final_grid

write_checkpoint $tile_dir/8_final.odb
write_def $tile_dir/8_final.def
# Fillers and taps carry no logic and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $tile_dir/8_final.v

# ----------------------------------------------------------------------------
# Constraints for the hand-off
# ----------------------------------------------------------------------------
# The written SDC names the register whose clock arrival is nearest the mean
# as the reference of every port budget, so it is taken from the extracted
# layout.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $tile_dir/8_final.spef
read_spef $tile_dir/8_final.spef

set ::clock_tree_built 1
read_constraints constraints/tile.sdc
write_sdc -no_timestamp $tile_dir/8_final.sdc

# Setup from scan_en stays out of the summary, as in repair, because both
# sign-off modes hold scan_en constant.
set_false_path -setup -from [get_ports scan_en]
read_spef $tile_dir/8_final.spef
report_timing_summary $reports/8_final_timing.txt
