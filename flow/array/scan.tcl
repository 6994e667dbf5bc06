# ============================================================================
# scan.tcl : array scan segments behind the tile chains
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
# Chain c enters at scan_in[c], runs through tile chain c mod 4 of the four
# tiles in column c / 4, which the RTL links from row 0 to row 3, and then
# through its segment of array flops to scan_out[c]. The segment goes after
# the row 3 tile, so that every tile input keeps the connection that the RTL
# gives it. Buffers that timing-driven placement put between the tile and
# the port are removed with the old connection.
proc scan_connect_tail {chain order tile_iterm buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$out_term getNet]
  set tile     [$tile_iterm getInst]

  # Buffers from the tile pin to the port
  set buffers {}
  set nets {}
  set net $out_net
  for {set depth 0} {1} {incr depth} {
    if {$depth >= 20} {
      error "scan: scan_out\[$chain\] is not driven from [$tile getName]"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan: scan_out\[$chain\] is not driven from [$tile getName]"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "scan: [$net getName] feeds more than the way to scan_out\[$chain\]"
    }
    if {$driver eq $tile_iterm} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      error "scan: [[$driver getInst] getName] on the way to scan_out\[$chain\] is no buffer"
    }
    lappend buffers [$driver getInst]
    set net [$input getNet]
    lappend nets $net
  }

  $tile_iterm disconnect
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set previous [odb::dbNet_create $block scan_chain_${chain}_tile]
  $tile_iterm connect $previous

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

  set out_buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  scan_place_at_pin $out_buffer $out_term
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
    set tile [dict get $tiles 3,[expr {$chain / 4}]]
    set pin  [$tile findITerm "scan_out\[[expr {$chain % 4}]\]"]
    set order [lindex $chains $chain]
    scan_connect_tail $chain $order $pin BUFx2_ASAP7_75t_R
    puts $file [format "%-6d %-11s %8d %12d" $chain core_clk [llength $order] 4]
  }

  set order [lindex [scan_order [dict get $domains stream_clk] 1] 0]
  scan_connect 8 $order "scan_in\[8\]" "scan_out\[8\]" BUFx2_ASAP7_75t_R
  puts $file [format "%-6d %-11s %8d %12d" 8 stream_clk [llength $order] 0]
  close $file
}
