# ============================================================================
# tile_shift.sdc : cgra_tile scan shift mode constraints
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Shift mode holds scan_en high, so every scan flop captures its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tester drives the 100 MHz shift clock into core_clk.
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Drivers, loads and OCV
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Ports, half the shift period
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
