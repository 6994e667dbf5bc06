# ============================================================================
# 2_floorplan.tcl : tile scan swap, outline, regions and taps
# ============================================================================

source flow/common/openroad.tcl
set tile_dir $::env(TILE_DIR)
source flow/common/scan_swap.tcl

read_cell_views
read_verilog $tile_dir/1_synth.v
link_design cgra_tile
restrict_cells

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped for SDFH"

read_constraints constraints/tile.sdc
check_constraints $tile_dir/reports/2_floorplan_check_setup.txt

# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------
# Each direction's input buffer and output register form an edge band, the
# rest of the switch is the crossbar, and each PE and the configuration unit
# are groups of their own. The tile's own cells join a group later.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc group_of {name} {
  if {[regexp {^u_switch\.g_(input|output)\[(\d)\]\.u_\1\.} $name -> kind index]} {
    return band$index
  }
  if {[string match u_switch.* $name]} {
    return crossbar
  }
  if {[regexp {^g_pe\[(\d)\]\.u_pe\.} $name -> index]} {
    return pe$index
  }
  if {[string match u_config.* $name]} {
    return config
  }
  return top
}

set group_insts {}
set group_area  {}
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set group  [group_of [string map {\\ {}} [$inst getName]]]
  dict lappend group_insts $group $inst
  if {![dict exists $group_area $group]} {
    dict set group_area $group 0.0
  }
  dict set group_area $group [expr {[dict get $group_area $group] + $area}]
  set cell_area [expr {$cell_area + $area}]
}

dict for {group area} $group_area {
  puts [format "group %-10s %6d cells %9.1f um2" $group [llength [dict get $group_insts $group]] $area]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed at RTL freeze: a square core of 219 row pairs
# (118.26 um), which 52% utilization gave for the frozen cells with scan
# flops, because the crossbar is bound by wiring. Sides and margins are whole
# row pairs (0.54 um), which are also whole sites (0.054 um). A later cell
# change moves the starting utilization, never the outline.
set row_pair    0.54
set margin      1.08
set core_pairs  219

set core_side  [expr {$core_pairs * $row_pair}]
set side       [expr {$core_side + 2 * $margin}]
set core_low   $margin
set core_high  [expr {$side - $margin}]
set middle     [expr {$side / 2}]

initialize_floorplan \
  -die_area  [list 0 0 $side $side] \
  -core_area [list $core_low $core_low $core_high $core_high] \
  -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The tile routes on M1 to M6 and leaves M7 and above to the array. The
# setting is kept in the database for every later stage and check.
set_routing_layers -signal M2-M6 -clock M4-M6

puts [format "outline: %.2f um square, core %.2f um, %.1f um2 of cells, %.1f%% utilization" \
  $side $core_side $cell_area [expr {100.0 * $cell_area / ($core_side * $core_side)}]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Sizes are rounded up to row pairs, so every box edge lies on a row edge.
proc pairs {length} {
  global row_pair
  return [expr {ceil($length / $row_pair - 1e-6) * $row_pair}]
}

# Edge bands are centred on the mesh pins and span half the edge. Their depth
# holds the largest band at 55% density.
set band_density 0.55
set band_length  [expr {$core_side / 2}]
set band_low     [expr {$middle - $band_length / 2}]
set band_high    [expr {$middle + $band_length / 2}]
set band_area    0.0
foreach index {0 1 2 3} {
  set band_area [expr {max($band_area, [dict get $group_area band$index])}]
}
set band_depth [pairs [expr {$band_area / $band_density / $band_length}]]

# The crossbar is a square in the centre at 50% density.
set crossbar_half [expr {[pairs [expr {sqrt([dict get $group_area crossbar] / 0.50)}]] / 2}]
set inner_low     [expr {$middle - $crossbar_half}]
set inner_high    [expr {$middle + $crossbar_half}]

# The configuration unit fills the corner west of the south band, beside the
# sideband pins, at 65% density, so that it takes little from PE 2.
set config_width  [expr {$band_low - $core_low}]
set config_height [pairs [expr {[dict get $group_area config] / 0.65 / $config_width}]]
set config_top    [expr {$core_low + $config_height}]

set edge_low  [expr {$core_low + $band_depth}]
set edge_high [expr {$core_high - $band_depth}]

# Boxes as {x0 y0 x1 y1} in microns, per group.
set boxes [dict create \
  band0    [list [list $band_low $edge_high $band_high $core_high]] \
  band1    [list [list $edge_high $band_low $core_high $band_high]] \
  band2    [list [list $band_low $core_low $band_high $edge_low]] \
  band3    [list [list $core_low $band_low $edge_low $band_high]] \
  crossbar [list [list $inner_low $inner_low $inner_high $inner_high]] \
  config   [list [list $core_low $core_low $band_low $config_top]]]

# PEs take the quadrants in reading order (0 north-west, 1 north-east,
# 2 south-west, 3 south-east) as a pinwheel of rectangles around the
# crossbar, so that every PE faces one whole side of it and every region is
# a single box. PE 2 starts above the configuration unit.
set south_floor [expr {max($edge_low, $config_top)}]
dict set boxes pe0 [list [list $edge_low $inner_high $inner_high $edge_high]]
dict set boxes pe1 [list [list $inner_high $inner_low $edge_high $edge_high]]
dict set boxes pe2 [list [list $edge_low $south_floor $inner_low $inner_high]]
dict set boxes pe3 [list [list $inner_low $edge_low $edge_high $inner_low]]

proc microns {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

dict for {group group_boxes} $boxes {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  set capacity 0.0
  foreach box $group_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < $row_pair || $y1 - $y0 < $row_pair} {
      continue
    }
    odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    set capacity [expr {$capacity + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set members [odb::dbGroup_create $region $group]
  foreach inst [dict get $group_insts $group] {
    $members addInst $inst
  }
  puts [format "region %-10s %6.1f%% full over %7.1f um2" $group \
    [expr {100 * [dict get $group_area $group] / $capacity}] $capacity]
}

# ----------------------------------------------------------------------------
# Taps and ties
# ----------------------------------------------------------------------------
# Taps at the kit flow's 25 um distance keep every cell well inside the
# 30 um rule.
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R

repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# The tile's own registers and gates, and the new tie cells, join the group
# of the logic next to them.
adopt_cells 0

write_checkpoint $tile_dir/2_floorplan.odb
