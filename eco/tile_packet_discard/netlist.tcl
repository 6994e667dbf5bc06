# ============================================================================
# netlist.tcl : tile exercise on spare cells
# ============================================================================

# discard, held as its complement in the spare flop's QN
eco_gate dropped   nand2 {A cfg_valid B _36076_ Y eco_dropped_n}
eco_gate clear     oai21 {A1 eco_valid_n A2 _35970_ B _36103_ Y eco_clear}
eco_gate discard   flop  {D eco_discard_next QN eco_discard_n}
eco_gate next      aoi21 {A1 eco_discard_n A2 eco_dropped_n B eco_clear Y eco_discard_next}

# Accepted valid and its complement. The unit's inverted valid net takes
# its new driver, and the inverter that drove it feeds the clear term.
eco_gate accept_n  nand2 {A cfg_valid B eco_discard_n Y _36119_}
eco_gate accept    inv   {A _36119_ Y eco_flit_valid}
eco_pin u_config.cell_126/Y eco_valid_n

# The unit's loads of cfg_valid take the accepted valid. The switch keeps
# cfg_valid, so that credits still return.
eco_pin u_config.cell_125/B  eco_flit_valid
eco_pin u_config.cell_137/B  eco_flit_valid
eco_pin u_config.cell_167/B  eco_flit_valid
eco_pin u_config.cell_704/A1 eco_flit_valid
eco_pin u_config.cell_736/B  eco_flit_valid
eco_pin u_config.cell_819/B2 eco_flit_valid
