# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# Cluster contents: kind, master, count and the tie that holds the inputs.
# The flop's data input is tied, its scan enable joins scan_en and its
# clock the clock net given, and the scan stitcher takes its SI.
set spare_kinds {
  {nand2 NAND2x1_ASAP7_75t_L 2 lo}
  {nor2  NOR2x1_ASAP7_75t_L  2 hi}
  {inv   INVx1_ASAP7_75t_L   2 lo}
  {aoi21 AOI21x1_ASAP7_75t_L 1 lo}
  {oai21 OAI21x1_ASAP7_75t_L 1 hi}
  {buf   BUFx2_ASAP7_75t_L   1 lo}
  {delay HB1xp67_ASAP7_75t_L 1 lo}
  {flop  SDFHx1_ASAP7_75t_L  1 lo}
}
set spare_ties {
  lo TIELOx1_ASAP7_75t_L L
  hi TIEHIx1_ASAP7_75t_L H
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Sites already taken in each row, as {x0 x1} pairs in dbu, from every
# placed cell. Rows are keyed by name and found by their lower edge.
proc spare_taken {} {
  set taken [dict create]
  set by_y  [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict set taken [$row getName] {}
    dict lappend by_y [[$row getBBox] yMin] $row
  }
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $by_y $y]} {
        continue
      }
      foreach row [dict get $by_y $y] {
        set rbox [$row getBBox]
        if {[$box xMin] < [$rbox xMax] && [$box xMax] > [$rbox xMin]} {
          dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $taken
}

# The row that holds the point, or NULL
proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# First free x at or after cursor for a cell of the given width in the
# row, on the row's site grid
proc spare_free_x {row cursor width taken} {
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + int(ceil(double($cursor - $origin) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$origin + int(ceil(double($x1 - $origin) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# A cluster fills two rows from the row at its centre point: the tie cells
# and the two-input gates in the first, the rest in the second. Its cells
# are fixed (FIRM, DEF FIXED) before global placement, so the placer and
# router work around them. The combinational cells and ties are made
# dont_touch afterwards (spare_hold), so that repair neither removes the
# open outputs nor splits the tie nets. The flop stays free, because a
# dont_touch sink stops the tree builder (ODB-0370).
proc spare_cluster {name x y clock_net scan_net taken_var} {
  global spare_kinds spare_ties
  upvar 1 $taken_var taken
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set row [spare_row_at $x $y]
  if {$row eq "NULL"} {
    error "spare cluster $name: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  set height [[$row getSite] getHeight]
  set second [spare_row_at $x [expr {[[$row getBBox] yMin] + $height}]]
  if {$second eq "NULL"} {
    set second [spare_row_at $x [expr {[[$row getBBox] yMin] - 1}]]
  }
  if {$second eq "NULL"} {
    error "spare cluster $name: no second row beside ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }

  # Cells as {instance master tie row}
  set cells {}
  foreach {tie master pin} $spare_ties {
    lappend cells [list spare_${name}_tie_$tie $master "" $row]
  }
  foreach entry $spare_kinds {
    lassign $entry kind master count tie
    for {set index 0} {$index < $count} {incr index} {
      set place [expr {$kind in {nand2 nor2 inv} ? $row : $second}]
      lappend cells [list spare_${name}_${kind}_$index $master $tie $place]
    }
  }

  # Each row's cells are centred on x as far as the free sites allow.
  set widths [dict create]
  foreach cell $cells {
    lassign $cell instance master tie place
    dict incr widths [$place getName] [[$db findMaster $master] getWidth]
  }
  set cursors [dict create]
  dict for {key width} $widths {
    dict set cursors $key [expr {$x - $width / 2}]
  }

  set placed {}
  foreach cell $cells {
    lassign $cell instance master tie place
    set mastr [$db findMaster $master]
    set key   [$place getName]
    set spans [lsort -integer -index 0 [dict get $taken $key]]
    set left  [spare_free_x $place [dict get $cursors $key] [$mastr getWidth] $spans]
    if {$left < 0} {
      error "spare cluster $name: row $key has no free site for $instance"
    }
    set inst [odb::dbInst_create $block $mastr $instance]
    $inst setOrient [$place getOrient]
    $inst setLocation $left [[$place getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken $key [list $left [expr {$left + [$mastr getWidth]}]]
    dict set cursors $key [expr {$left + [$mastr getWidth]}]
    lappend placed $inst
  }

  # Ties and inputs
  set tie_nets [dict create]
  foreach {kind master pin} $spare_ties {
    set inst [$block findInst spare_${name}_tie_$kind]
    set net  [odb::dbNet_create $block spare_${name}_$kind]
    [$inst findITerm $pin] connect $net
    dict set tie_nets $kind $net
  }
  foreach cell $cells {
    lassign $cell instance master tie place
    if {$tie eq ""} {
      continue
    }
    set inst [$block findInst $instance]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $scan_net }
        SI      { }
        default { $iterm connect [dict get $tie_nets $tie] }
      }
    }
  }
  return $placed
}

# Supplies are joined before dont_touch is set, because global_connect
# passes over dont_touch cells. The flop stays free.
proc spare_hold {} {
  global_connect
  foreach inst [spare_insts] {
    if {[string match *_flop_* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# Every spare as instance, master, location (um, lower left) and cluster
proc spare_list {path} {
  set file [open $path w]
  puts $file "instance,master,x_um,y_um,cluster"
  foreach inst [lsort -command spare_compare [spare_insts]] {
    lassign [$inst getLocation] x y
    regexp {^spare_([^_]+)_} [$inst getName] -> cluster
    puts $file [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $cluster]
  }
  close $file
}

proc spare_compare {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc spare_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# ----------------------------------------------------------------------------
# Spare flop clocks
# ----------------------------------------------------------------------------
# Once the logic is placed, each spare flop takes the clock port of its
# nearest register, traced back through clock gates and buffers, so that
# a spare beside stream logic runs on stream_clk. Called before the chains
# are stitched, which group flops by clock.
proc spare_clock_port {iterm} {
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

proc spare_flop_clocks {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [spare_clock_port [$inst findITerm CLK]]
    if {$port ne ""} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $port]
    }
  }
  set moved 0
  foreach inst [spare_insts] {
    if {![string match *_flop_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach register $registers {
      lassign $register rx ry port
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $port]
      }
    }
    set clock [$inst findITerm CLK]
    set port  [lindex $best 1]
    if {$port ne "" && $port ne [spare_clock_port $clock]} {
      $clock disconnect
      $clock connect [[$block findBTerm $port] getNet]
      incr moved
    }
    puts [format "spares: %s on %s, nearest register %.1f um away" [$inst getName] \
      [spare_clock_port $clock] [ord::dbu_to_microns [lindex $best 0]]]
  }
  puts "spares: $moved flops moved to another clock"
}

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------
# Free tracks of the global route (capacity less usage) in the gcells
# within margin (um) of each cluster, per layer: the mean over those gcells
# and the count of gcells with none. A cluster without a single free track
# on any layer stops the stage, and its point must move.
proc spare_tracks {path layers margin} {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "spares: no global route grid"
  }
  set tech  [[ord::get_db] getTech]
  set xs    [$grid getGridX]
  set ys    [$grid getGridY]
  set extra [ord::microns_to_dbu $margin]

  set boxes [dict create]
  foreach inst [spare_insts] {
    regexp {^spare_([^_]+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    if {![dict exists $boxes $cluster]} {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }

  set file [open $path w]
  puts -nonewline $file [format "%-8s %8s %8s" cluster x_um y_um]
  foreach name $layers {
    puts -nonewline $file [format " %9s %6s" ${name}_free ${name}_full]
  }
  puts $file ""
  set blocked {}
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    set first_x [$grid getXIdx [expr {max($x0 - $extra, 0)}]]
    set last_x  [$grid getXIdx [expr {$x1 + $extra}]]
    set first_y [$grid getYIdx [expr {max($y0 - $extra, 0)}]]
    set last_y  [$grid getYIdx [expr {$y1 + $extra}]]
    set last_x  [expr {min($last_x, [llength $xs] - 1)}]
    set last_y  [expr {min($last_y, [llength $ys] - 1)}]
    puts -nonewline $file [format "%-8s %8.2f %8.2f" $cluster \
      [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    set total 0.0
    foreach name $layers {
      set layer [$tech findLayer $name]
      set free  0.0
      set full  0
      set cells 0
      for {set x $first_x} {$x <= $last_x} {incr x} {
        for {set y $first_y} {$y <= $last_y} {incr y} {
          set left [expr {max(0.0, [$grid getCapacity $layer $x $y] - [$grid getUsage $layer $x $y])}]
          set free [expr {$free + $left}]
          if {$left == 0} {
            incr full
          }
          incr cells
        }
      }
      set total [expr {$total + $free}]
      puts -nonewline $file [format " %9.2f %6d" [expr {$free / $cells}] $full]
    }
    puts $file ""
    if {$total == 0} {
      lappend blocked $cluster
    }
  }
  close $file
  if {[llength $blocked]} {
    error "spares: no free track around clusters [join $blocked {, }], see $path"
  }
  puts "spares: free tracks around [dict size $boxes] clusters in $path"
}
