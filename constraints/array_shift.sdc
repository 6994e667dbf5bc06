# ============================================================================
# array_shift.sdc : cgra_array scan shift mode constraints
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Shift mode holds scan_en high, so every scan flop captures its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives the 100 MHz shift clock into both clock ports.
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name stream_clk -period 10000 [get_ports stream_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
set core_outside   [at_mean_arrival core_clk]
set stream_outside [at_mean_arrival stream_clk]

set stream_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready scan_in[8]}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid s_axis_tready scan_out[8]}]
set core_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$stream_outside -max 5000 $stream_inputs
set_input_delay  {*}$stream_outside -min 0    $stream_inputs
set_output_delay {*}$stream_outside -max 5000 $stream_outputs
set_output_delay {*}$stream_outside -min 0    $stream_outputs

set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The zero input delays only give each reset a clock for check_setup. They
# count from the clock's edge, not from the mean arrival, because a
# reference pin would add the tree's latency (550 ps at SS) to the bound
# below, which ignores clock latency.
set_input_delay -clock core_clk   0 [get_ports core_rst_n]
set_input_delay -clock stream_clk 0 [get_ports stream_rst_n]

# Both resets assert asynchronously and are released through reset_sync.
# Bound the assertion path to one core period and drop hold, which the
# two-flop release makes meaningless.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n stream_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n stream_rst_n}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Synchronizer first stages are not in any chain. They still capture the
# other domain's Gray pointers and reset release while shifting, whose two
# clock trees are built apart. Bound them as in functional mode and drop hold.
set_max_delay 943 -ignore_clock_latency -from [get_clocks stream_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks stream_clk] -to [get_clocks core_clk]

# Core to stream, bound and freed from hold for the same reason.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks stream_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks stream_clk]
