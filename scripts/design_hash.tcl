# ============================================================================
# design_hash.tcl : content hashes of a design database
# ============================================================================
# openroad -no_init -exit scripts/design_hash.tcl with HASH_DB set, or
# source it into a session and call design_hash after any command.

# ----------------------------------------------------------------------------
# Hash parts
# ----------------------------------------------------------------------------
# Files are hashed with md5sum, since the session's Tcl has no digest
# package. Names are sorted, so the hash does not follow database order.
proc hash_file {path} {
  return [lindex [exec md5sum $path] 0]
}

proc hash_lines {path lines {sorted 1}} {
  set file [open $path w]
  puts $file [join [expr {$sorted ? [lsort $lines] : $lines}] "\n"]
  close $file
  return [hash_file $path]
}

proc hash_cells {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [list [hash_lines $path $lines] [llength $lines]]
}

proc hash_nets {path} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend lines [list [$net getName] [$net getSigType] [lsort $pins]]
  }
  return [list [hash_lines $path $lines] [llength $lines]]
}

# Database order of cells, nets and the pins on each net, with ids.
# Commands that walk the database in this order can decide ties
# differently when it changes, even where names and placement are equal.
proc hash_order {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines "[$inst getId] [$inst getName]"
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getId]
    }
    lappend lines "[$net getId] [$net getName] $pins"
  }
  return [hash_lines $path $lines 0]
}

# Guides are written by global_route and by its incremental end. Between
# the two, the router holds the routes in memory only.
proc hash_guides {path} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend lines [list [$net getName] [[$guide getLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [hash_lines $path $lines] [llength $lines]]
}

# ----------------------------------------------------------------------------
# Design hash
# ----------------------------------------------------------------------------
# One line for each call, printed and appended to the log if one is given.
# Scratch files go beside the log. The DEF holds placement, connectivity and
# the routed wires. The .odb file is not hashed, because two writes of the
# same content differ in bytes.
proc design_hash {label {log ""}} {
  set folder [expr {$log eq "" ? [pwd] : [file dirname [file normalize $log]]}]
  set work [file join $folder hash_work.[pid]]
  file mkdir $work
  set start [clock milliseconds]

  lassign [hash_cells  $work/cells.txt]  cells  cell_count
  lassign [hash_nets   $work/nets.txt]   nets   net_count
  lassign [hash_guides $work/guides.txt] guides guide_count
  set order [hash_order $work/order.txt]
  write_def $work/design.def
  set def [hash_file $work/design.def]
  file delete -force $work

  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set line [format "hash cells %s %6d  nets %s %6d  guides %s %7d  order %s  def %s  %5.1f s  %s" \
    $cells $cell_count $nets $net_count $guides $guide_count $order $def $seconds $label]
  puts $line
  if {$log ne ""} {
    set file [open $log a]
    puts $file $line
    close $file
  }
  return $line
}

# ----------------------------------------------------------------------------
# Stand-alone use
# ----------------------------------------------------------------------------
if {[info exists ::env(HASH_DB)]} {
  if {![file readable $::env(HASH_DB)]} {
    error "missing database $::env(HASH_DB)"
  }
  read_db $::env(HASH_DB)
  design_hash [file tail $::env(HASH_DB)] [expr {[info exists ::env(HASH_LOG)] ? $::env(HASH_LOG) : ""}]
}
