# ============================================================================
# fanout_tree.tcl : placed buffer trees for high-fanout signal nets
# ============================================================================

# Loads split in two along the longer side of their bounding box, at the
# median, until no group holds more than the limit.
proc fanout_clusters {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [fanout_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fanout_clusters [lrange $sorted $half end] $limit]]
}

proc fanout_region_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# One level of the tree: every group of loads gets a buffer at its centre
# on a net of its own, placed in the region that holds that centre. The new
# buffers' inputs are returned as the next level's loads. A net never takes
# a cell's name, which a Verilog reader refuses.
proc fanout_level {net loads master limit prefix} {
  set block [ord::get_db_block]
  set entries {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend entries [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inputs {}
  set index 0
  foreach cluster [fanout_clusters $entries $limit] {
    set name   ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach entry $cluster {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set group [fanout_region_group $x $y]
    if {$group ne "NULL"} {
      $group addInst $buffer
      move_into_region $buffer [$group getRegion]
    }
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# Builds levels until the driver sees no more than the limit, and returns
# the number of buffers added.
proc fanout_tree {net master limit prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set added 0
  set level 0
  while {[llength $loads] > $limit} {
    set loads [fanout_level $net $loads $master $limit ${prefix}_$level]
    incr added [llength $loads]
    incr level
  }
  return $added
}
