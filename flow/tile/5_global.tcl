# ============================================================================
# 5_global.tcl : tile global placement and electrical repair
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)

read_cell_views
read_db $tile_dir/4_spares.odb
restrict_cells
read_constraints constraints/tile.sdc

# scan_en stays free so that shift paths get hold repair, but its setup to
# 8,500 SE pins within one functional cycle is a case that neither sign-off
# mode has, because scan_en is held constant in both. Setup from scan_en is
# left out of placement and repair so that they serve the functional paths.
set_false_path -setup -from [get_ports scan_en]

# SLVT is kept for timing repair alone, to hold its share under 35%.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placer's own buffering is undone after its timing pass, because its
# buffers would join no region, and repair_design buffers afterwards. A
# single timing pass at 30% overflow is made, because each pass costs about
# five minutes at this size.
global_placement -timing_driven -density 0.60 \
  -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow {30}
stage_time "global placement"

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------
# Nets of more than 100 loads (the registered reset and scan_en) are spread
# through placed trees of at most 16 loads a buffer. Left to the electrical
# repair, the reset ended in long wires behind single large buffers, one of
# 69 loads, which broke the slew limit once routed.
source flow/common/fanout_tree.tcl
set block [ord::get_db_block]
set tree_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
  }
  if {$loads > 100 && !$clock} {
    set name    [$net getName]
    set added   [fanout_tree $net $tree_master 16 fanout_[$net getId]]
    puts "fanout tree: $name, $loads loads, $added buffers"
  }
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Slew, capacitance and fanout are repaired here, so that views written
# from this database, as CI does, see buffered nets such as scan_en. A
# fifth of each limit is held back for the change from placement estimates
# to routed wires.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
adopt_cells
global_connect
stage_time "repair_design"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
# The supplies are checked on the grid stage and again after legal
# placement, because cells off their rows touch no rail before that.
set reports $tile_dir/reports

estimate_parasitics -placement
check_constraints $reports/5_global_check_setup.txt
report_timing_summary $reports/5_global_timing.txt

write_checkpoint $tile_dir/5_global.odb
