# ============================================================================
# power_grid.tcl : tile drop and crossbar tracks at one strap pitch
# ============================================================================

source flow/common/openroad.tcl
source flow/tile/power_common.tcl

set run_dir [file normalize $::env(POWER_RUN)]
set pitch   $::env(POWER_PITCH)
set supply  $::env(POWER_SUPPLY)
file mkdir $run_dir

read_cell_views
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid at the pitch
# ----------------------------------------------------------------------------
# The copy's grid is removed and drawn again as flow/tile/4_pdn.tcl draws it,
# with the M5 and M6 pitch, and optionally the strap widths, changed.
set m5_width [expr {[info exists ::env(POWER_M5_WIDTH)] ? $::env(POWER_M5_WIDTH) : 0.12}]
set m6_width [expr {[info exists ::env(POWER_M6_WIDTH)] ? $::env(POWER_M6_WIDTH) : 0.288}]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing 0.072 -pitch $pitch -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing 0.096 -pitch $pitch -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# POWER_CROSSBAR_KEEP=N leaves every Nth strap over the crossbar.
if {[info exists ::env(POWER_CROSSBAR_KEEP)]} {
  thin_straps crossbar $::env(POWER_CROSSBAR_KEEP)
}

# ----------------------------------------------------------------------------
# Straps over the crossbar
# ----------------------------------------------------------------------------
# A track is lost where a minimum-width wire on it would come closer to a
# strap than the layer's spacing. Via stacks from M2 to M5 also take M3 and
# M4 tracks, which are not counted here.
set crossbar [lindex [[$block findRegion crossbar] getBoundaries] 0]
set tracks [dict create]
foreach {layer_name axis} {M5 x M6 y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid  [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    set positions [$grid getGridX]
    set low  [$crossbar xMin]
    set high [$crossbar xMax]
  } else {
    set positions [$grid getGridY]
    set low  [$crossbar yMin]
    set high [$crossbar yMax]
  }

  set straps {}
  foreach net_name {VDD VSS} {
    foreach box [supply_boxes $net_name $layer_name] {
      lassign $box x_min y_min x_max y_max
      if {$x_max <= [$crossbar xMin] || $x_min >= [$crossbar xMax] || $y_max <= [$crossbar yMin] || $y_min >= [$crossbar yMax]} {
        continue
      }
      if {$axis eq "x"} {
        lappend straps [list $x_min $x_max]
      } else {
        lappend straps [list $y_min $y_max]
      }
    }
  }

  set total 0
  set taken 0
  foreach position $positions {
    if {$position < $low || $position > $high} {
      continue
    }
    incr total
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$position > $strap_low - $reach && $position < $strap_high + $reach} {
        incr taken
        break
      }
    }
  }
  dict set tracks $layer_name [list $taken $total]
  puts [format "tracks: %s %d of %d over the crossbar (%.1f%%)" $layer_name $taken $total \
    [expr {100.0 * $taken / max($total, 1)}]]
}

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/tile.sdc
estimate_parasitics -placement
annotate_workload $::env(POWER_SAIF) 943

array set scene_keys {}
set scene    [sta::parse_scene scene_keys]
set power_mw [expr {1000.0 * [lindex [sta::design_power $scene] 3]}]
report_power > $run_dir/power.rpt

# Power density on a 6 by 6 map of the core, in W/mm2
set core  [$block getCoreArea]
set bins  6
set map   [lrepeat [expr {$bins * $bins}] 0.0]
set bin_x [expr {double([$core dx]) / $bins}]
set bin_y [expr {double([$core dy]) / $bins}]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set box  [$inst getBBox]
  set column [expr {min($bins - 1, max(0, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_x)))}]
  set row    [expr {min($bins - 1, max(0, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_y)))}]
  set index  [expr {$row * $bins + $column}]
  lset map $index [expr {[lindex $map $index] + [lindex [sta::instance_power $cell $scene] 3]}]
}
set bin_mm2 [expr {$bin_x * $bin_y / $dbu / $dbu * 1e-6}]
set file [open $run_dir/density.txt w]
puts $file "# Power density in W/mm2, north row first, over a ${bins} by ${bins} map of the core"
for {set row [expr {$bins - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $bins} {incr column} {
    lappend line [format "%5.2f" [expr {[lindex $map [expr {$row * $bins + $column}]] / $bin_mm2}]]
  }
  puts $file [join $line "  "]
}
close $file

# ----------------------------------------------------------------------------
# Drop fed at the M7 landings
# ----------------------------------------------------------------------------
# Each landing is a source on the M6 strap under an M7 strap of the same net.
set drops [dict create]
foreach net_name {VDD VSS} {
  set points [m6_landings $net_name]
  set vsrc [open $run_dir/$net_name.vsrc w]
  foreach point $points {
    lassign $point x y
    puts $vsrc [format "%.3f,%.3f,0.288,%s" $x $y [expr {$net_name eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  set count [llength $points]

  # POWER_FEED=pins feeds the whole length of every M6 strap instead, which
  # leaves out the drop along M6 between landings.
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  if {[info exists ::env(POWER_FEED)] && $::env(POWER_FEED) eq "pins"} {
    analyze_power_grid -net $net_name -source_type FULL \
      -voltage_file $run_dir/$net_name.voltage.csv -error_file $run_dir/$net_name.error.rpt
  } else {
    analyze_power_grid -net $net_name -vsrc $run_dir/$net_name.vsrc \
      -voltage_file $run_dir/$net_name.voltage.csv -error_file $run_dir/$net_name.error.rpt
  }

  set file [open $run_dir/$net_name.voltage.csv]
  gets $file
  set worst 0.0
  set where ""
  set drop_map [lrepeat [expr {$bins * $bins}] 0.0]
  while {[gets $file line] >= 0} {
    lassign [split $line ","] instance terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$x $y"
    }
    set column [expr {min($bins - 1, max(0, int(($x * $dbu - [$core xMin]) / $bin_x)))}]
    set row    [expr {min($bins - 1, max(0, int(($y * $dbu - [$core yMin]) / $bin_y)))}]
    set index  [expr {$row * $bins + $column}]
    lset drop_map $index [expr {max([lindex $drop_map $index], 1000.0 * $drop)}]
  }
  close $file

  set map_file [open $run_dir/$net_name.drop.txt w]
  puts $map_file "# Worst $net_name drop in mV, north row first, over a ${bins} by ${bins} map of the core"
  for {set row [expr {$bins - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $bins} {incr column} {
      lappend line [format "%5.1f" [lindex $drop_map [expr {$row * $bins + $column}]]]
    }
    puts $map_file [join $line "  "]
  }
  close $map_file
  dict set drops $net_name [expr {1000.0 * $worst}]
  puts [format "drop: %s %.2f mV at %s from %d landings" $net_name [expr {1000.0 * $worst}] $where $count]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set worst_mv [expr {max([dict get $drops VDD], [dict get $drops VSS])}]
set file [open $run_dir/summary.tsv w]
set keep [expr {[info exists ::env(POWER_CROSSBAR_KEEP)] ? $::env(POWER_CROSSBAR_KEEP) : 1}]
puts $file [format "%5.2f %5.2f %5.3f %5.3f %7.2f %6.2f %6.2f %5.2f %5.2f %4d %4d %4d %4d" \
  $pitch [expr {$pitch * $keep}] $m5_width $m6_width $power_mw \
  [dict get $drops VDD] [dict get $drops VSS] \
  [expr {100.0 * $worst_mv / 1000.0 / $supply}] [expr {125.0 * $worst_mv / 1000.0 / $supply}] \
  {*}[dict get $tracks M5] {*}[dict get $tracks M6]]
close $file
