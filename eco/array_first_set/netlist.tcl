# ============================================================================
# netlist.tcl : array exercise on spare cells
# ============================================================================

# array_loaded, held as its complement so that QN is array_loaded
eco_gate busy     nand2 {A _00152_ B _00153_ Y eco_tile_busy}
eco_gate loaded   flop  {D eco_loaded_next QN eco_loaded}
eco_gate next     oai21 {A1 eco_loaded A2 eco_tile_busy B u_controller.rst_n Y eco_loaded_next}

# A release before any tile was busy joins the error register's OR
eco_gate early    nor2  {A _00101_ B eco_loaded Y eco_early}
eco_gate early_n  inv   {A eco_early Y eco_early_n}
eco_gate error    nand2 {A _00104_ B eco_early_n Y eco_error_next}
eco_pin u_controller.cell_54/A eco_error_next
