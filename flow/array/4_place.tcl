# ============================================================================
# 4_place.tcl : array pins, placement and timing repair at SS
# ============================================================================

source flow/array/load.tcl
source flow/array/scan.tcl
source flow/common/mirror.tcl
source flow/common/spares.tcl

read_array_views
read_db $build/3_spares.odb
restrict_cells
read_constraints constraints/array.sdc
bound_scan_enable

# SLVT is kept for timing repair alone, to hold its share under 35%.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A first placement without pins gives place_pins the cells' positions.
# Stream ports keep to the middle half of their edges beside the FIFOs, the
# resets and scan ports to the south edge.
global_placement -skip_io -density $::env(ARRAY_PLACE_DENSITY)

set height_um   [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set middle_low  [expr {$height_um / 4}]
set middle_high [expr {$height_um * 3 / 4}]

set_io_pin_constraint -pin_names {s_axis_*} -region left:$middle_low-$middle_high
set_io_pin_constraint -pin_names {m_axis_*} -region right:$middle_low-$middle_high
set_io_pin_constraint -pin_names {core_rst_n stream_rst_n scan_en scan_in* scan_out*} -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(ARRAY_PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
spare_flop_clocks
array_scan_stitch $reports/4_place_scan.txt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every output leaves through a buffer of its own, because a port net that
# also feeds the array's logic would carry the outside load into it. Every
# input but the clocks enters through one too, because electrical repair
# leaves a net that a port drives as it is (scan_en reached 5,600 pins on
# one net).
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Synthesis left one tie cell of each kind for the tied tile inputs of
# the whole array. Each load gets its own before repair sees the nets.
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Slew and load keep a fifth of their limits in reserve for the detailed
# routes, which sign-off extracts. The fanout bound exists in the flow
# alone, so that no net that placement left unbuffered reaches setup
# repair with thousands of loads.
set_max_fanout $::env(ARRAY_PLACE_MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
unset_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ARRAY_SETUP_MARGIN) -repair_tns 100
global_connect

detailed_placement
mirror_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_array_constraints $reports/4_place_check_setup.txt
check_supplies    $reports/4_place_grid

report_cells          $reports/4_place_cells.txt
report_cell_classes   $reports/4_place_cell_classes.txt
report_timing_summary $reports/4_place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/4_place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/4_place_hold_paths.txt

write_checkpoint $build/4_place.odb
