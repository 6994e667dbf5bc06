# ============================================================================
# tile.sdc : cgra_tile flow constraints, scan enable free
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Drivers, loads and OCV
# ----------------------------------------------------------------------------
# Timing views are written with ideal inputs (tile_ideal_inputs set), because
# write_timing_model would count the driver into every arc of the model.
if {![info exists ::tile_ideal_inputs]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Mesh ports
# ----------------------------------------------------------------------------
# The neighbour's port logic and the channel take 613 ps of each cycle. The
# two ends of a link absorb 100 ps of skew between adjacent tiles: the
# output holds its data 90 ps past the mean clock arrival, so an input can
# see it change 10 ps before. The output side takes the larger share because
# its register-to-pin path has about 250 ps of setup room, while the input
# side's credit path is setup-critical.
set mesh_inputs  [get_ports {mesh_*_flit_in[*] mesh_*_valid_in mesh_*_credit_in}]
set mesh_outputs [get_ports {mesh_*_flit_out[*] mesh_*_valid_out mesh_*_credit_out}]

set_input_delay  {*}$outside -max 613 $mesh_inputs
set_input_delay  {*}$outside -min -10 $mesh_inputs
set_output_delay {*}$outside -max 613 $mesh_outputs
set_output_delay {*}$outside -min -90 $mesh_outputs

# ----------------------------------------------------------------------------
# Sideband
# ----------------------------------------------------------------------------
set sideband_inputs  [get_ports {sideband_release sideband_epoch[*]}]
set sideband_outputs [get_ports {sideband_reload_done sideband_live_tags[*] sideband_error}]

set_input_delay  {*}$outside -max 425 $sideband_inputs
set_input_delay  {*}$outside -min 0   $sideband_inputs
set_output_delay {*}$outside -max 425 $sideband_outputs
set_output_delay {*}$outside -min 0   $sideband_outputs

# ----------------------------------------------------------------------------
# Reset and scan, half the period
# ----------------------------------------------------------------------------
# core_rst_n arrives synchronized and registered by the array.
set control_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 471 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 471 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
