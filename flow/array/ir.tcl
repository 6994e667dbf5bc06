# ============================================================================
# ir.tcl : array static drop from the bumps at TT
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $::env(ARRAY_IR_DB)
restrict_cells
read_constraints {constraints/array_func.sdc constraints/array.sdc}

# The kit gives M8 and M9 no resistance, and analyze_power_grid stops on
# them (PSM-0021). They take the value that sign-off uses.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The tile abstract carries no power, so each tile draws the figure that
# config.mk gives. The array's own cells take OpenSTA's vectorless activity
# unless a SAIF of the workload is named.
if {[info exists ::env(ARRAY_IR_SAIF)] && $::env(ARRAY_IR_SAIF) ne ""} {
  read_saif -scope $::env(ARRAY_IR_SCOPE) $::env(ARRAY_IR_SAIF)
}
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_power > $reports/ir_power.txt

set tile_watts [expr {$::env(ARRAY_TILE_POWER_MW) / 1000.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cgra_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
  }
}

# ----------------------------------------------------------------------------
# Drop by net
# ----------------------------------------------------------------------------
# Each net is fed only at its bump pads, through the M9 straps under each.
# analyze_power_grid ties a macro's whole current to one node of its pin,
# so the tile's own node reads far worse than its pins at the M7 landings.
# The layer maps of the GUI's drop view show the landings, and are written
# when the session has a GUI.
set supply  $::env(ARRAY_IR_SUPPLY)
set bumps   [open $build/3_pdn_bumps.txt]
set sources [dict create VDD [open $build/ir_VDD.vsrc w] VSS [open $build/ir_VSS.vsrc w]]
gets $bumps
while {[gets $bumps line] >= 0} {
  lassign $line column row net x y pad
  puts [dict get $sources $net] [format "%s, %s, %s, %s" $x $y $pad [expr {$net eq "VDD" ? $supply : 0.0}]]
}
close $bumps
dict for {net file} $sources {
  close $file
}

set summary [open $reports/ir_summary.txt w]
puts $summary [format "%-4s %-12s %10s %8s" net where drop_mv drop_pct]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $build/ir_$net.vsrc -allow_reuse \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.errors

  set worst [dict create cells 0.0 tiles 0.0]
  set file [open $reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set kind [expr {[string match *u_tile $inst] ? "tiles" : "cells"}]
    dict set worst $kind [expr {max([dict get $worst $kind], abs($volts - ($net eq "VDD" ? $supply : 0.0)))}]
  }
  close $file

  if {[info commands gui::dump_heatmap] ne ""} {
    foreach layer {M6 M7 M8 M9} {
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop GridX 2
      gui::set_heatmap IRDrop GridY 2
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop $reports/ir_${net}_$layer.csv
      set map [open $reports/ir_${net}_$layer.csv]
      gets $map
      set peak 0.0
      while {[gets $map line] >= 0} {
        set peak [expr {max($peak, [lindex [split $line ,] 4] / 1000.0)}]
      }
      close $map
      dict set worst $layer $peak
    }
  }
  dict for {where volts} $worst {
    puts $summary [format "%-4s %-12s %10.2f %8.2f" $net $where [expr {$volts * 1000}] [expr {100 * $volts / $supply}]]
  }
}
close $summary
puts [read [open $reports/ir_summary.txt]]
