# ============================================================================
# array_views.tcl : array timing model, parasitics and abstract
# ============================================================================

source flow/array/load.tcl

read_array_views
read_db $::env(VIEW_DB)
restrict_cells

set corner   $flow_corners
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set routed   [expr {$::env(VIEW_PARASITICS) eq "extracted"}]
file mkdir $view_dir $work_dir

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed array is extracted with the kit's rules, and its port budgets
# count from the mean arrival of the built tree. A placed one, which only
# tests the scripts, takes placement estimates and writes no SPEF.
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $view_dir/cgra_array_$corner.spef
  read_spef $view_dir/cgra_array_$corner.spef
  set ::clock_tree_built 1
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model comes from mode func without the driving cell of array.sdc,
# which write_timing_model would count into every input arc, and without
# derates, which the chip applies itself.
set model_sdc [file join $work_dir array_model_$corner.sdc]
set source [open constraints/array.sdc]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped != 1} {
  error "expected one set_driving_cell in constraints/array.sdc, found $dropped"
}

read_constraints [list constraints/array_func.sdc $model_sdc]
unset_timing_derate
if {$routed} {
  read_spef $view_dir/cgra_array_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cgra_array_$corner -cell_name cgra_array $view_dir/cgra_array_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# The array has no supply ports of its own, because the bumps feed its M9
# straps from above. The abstract gets VDD and VSS pins on those straps, so
# that the chip sees where each net lies under its bumps. The database is
# not written back.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
      set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    if {!$straps} {
      error "no M9 strap on $net_name for the abstract's supply pin"
    }
    $pin setPlacementStatus FIRM
    puts "views: $net_name pin on $straps M9 straps"
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/cgra_array.lef
  write_verilog $view_dir/cgra_array.v
}
