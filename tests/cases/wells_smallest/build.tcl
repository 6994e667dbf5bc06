# ============================================================================
# build.tcl : database and DEF of the lvs wells smallest case
# ============================================================================
# One cgra_tile instance, no ports and no other cell, in a die 10.8 um
# larger than the tile on each side. WELLS_LEF names the tile LEF and
# WELLS_OUT the output folder; WELLS_X and WELLS_Y move the tile.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(WELLS_LEF)
read_verilog [expr {[info exists ::env(WELLS_NETLIST)] ? $::env(WELLS_NETLIST) : "tests/cases/wells_smallest/wells_top.v"}]
link_design wells_top

set tile   [[ord::get_db] findMaster cgra_tile]
set width  [ord::dbu_to_microns [$tile getWidth]]
set height [ord::dbu_to_microns [$tile getHeight]]
set margin 10.8
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {2 * $width + 3 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {2 * $width + 3 * $margin}] [expr {$height + 2 * $margin}]]
set x [expr {[info exists ::env(WELLS_X)] ? $::env(WELLS_X) : $margin}]
set y [expr {[info exists ::env(WELLS_Y)] ? $::env(WELLS_Y) : $margin}]
place_inst -name u_tile -location [list $x $y] -status FIRM
if {[[ord::get_db_block] findInst u_tile_1] ne "NULL"} {
  place_inst -name u_tile_1 -location [list [expr {$x + 131.328}] $y] -status FIRM
}
puts "wells case: cgra_tile $width x $height um at ($x, $y)"

# With WELLS_TAPS set, the rows around the tile take taps as in the array's
# floorplan stage.
if {[info exists ::env(WELLS_TAPS)]} {
  cut_rows -halo_width_x 0.216 -halo_width_y 0
  set tap [expr {[info exists ::env(WELLS_TAP)] ? $::env(WELLS_TAP) : "TAPCELL_ASAP7_75t_L"}]
  tapcell -distance 25 -tapcell_master $tap -endcap_master $tap
}

# With WELLS_CELL set, one cell of that master sits in the top's first row,
# 5.4 um from the west edge.
if {[info exists ::env(WELLS_CELL)]} {
  set master [[ord::get_db] findMaster $::env(WELLS_CELL)]
  set inst [odb::dbInst_create [ord::get_db_block] $master extra_cell]
  $inst setLocation [ord::microns_to_dbu 5.4] 0
  $inst setPlacementStatus PLACED
}

file mkdir $::env(WELLS_OUT)
write_def $::env(WELLS_OUT)/wells_top.def
write_db  $::env(WELLS_OUT)/wells_top.odb
