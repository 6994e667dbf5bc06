# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl with CHECK_LEVEL set to
# tile or array, and CHECK_DB to a database, or CHECK_DEF to a DEF with
# CHECK_LEFS naming the LEFs beyond the kit's.

set passed 0
set failed 0

proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# The first few names of a list, after a colon, or nothing for an empty one.
proc some {names} {
  if {![llength $names]} {
    return ""
  }
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return ": [join $shown {, }]"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Sizes in um. Utilization bounds are of standard cells over the free core.
set targets [dict create \
  tile [dict create \
    top_layer       M6 \
    supply_layer    M6 \
    scan_chains     4 \
    utilization     {52.0 70.0} \
    tiles           0] \
  array [dict create \
    top_layer       M7 \
    supply_layer    M9 \
    scan_chains     9 \
    utilization     {0.0 60.0} \
    tiles           8 \
    gap_limit       12.0]]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {![info exists ::env(CHECK_LEVEL)] || ![dict exists $targets $::env(CHECK_LEVEL)]} {
  verdict 0 design "CHECK_LEVEL must be tile or array"
  finish
}
set level  $::env(CHECK_LEVEL)
set target [dict get $targets $level]

set loaded [catch {
  if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
  } else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
  }
} message]
if {$loaded || [ord::get_db_block] eq "NULL"} {
  verdict 0 design "no design read: $message"
  finish
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
verdict 1 design "[$block getName], [llength [$block getInsts]] instances, level $level"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc routing_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
set unplaced {}
set unsupplied {}
foreach inst [concat $macros $cells] {
  if {![$inst isPlaced]} {
    lappend unplaced [plain [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unsupplied "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $unplaced]}] placed "[llength $unplaced] unplaced instances[some $unplaced]"
verdict [expr {![llength $unsupplied]}] supplies "[llength $unsupplied] supply pins off their net[some $unsupplied]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Tiles and their blockages are taken out of the core before the share of
# the array's own cells is found.
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
  set box [$inst getBBox]
  set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
}
lassign [dict get $target utilization] low high
if {$free_area <= 0} {
  verdict 0 utilization "no free core area"
} else {
  set share [expr {100.0 * $cell_area / $free_area}]
  verdict [expr {$share >= $low && $share <= $high}] utilization \
    [format "%.1f%% of %.1f um2, target %.0f%% to %.0f%%" $share $free_area $low $high]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell lies outside the core or inside a placement blockage, and every
# member of a region lies inside one of its boxes.
proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# A globally placed cell may overhang the core edge until it is legalized,
# so with CHECK_STAGE set to global its centre is judged instead of its box.
set global_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"}]

set outside {}
set blocked {}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  if {$global_stage} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![inside $core $x $y]} {
      lappend outside [plain [$inst getName]]
    }
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [plain [$inst getName]]
  }
  foreach keepout $blockages {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend blocked [plain [$inst getName]]
      break
    }
  }
}
verdict [expr {![llength $outside]}] keepout_core "[llength $outside] cells outside the core[some $outside]"
verdict [expr {![llength $blocked]}] keepout_blockages "[llength $blocked] cells in [llength $blockages] placement blockages[some $blocked]"

set strays {}
set regions 0
foreach region [$block getRegions] {
  incr regions
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set found 0
      foreach boundary $boxes {
        if {[inside $boundary $x $y]} {
          set found 1
        }
      }
      if {!$found} {
        lappend strays "[plain [$inst getName]] ([$region getName])"
      }
    }
  }
}
verdict [expr {![llength $strays]}] keepout_regions "[llength $strays] cells outside their region, $regions regions[some $strays]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The flow's routing setting, every signal wire and every signal pin stay at
# or below the level's top layer. Supply may go higher only at the array.
set top_layer    [dict get $target top_layer]
set top_level    [routing_level $top_layer]
set supply_level [routing_level [dict get $target supply_layer]]

set setting [$block getMaxRoutingLayer]
if {$setting <= 0} {
  verdict 0 routing_setting "the database holds no routing layer setting"
} else {
  set name [[$tech findRoutingLayer $setting] getName]
  verdict [expr {$setting == $top_level}] routing_setting "signals set to route up to $name, target $top_layer"
}

# The layers of a routed wire, read through the wire decoder, because a
# dbWire has no shape list in Tcl. A via counts on its top layer.
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    dict set layers [$layer getName] $layer
  }
  return [dict values $layers]
}

set high_wires {}
set high_pins {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit  [expr {$supply ? $supply_level : $top_level}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[$layer getRoutingLevel] > $limit} {
        lappend high_wires "[plain [$net getName]] on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend high_wires "[plain [$net getName]] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict [expr {![llength $high_wires]}] routing_wires "[llength $high_wires] nets above their top layer[some $high_wires]"
verdict [expr {![llength $high_pins]}] routing_pins "[llength $high_pins] pins above their top layer[some $high_pins]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Each signal pin lies on the die edge that its interface names, on that
# edge's layer.
proc expected_edge {level name} {
  if {$level eq "tile"} {
    if {[regexp {^mesh_(north|east|south|west)_} $name -> edge]} {
      return $edge
    }
    return south
  }
  if {[string match s_axis_* $name]} {
    return west
  }
  if {[string match m_axis_* $name]} {
    return east
  }
  return south
}

proc pin_edge {box} {
  global die
  set found {}
  if {[$box xMin] <= [$die xMin]} { lappend found west }
  if {[$box xMax] >= [$die xMax]} { lappend found east }
  if {[$box yMin] <= [$die yMin]} { lappend found south }
  if {[$box yMax] >= [$die yMax]} { lappend found north }
  return $found
}

set edge_layers [dict create north M5 south M5 east M4 west M4]
set misplaced {}
set pin_count 0
set pin_place [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set want [expected_edge $level $name]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    lappend misplaced "$name has no shape"
    continue
  }
  set box [lindex $boxes 0]
  dict set pin_place $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$want ni [pin_edge $box]} {
    lappend misplaced "$name not on the $want edge"
  } elseif {[[$box getTechLayer] getName] ne [dict get $edge_layers $want]} {
    lappend misplaced "$name on [[$box getTechLayer] getName], not [dict get $edge_layers $want]"
  }
}
verdict [expr {$pin_count > 0 && ![llength $misplaced]}] pin_sides "[llength $misplaced] of $pin_count signal pins misplaced[some $misplaced]"

# A tile's mesh pin and its partner on the opposite edge line up, so that
# every channel wire between tiles is straight.
if {$level eq "tile"} {
  set pairs {}
  foreach {near far axis} {east west 1 north south 0} {
    for {set bit 0} {$bit < 36} {incr bit} {
      lappend pairs [list "mesh_${near}_flit_out\[$bit\]" "mesh_${far}_flit_in\[$bit\]" $axis]
      lappend pairs [list "mesh_${far}_flit_out\[$bit\]" "mesh_${near}_flit_in\[$bit\]" $axis]
    }
    lappend pairs [list mesh_${near}_valid_out mesh_${far}_valid_in $axis]
    lappend pairs [list mesh_${far}_valid_out mesh_${near}_valid_in $axis]
    lappend pairs [list mesh_${near}_credit_in mesh_${far}_credit_out $axis]
    lappend pairs [list mesh_${far}_credit_in mesh_${near}_credit_out $axis]
  }
  set crooked {}
  foreach pair $pairs {
    lassign $pair first second axis
    if {![dict exists $pin_place $first] || ![dict exists $pin_place $second]} {
      lappend crooked "$first or $second missing"
    } elseif {[lindex [dict get $pin_place $first] $axis] != [lindex [dict get $pin_place $second] $axis]} {
      lappend crooked "$first and $second"
    }
  }
  verdict [expr {![llength $crooked]}] pin_partners "[llength $crooked] of [llength $pairs] mesh pin pairs out of line[some $crooked]"
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set chains  [dict get $target scan_chains]
set missing {}
foreach {name direction} [list scan_en INPUT] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
    lappend missing $name
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {name direction} [list "scan_in\[$chain\]" INPUT "scan_out\[$chain\]" OUTPUT] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
      lappend missing $name
    }
  }
}
set extra {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index] && $index >= $chains} {
    lappend extra [$bterm getName]
  }
}
verdict [expr {![llength $missing] && ![llength $extra]}] scan_ports \
  "$chains chains, [llength $missing] ports missing[some $missing], [llength $extra] extra ports[some $extra]"

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
if {$level eq "array"} {
  set tiles    [dict get $target tiles]
  set rotated  {}
  set loose    {}
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      lappend rotated "[plain [$inst getName]] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose "[plain [$inst getName]] [$inst getPlacementStatus]"
    }
  }
  verdict [expr {[llength $macros] == $tiles}] tile_count "[llength $macros] tiles, target $tiles"
  verdict [expr {![llength $rotated]}] tile_orientation "[llength $rotated] tiles not R0[some $rotated]"
  verdict [expr {![llength $loose]}] tile_status "[llength $loose] tiles not fixed[some $loose]"

  # Each tile outline is under a hard placement blockage.
  set open {}
  foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach keepout $blockages {
      if {[$keepout xMin] <= [$box xMin] && [$keepout yMin] <= [$box yMin] && [$keepout xMax] >= [$box xMax] && [$keepout yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open [plain [$inst getName]]
    }
  }
  verdict [expr {![llength $open]}] tile_blockages "[llength $open] tiles without a placement blockage[some $open]"

  # From each side of each tile, the gap to the next tile or to the core
  # edge, whichever is nearer, is a channel or a strip.
  set limit [dict get $target gap_limit]
  set wide  {}
  set widest 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set gaps [dict create \
      west  [expr {[$box xMin] - [$core xMin]}] \
      east  [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] \
      north [expr {[$core yMax] - [$box yMax]}]]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set next [$other getBBox]
      set rows_overlap [expr {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]}]
      set columns_overlap [expr {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]}]
      if {$rows_overlap && [$next xMin] >= [$box xMax]} {
        dict set gaps east [expr {min([dict get $gaps east], [$next xMin] - [$box xMax])}]
      }
      if {$rows_overlap && [$next xMax] <= [$box xMin]} {
        dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$next xMax])}]
      }
      if {$columns_overlap && [$next yMin] >= [$box yMax]} {
        dict set gaps north [expr {min([dict get $gaps north], [$next yMin] - [$box yMax])}]
      }
      if {$columns_overlap && [$next yMax] <= [$box yMin]} {
        dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$next yMax])}]
      }
    }
    dict for {side gap} $gaps {
      set width [um $gap]
      set widest [expr {max($widest, $width)}]
      if {$width > $limit} {
        lappend wide [format "%s %s %.3f um" [plain [$inst getName]] $side $width]
      }
    }
  }
  verdict [expr {[llength $macros] > 0 && ![llength $wide]}] channel_widths \
    [format "widest %.3f um, limit %.1f um, %d too wide%s" $widest $limit [llength $wide] [some $wide]]
}

finish
