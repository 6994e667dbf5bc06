# ============================================================================
# scan.tcl : array scan segments ahead of the tile chains
# ============================================================================

source flow/common/scan_stitch.tcl

# The input port that a pin is driven from, traced back through buffers
# and clock gates, or an empty string.
proc input_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------------
# Chain c enters at scan_in[c], runs through its segment of array flops and
# then through tile chain c mod 4 of the four tiles in column c / 4, which
# the RTL already links from row 0 to row 3 and on to scan_out[c]. The
# segment goes between the port and the row 0 tile. Buffers that timing-
# driven placement put on the way to the tile go with the old connection.
proc scan_connect_segment {chain order tile_iterm buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_term getNet]
  if {[input_source $tile_iterm] ne "scan_in\[$chain\]"} {
    error "scan: [[$tile_iterm getInst] getName]/[[$tile_iterm getMTerm] getName] is not driven from scan_in\[$chain\]"
  }
  set old_net [$tile_iterm getNet]
  $tile_iterm disconnect
  if {$old_net ne $in_net} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_remove_unloaded [$iterm getInst]
      }
    }
  }

  set in_buffer [odb::dbInst_create $block $master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $previous
  scan_place_at_pin $in_buffer $in_term

  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$index]
      $output connect $previous
    }
    incr index
  }
  $tile_iterm connect $previous
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Flops are sorted by their clock port, so that no chain changes clock.
# Synchronizer stages are DFFASRHQN and never in a chain.
proc array_scan_stitch {report} {
  set block [ord::get_db_block]
  set domains [dict create core_clk {} stream_clk {}]
  foreach inst [scan_flops] {
    set source [input_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
      error "scan: [$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
  }

  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> row column]} {
      dict set tiles $row,$column $inst
    }
  }

  set file [open $report w]
  puts $file [format "%-6s %-11s %8s %12s" chain clock flops tile_chains]
  set chains [scan_order [dict get $domains core_clk] 8]
  for {set chain 0} {$chain < 8} {incr chain} {
    set tile [dict get $tiles 0,[expr {$chain / 4}]]
    set pin  [$tile findITerm "scan_in\[[expr {$chain % 4}]\]"]
    set order [lindex $chains $chain]
    scan_connect_segment $chain $order $pin BUFx2_ASAP7_75t_R
    puts $file [format "%-6d %-11s %8d %12d" $chain core_clk [llength $order] 4]
  }

  set order [lindex [scan_order [dict get $domains stream_clk] 1] 0]
  scan_connect 8 $order "scan_in\[8\]" "scan_out\[8\]" BUFx2_ASAP7_75t_R
  puts $file [format "%-6d %-11s %8d %12d" 8 stream_clk [llength $order] 0]
  close $file
}
