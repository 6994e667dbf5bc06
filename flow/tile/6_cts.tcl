# ============================================================================
# 6_cts.tcl : tile scan chains, clock tree and repair
# ============================================================================

source flow/common/openroad.tcl
source flow/common/mirror.tcl
set tile_dir $::env(TILE_DIR)
source flow/common/scan_stitch.tcl

read_cell_views
read_db $tile_dir/5_place.odb
restrict_cells
read_constraints constraints/tile.sdc

# Setup from scan_en is left out of repair, as in placement, because both
# sign-off modes hold scan_en constant.
set_false_path -setup -from [get_ports scan_en]

set reports $tile_dir/reports
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains [scan_order [scan_flops] 4]
set file [open $reports/6_cts_scan.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
  set order [lindex $chains $chain]
  scan_connect $chain $order scan_in\[$chain\] scan_out\[$chain\] BUFx2_ASAP7_75t_R
  puts $file [format "chain %d  %5d flops  first %s  last %s" $chain [llength $order] \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
}
close $file
puts "scan: [join [lmap order $chains {llength $order}] { + }] flops stitched"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The root is the south core_clk pin. Clock wires are estimated on M5, whose
# 19 ohm/um is far nearer the tree's real wiring than the kit's 51 ohm/um.
# SLVT stays out of the tree and is kept for timing repair.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
set_wire_rc -clock -layer M5

# The clock gates drive their registers without buffers. Each gate is
# cloned so that no copy drives more than 22 registers, which keeps the
# clock slew at the registers under 60 ps at TT, and every copy is an LVT
# gate of drive 5 for its shorter enable setup. A copy is placed at the
# middle of its registers, inside the region of its group. Cells left outside
# their region make the legalizer repack the whole region.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_loads  22

proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc place_at_middle {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    move_into_region $inst [[$inst getGroup] getRegion]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies {}
foreach gate $gates {
  $gate swapMaster $gate_master
  lappend copies $gate
  set clock_net [[$gate findITerm GCLK] getNet]
  set sorted {}
  foreach iterm [driven_loads $clock_net] {
    lappend sorted [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 1}]
  set pieces [expr {max(1, int(ceil([llength $sorted] / double($gate_loads))))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * [llength $sorted] / $pieces}]
    set last  [expr {($piece + 1) * [llength $sorted] / $pieces - 1}]
    set part  [lrange $sorted $first $last]
    if {$piece == 0} {
      place_at_middle $gate $part
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$piece"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$clock_net getName]_$piece"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $copy
    }
    place_at_middle $copy $part
    lappend copies $copy
  }
}
puts "clock gates: [llength $gates] gates in [llength $copies] copies of [$gate_master getName]"
set gates $copies

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getId] 1
}

# Every register gets the same number of buffer levels, and leaf clusters
# span at most 20 um. With the default 50 um clusters the edge bands'
# registers hung on long leaf wires: the credit counters' clock carried
# about 75 ps of wire delay at every corner, which put them 36 ps before the
# cell-dominated gated registers at SS and 20 ps after them at FF.
clock_tree_synthesis \
  -clk_nets  core_clk \
  -root_buf  BUFx12_ASAP7_75t_L \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -balance_levels \
  -repair_clock_nets
stage_time "clock tree"

# ----------------------------------------------------------------------------
# Clock gates on the register tree
# ----------------------------------------------------------------------------
# The tree builder hangs the gates on a shallow tree of their own, about
# 180 ps ahead of the registers that launch their enables, so the gating
# checks and every path into a gated register fail by up to 240 ps. Each gate
# is moved instead onto a gate buffer driven from the same net as the nearest
# buffer one level above the register leaves. The gate's clock then arrives
# one gate delay ahead of the register leaves, and its registers arrive with
# them.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set leaf_parents {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getId]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set drives_register 0
  foreach iterm [driven_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set drives_register 1
    }
  }
  if {!$drives_register} {
    continue
  }
  set parent [[[$inst findITerm A] getNet] getFirstOutput]
  if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    dict set leaf_parents [$parent getInst] 1
  }
}
set leaf_parents [dict keys $leaf_parents]
puts "clock gates: [llength $leaf_parents] buffers one level above the register leaves"

# Gates go to their nearest buffer, and each buffer's gates are served by
# gate buffers of at most eight gates each, placed at their middle.
set assigned {}
foreach gate $gates {
  lassign [$gate getLocation] x y
  set nearest {}
  foreach parent $leaf_parents {
    lassign [$parent getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $parent]
    }
  }
  dict lappend assigned [lindex $nearest 1] [list $x $gate]
}

set old_gate_nets {}
set gate_buffers  0
dict for {parent entries} $assigned {
  set sorted [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set pieces [expr {int(ceil([llength $sorted] / 8.0))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * [llength $sorted] / $pieces}]
    set last  [expr {($piece + 1) * [llength $sorted] / $pieces - 1}]
    set buffer [odb::dbInst_create $block [$parent getMaster] clkbuf_gate_$gate_buffers]
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    set net [odb::dbNet_create $block clk_gate_$gate_buffers]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set clocks {}
    foreach gate [lrange $sorted $first $last] {
      set clock [$gate findITerm CLK]
      dict set old_gate_nets [[$clock getNet] getName] 1
      $clock disconnect
      $clock connect $net
      lappend clocks $clock
    }
    place_at_middle $buffer $clocks
    incr gate_buffers
  }
}

# The gates' own tree now drives only dummy loads, and is removed from the
# leaves up.
set removed 0
set nets [dict keys $old_gate_nets]
while {[llength $nets]} {
  set net  [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set live 0
  foreach iterm [driven_loads $net] {
    if {[output_net [$iterm getInst]] ne "NULL"} {
      set live 1
    }
  }
  if {$live || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [driven_loads $net] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set upstream [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    incr removed
    lappend nets [$upstream getName]
  }
}
puts "clock gates: $gate_buffers gate buffers added, $removed cells of the gate tree removed"

# ----------------------------------------------------------------------------
# Tree legalization
# ----------------------------------------------------------------------------
# A tree buffer joins the group whose region holds it, so that the legalizer
# leaves it where the tree builder put it. Regions are closed to cells of no
# group, and a buffer would otherwise be pushed out into the channels.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getId]]} {
    continue
  }
  incr tree_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    set boundary [lindex [$region getBoundaries] 0]
    if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
      move_into_region $inst $region
      break
    }
  }
}
puts "clock tree: $tree_cells new cells"

detailed_placement
stage_time "tree legalization"

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers. The
# exception on scan_en is set again with them.
set ::clock_tree_built 1
read_constraints constraints/tile.sdc
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
source flow/tile/arrivals.tcl

report_arrivals $reports/6_cts_arrivals_before_repair.txt
report_clock_skew > $reports/6_cts_skew_before_repair.txt
report_timing_summary $reports/6_cts_timing_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired with SLVT allowed, hold without it. The session holds SS
# and FF, so that hold is met at both. The hold margin covers the 4 to 6 ps by
# which hold inside a block reads worse in flat timing of the array.
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100
adopt_cells
stage_time "setup repair"

set_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin 6
adopt_cells
unset_dont_use $slvt_cells
stage_time "hold repair"

# Sign-off wants a buffer between each input and the logic it feeds. Inputs
# that reach only buffers (hold buffers, mostly) or registers stay as they
# are, because every cell on a mesh input comes out of its 330 ps. The new
# buffers are kept from the repairs, which would otherwise take them out.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "core_clk"} {
    continue
  }
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL" && ![regexp {^BUF} [[$inst getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set name input_buffer_[$bterm getId]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name
    set_dont_touch [get_cells $name]
    puts "input buffer on [$bterm getName]"
  }
}
adopt_cells

# Hold buffers on the mesh inputs, which carry a -50 ps minimum delay, take
# setup slack from the same ports. A second setup pass sizes those paths and
# keeps every buffer, so that hold stays met.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
adopt_cells
stage_time "second setup repair"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
global_connect
detailed_placement
mirror_cells
check_placement -verbose
stage_time "legal placement"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints $reports/6_cts_check_setup.txt
check_supplies    $reports/6_cts_grid

report_cells          $reports/6_cts_cells.txt
report_timing_summary $reports/6_cts_timing.txt
report_clock_skew > $reports/6_cts_skew.txt
report_arrivals $reports/6_cts_arrivals.txt
report_checks -path_delay max -group_path_count 40 -unique_paths_to_endpoint -format end > $reports/6_cts_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -fields {fanout capacitance slew} > $reports/6_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/6_cts_hold_ends.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_cts_hold_paths.txt

write_checkpoint $tile_dir/6_cts.odb
