# ============================================================================
# tile_func.sdc : functional mode case analysis
# ============================================================================

# Functional mode holds scan_en low, so every flop captures its D input and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
