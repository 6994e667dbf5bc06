# ============================================================================
# 7_finish.tcl : array filler cells, final database, DEF and netlist
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $build/6_eco.odb

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Fillers carry only the rails, so they go in after routing. Each threshold
# flavour needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies $reports/7_final_grid

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_checkpoint $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
