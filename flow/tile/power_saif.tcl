# ============================================================================
# power_saif.tcl : flat SAIF and toggle count per tile instance
# ============================================================================

lassign $argv saif_path output_dir from_ns to_ns
if {$saif_path eq "" || $output_dir eq "" || ![string is double -strict $from_ns] || ![string is double -strict $to_ns]} {
  puts stderr "power_saif: give the window SAIF, an output folder and the window's start and end in ns"
  exit 1
}
file mkdir $output_dir

# Verilator starts counting at $dumpvars but keeps the time before it in
# DURATION and T0. Both are set to the window here, and T0 is taken as the
# window less T1.
set window [expr {round(1000.0 * ($to_ns - $from_ns))}]
if {$window <= 0} {
  puts stderr "power_saif: the window from $from_ns to $to_ns ns is empty"
  exit 1
}

# The synthesized tile is flat, and its nets keep the RTL path with dots
# (g_pe[0].u_pe.acc[3]). Nets below a tile instance are written with that
# name under a single instance, so that read_saif finds them in the netlist.
set file    [open $saif_path]
set header  {}
set open    {}
set path    {}
set tile    ""
set depth   0
set toggles [dict create]
set number  0

while {[gets $file line] >= 0} {
  incr number
  set text [string trim $line]

  # Instances, net lists and their ends
  if {[regexp {^\(INSTANCE (\S+)$} $text -> name]} {
    lappend open instance
    lappend path $name
    if {$tile eq "" && $name eq "u_tile"} {
      set tile  [join [lrange $path 2 end] .]
      set depth [llength $path]
      set out [open [file join $output_dir [string map {[ _ ] _ . _} $tile].saif] w]
      puts $out "// Written by flow/tile/power_saif.tcl for $tile"
      puts $out "(SAIFILE"
      puts $out [join $header "\n"]
      puts $out "(INSTANCE cgra_tile"
      puts $out " (NET"
      dict set toggles $tile 0
    }
    continue
  }
  if {$text eq "(NET"} {
    lappend open net
    continue
  }
  if {$text eq ")"} {
    if {[lindex $open end] eq "instance"} {
      if {$tile ne "" && [llength $path] == $depth} {
        puts $out " )\n)\n)"
        close $out
        set tile ""
      }
      set path [lrange $path 0 end-1]
    }
    set open [lrange $open 0 end-1]
    continue
  }

  # Header before the first instance
  if {![llength $open]} {
    if {[regexp {^\(TIMESCALE (.*)\)$} $text -> timescale] && [string map {{ } {}} $timescale] ne "1ps"} {
      puts stderr "power_saif: $saif_path counts in $timescale, expected 1ps"
      exit 1
    }
    if {[regexp {^\(DURATION (\d+)\)$} $text -> duration]} {
      if {$duration < $window} {
        puts stderr "power_saif: $saif_path lasts $duration ps, less than the window of $window ps"
        exit 1
      }
      lappend header "(DURATION $window)"
      continue
    }
    if {[regexp {^\((SAIFVERSION|DIRECTION|DIVIDER|TIMESCALE) } $text]} {
      lappend header $text
    }
    continue
  }

  if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $text -> net low high count]} {
    if {$tile ne ""} {
      set prefix [join [lrange $path $depth end] .]
      if {$prefix ne ""} {
        set prefix [string map {[ \\[ ] \\]} $prefix].
      }
      if {$high > $window} {
        puts stderr "power_saif: line $number of $saif_path is high for longer than the window"
        exit 1
      }
      puts $out "  ($prefix$net (T0 [expr {$window - $high}]) (T1 $high) (TC $count))"
      dict incr toggles $tile $count
    }
    continue
  }
  if {$text ne "" && ![string match "(SAIFILE*" $text] && ![string match "//*" $text]} {
    puts stderr "power_saif: line $number of $saif_path is not understood: $text"
    exit 1
  }
}
close $file

if {[llength $open]} {
  puts stderr "power_saif: $saif_path ends inside [llength $open] open groups"
  exit 1
}
if {[dict size $toggles] != 8} {
  puts stderr "power_saif: found [dict size $toggles] tile instances, expected 8"
  exit 1
}

# Toggle totals, hottest first
set table [open [file join $output_dir toggles.tsv] w]
puts $table "# Written by flow/tile/power_saif.tcl: net toggles per tile in the workload window"
foreach {tile count} [lsort -stride 2 -index 1 -integer -decreasing $toggles] {
  puts $table [format "%-26s %12d" $tile $count]
  puts [format "power_saif: %-26s %12d toggles" $tile $count]
}
close $table
