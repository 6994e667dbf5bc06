# ============================================================================
# scan_swap.tcl : DFFHQN to SDFH scan flop swap
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same
# name, with SE on the scan enable net. SI stays open for the chain stitcher.
# SDFH has only QN, and with SE low it stores and drives exactly what the
# DFFHQN did, so the function is unchanged. A chain through SI inverts at
# every flop. Flops whose names match a pattern in exclude (synchronizer
# stages) keep their plain master. odb can't swap masters whose pin counts
# differ, so each flop is rebuilt.
proc scan_swap {enable_port {exclude {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set kept 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }

    set nets {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $pin $net
      }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  return $count
}
