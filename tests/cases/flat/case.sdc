# ============================================================================
# case.sdc : core clock of the small flat array
# ============================================================================
# Times in ps.

create_clock -name core_clk -period 943 [get_ports core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
