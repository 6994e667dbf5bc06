# ============================================================================
# array_func.sdc : functional mode case analysis
# ============================================================================

# Functional mode holds scan_en low, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
