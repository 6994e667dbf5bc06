# ============================================================================
# array.sdc : cgra_array flow constraints, scan enable free
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 943  [get_ports core_clk]
create_clock -name stream_clk -period 1250 [get_ports stream_clk]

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
# AXI4-Stream ingress and egress (stream_clk)
# ----------------------------------------------------------------------------
set stream_outside [at_mean_arrival stream_clk]
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid s_axis_tready}]

set_input_delay  {*}$stream_outside -max 500 $stream_inputs
set_input_delay  {*}$stream_outside -min 0   $stream_inputs
set_output_delay {*}$stream_outside -max 500 $stream_outputs
set_output_delay {*}$stream_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 7 shift in core_clk, chain 8 in stream_clk.
set core_outside [at_mean_arrival core_clk]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set stream_scan_in  [get_ports {scan_in[8]}]
set stream_scan_out [get_ports {scan_out[8]}]

set_input_delay  {*}$core_outside -max 471 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 471 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$stream_outside -max 625 $stream_scan_in
set_input_delay  {*}$stream_outside -min 0   $stream_scan_in
set_output_delay {*}$stream_outside -max 625 $stream_scan_out
set_output_delay {*}$stream_outside -min 0   $stream_scan_out

# scan_en is timed against core_clk alone. Its paths into stream_clk flops
# fall under the core to stream bound below.
set_input_delay {*}$core_outside -max 471 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0   [get_ports scan_en]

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
# Stream to core: the ingress write pointer, in Gray code, and the ingress
# FIFO words, read only behind it, and the egress read pointer. Bound to
# one core period so that a pointer settles before the next capture, and
# drop hold, which has no meaning between asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks stream_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks stream_clk] -to [get_clocks core_clk]

# Core to stream: the egress write pointer and FIFO words, the ingress read
# pointer and the array error flag, bound and freed from hold for the same
# reason.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks stream_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks stream_clk]
