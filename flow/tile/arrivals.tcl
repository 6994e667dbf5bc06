# ============================================================================
# arrivals.tcl : tile clock arrivals by register group and corner
# ============================================================================

# Registers on the paths of a port net, forward for an input and backward
# for an output.
proc port_registers {net forward} {
  set found {}
  set seen  [dict create [$net getId] 1]
  set nets  [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found $inst 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [dict exists $seen [$other_net getId]]} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            dict set seen [$other_net getId] 1
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# Clock arrivals against the mean at each corner, for the gated registers,
# for the registers on each edge's mesh inputs and outputs, which must lie
# within 30 ps of the mean, and for the register that the port budgets
# count from.
proc arrival_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend groups gated "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"
        }
      }
    }
  }
  foreach edge {north east south west} {
    foreach side {in out} {
      set pins {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match mesh_${edge}_*_$side* [$bterm getName]]} {
          foreach inst [port_registers [$bterm getNet] [expr {$side eq "in"}]] {
            lappend pins "[string map {\\ {}} [$inst getName]]/CLK"
          }
        }
      }
      dict set groups "$edge $side" [lsort -unique $pins]
    }
  }
  if {[array exists ::clock_arrival::chosen]} {
    foreach name [array names ::clock_arrival::chosen core_clk,*] {
      dict set groups reference [list [lindex [split $name ,] 1]]
    }
  }
  return $groups
}

proc report_arrivals {report} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set arrivals [get_full_name $pin] $corners
  }
  set groups [arrival_groups]

  set file [open $report w]
  foreach corner [dict keys [lindex [dict values $arrivals] 0]] {
    set total 0.0
    dict for {pin corners} $arrivals {
      set total [expr {$total + [dict get $corners $corner]}]
    }
    set mean [expr {$total / [dict size $arrivals]}]
    puts $file [format "%-3s mean %6.1f ps over %d registers" $corner [expr {$mean * 1e12}] [dict size $arrivals]]
    dict for {group pins} $groups {
      set low  1.0
      set high -1.0
      set sum  0.0
      set outside 0
      set count 0
      foreach pin $pins {
        if {![dict exists $arrivals $pin]} {
          continue
        }
        set offset [expr {[dict get $arrivals $pin $corner] - $mean}]
        set low  [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        set sum  [expr {$sum + $offset}]
        if {abs($offset) > 30e-12} {
          incr outside
        }
        incr count
      }
      if {!$count} {
        puts $file [format "%-3s %-10s     0 registers" $corner $group]
        continue
      }
      puts $file [format "%-3s %-10s %5d registers  %7.1f to %7.1f ps from the mean, %7.1f ps on average  %4d beyond 30 ps" \
        $corner $group $count [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$sum / $count * 1e12}] $outside]
    }
  }
  close $file
}
