#!/usr/bin/env tclsh
# ============================================================================
# ir_sum.tcl : array plus tile IR drop for every tile instance
# ============================================================================
# tclsh scripts/ir_sum.tcl -array DIR -tile DIR -power FILE -named INSTANCE
#   [-supply VOLTS] [-scale FACTOR] [-limit PERCENT] [-pattern GLOB] [-table FILE]

set options [dict create \
  -array   "" \
  -tile    "" \
  -power   "" \
  -named   "" \
  -supply  0.70 \
  -scale   1.25 \
  -limit   3.0 \
  -pattern "*u_tile" \
  -table   ""]

set failures 0
set checked  0
set tile_drops [dict create]

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# A check that can't read its inputs fails, and says why.
proc stop {message} {
  puts "FAIL $message"
  puts "ir_sum: FAIL, the check could not run"
  exit 1
}

proc plain {name} {
  set name [string map {\\ {}} $name]
  regsub {^dut\.} $name {} name
  return $name
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
if {[llength $argv] % 2} {
  stop "arguments come in pairs: $argv"
}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    stop "unknown argument $key"
  }
  dict set options $key $value
}
foreach key {-array -tile -power -named} {
  if {[dict get $options $key] eq ""} {
    stop "argument $key is missing"
  }
}
foreach key {-supply -scale -limit} {
  if {![string is double -strict [dict get $options $key]] || [dict get $options $key] <= 0} {
    stop "$key must be a positive number, not '[dict get $options $key]'"
  }
}
set supply  [dict get $options -supply]
set scale   [dict get $options -scale]
set limit   [dict get $options -limit]
set pattern [dict get $options -pattern]
set named   [plain [dict get $options -named]]

# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------
# Each row is one node of a supply net with its instance and voltage. Rows of
# wire segments carry no instance. Columns are found by their header names,
# so that their order does not matter.
proc read_voltages {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  set header [split [string tolower [lindex $lines 0]] ","]
  set instance_column -1
  set voltage_column  -1
  set index 0
  foreach name $header {
    if {[string match "*instance*" $name]} {
      set instance_column $index
    }
    if {[string match "*voltage*" $name]} {
      set voltage_column $index
    }
    incr index
  }
  if {$instance_column < 0 || $voltage_column < 0} {
    stop "$path has no instance or voltage column in its header '[lindex $lines 0]'"
  }

  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ","]
    if {[llength $fields] != [llength $header]} {
      stop "$path line $number has [llength $fields] fields, the header has [llength $header]"
    }
    set voltage [string trim [lindex $fields $voltage_column]]
    if {![string is double -strict $voltage]} {
      stop "$path line $number has no voltage: '$line'"
    }
    lappend rows [plain [string trim [lindex $fields $instance_column]]] $voltage
  }
  if {![llength $rows]} {
    stop "$path has no rows"
  }
  return $rows
}

# Drop from the rail: VDD sags below the supply, VSS rises above zero.
proc drop_mv {net voltage} {
  global supply
  if {$net eq "VDD"} {
    return [expr {1000.0 * ($supply - $voltage)}]
  }
  return [expr {1000.0 * $voltage}]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set power_path [dict get $options -power]
if {![file readable $power_path]} {
  stop "$power_path is missing"
}
set file [open $power_path]
set power [dict create]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]] || [lindex $line 1] <= 0} {
    close $file
    stop "$power_path line $number is not an instance and a power in mW: '$line'"
  }
  dict set power [plain [lindex $line 0]] [lindex $line 1]
}
close $file
if {![dict exists $power $named]} {
  stop "$power_path has no power for the named instance $named"
}
set named_mw [dict get $power $named]

# ----------------------------------------------------------------------------
# Sum by instance and net
# ----------------------------------------------------------------------------
set limit_mv [expr {10.0 * $limit * $supply}]
puts [format "ir_sum: supply %.3f V, limit %.2f%% (%.2f mV) at %.2f times the workload drop" \
  $supply $limit $limit_mv $scale]
puts [format "ir_sum: tile drop of %s at %.3f mW scales with each instance's power" $named $named_mw]
puts [format "%-4s %-28s %9s %9s %9s %9s %9s %7s" \
  net instance power_mw array_mv tile_mv sum_mv scaled_mv pct]

set own_worst [dict create]
set rows      [dict create]
foreach net {VDD VSS} {
  set tile_worst ""
  foreach {instance voltage} [read_voltages [file join [dict get $options -tile] $net.voltage.csv]] {
    if {$instance eq ""} {
      continue
    }
    set drop [drop_mv $net $voltage]
    if {$tile_worst eq "" || $drop > $tile_worst} {
      set tile_worst $drop
    }
  }
  if {$tile_worst eq ""} {
    stop "the tile's $net voltages name no instance"
  }

  set array_worst [dict create]
  foreach {instance voltage} [read_voltages [file join [dict get $options -array] $net.voltage.csv]] {
    if {![string match $pattern $instance]} {
      set own_mv [drop_mv $net $voltage]
      if {![dict exists $own_worst $net] || $own_mv > [dict get $own_worst $net]} {
        dict set own_worst $net $own_mv
      }
      continue
    }
    set drop [drop_mv $net $voltage]
    if {![dict exists $array_worst $instance] || $drop > [dict get $array_worst $instance]} {
      dict set array_worst $instance $drop
    }
  }

  foreach instance [dict keys $array_worst] {
    if {![dict exists $power $instance]} {
      fail "$net $instance: in the array but without a power in $power_path"
    }
  }

  foreach instance [lsort [dict keys $power]] {
    if {![dict exists $array_worst $instance]} {
      fail "$net $instance: no voltage at its pins in the array"
      continue
    }
    set array_mv [dict get $array_worst $instance]
    set tile_mv  [expr {$tile_worst * [dict get $power $instance] / $named_mw}]
    set sum_mv   [expr {$array_mv + $tile_mv}]
    set total_mv [expr {$scale * $sum_mv}]
    set percent  [expr {100.0 * $total_mv / (1000.0 * $supply)}]
    incr checked
    puts [format "%-4s %-28s %9.3f %9.3f %9.3f %9.3f %9.3f %7.3f" \
      $net $instance [dict get $power $instance] $array_mv $tile_mv $sum_mv $total_mv $percent]
    dict set rows $instance $net [list $array_mv $tile_mv $percent]
    if {$total_mv > $limit_mv} {
      fail [format "%s %s: %.3f mV is %.3f%% of the supply, over %.2f%%" $net $instance $total_mv $percent $limit]
    }
  }
  dict set tile_drops $net $tile_worst
}

# ----------------------------------------------------------------------------
# Table for the grid description
# ----------------------------------------------------------------------------
# One row per instance and both rails at workload power, with the scaled
# sum, and the worst drop at the array's own cells.
set table_path [dict get $options -table]
if {$table_path ne "" && $checked} {
  set table [open $table_path w]
  puts $table "# Written by scripts/ir_sum.tcl: drop at workload power in mV, sum times $scale in % of $supply V"
  puts $table "# array [dict get $options -array], tile [dict get $options -tile], power $power_path"
  puts $table [format "# verdict %s, %d findings over %d instance rails against %.2f%%" \
    [expr {$failures ? "FAIL" : "PASS"}] $failures $checked $limit]
  foreach net {VDD VSS} {
    puts $table [format "# tile %s worst %.3f mV at %.3f mW (%s)" $net [dict get $tile_drops $net] $named_mw $named]
    if {[dict exists $own_worst $net]} {
      puts $table [format "# array %s worst away from the tile pins %.3f mV (%.3f%%)" $net [dict get $own_worst $net] \
        [expr {100.0 * [dict get $own_worst $net] / (1000.0 * $supply)}]]
    }
  }
  puts $table [format "%-26s %9s %9s %9s %8s %9s %9s %8s" \
    instance power_mw vdd_array vdd_tile vdd_pct vss_array vss_tile vss_pct]
  foreach instance [lsort [dict keys $rows]] {
    set line [format "%-26s %9.3f" $instance [dict get $power $instance]]
    foreach net {VDD VSS} {
      if {[dict exists $rows $instance $net]} {
        append line [format " %9.3f %9.3f %8.3f" {*}[dict get $rows $instance $net]]
      } else {
        append line [format " %9s %9s %8s" - - -]
      }
    }
    puts $table $line
  }
  close $table
}

if {!$checked} {
  stop "no instance was checked"
}
if {$failures} {
  puts "ir_sum: FAIL, $failures findings over $checked instance rails"
  exit 1
}
puts "ir_sum: PASS, $checked instance rails within [format %.2f $limit]%"
