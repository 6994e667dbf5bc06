# ============================================================================
# netlist.tcl : one gate with no spare of its kind within reach
# ============================================================================

eco_gate join nand2 {A net_first B net_second Y eco_join}
