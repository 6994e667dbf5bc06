# ============================================================================
# 5_cts.tcl : clock trunks, trees and repair at every corner
# ============================================================================

source flow/array/load.tcl
source flow/array/scan.tcl
source flow/common/mirror.tcl

read_array_views
read_db $build/4_place.odb
restrict_cells
read_constraints constraints/array.sdc
bound_scan_enable

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 and
# above, where M5 has 19.
set_wire_rc -clock -layer M5

set block     [ord::get_db_block]
set buffer    [[ord::get_db] findMaster $::env(ARRAY_CLOCK_BUFFER)]
set driver    [[ord::get_db] findMaster $::env(ARRAY_BRANCH_BUFFER)]
set trunk_cells {}

# A buffer centred on x y (dbu), fed from net input, driving a new clock net
# called name. The legalizer moves it onto the rows later. The buffer takes
# a suffix, because a Verilog netlist cannot hold a cell and a net of one
# name.
proc clock_buffer {name master x y input} {
  global block trunk_cells
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_cells $inst
  return $output
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks are moved from the port's net to the tap nets below. Clock gates
# and flops both count as sinks here.
proc port_sinks {name} {
  set sinks {}
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# core_clk trunk
# ----------------------------------------------------------------------------
# The trunk runs up the vertical channel from the core_clk pin, with a
# buffer at each horizontal channel (a junction) and one halfway between.
# Each row's tap leaves its junction through a buffer beside the trunk and
# then passes two padding stages for each junction that the upper rows
# still climb, so that every tile pin sees the same count of buffers and of
# stage-long wires. Padding stages run out along the row's own channel and
# back. The last buffer of each row drives the branch to both tile clock
# pins, which sit at the centre of each tile's south edge.
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_row\\?\[(\d+)\\?\]\.g_col\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> row column]} {
    dict set tiles $row,$column $inst
  }
}

set core_y  [[$block getCoreArea] yMin]
set trunk_x [lindex [port_centre core_clk] 0]
set junction [dict create]
for {set row 0} {$row < 4} {incr row} {
  set tile_y [lindex [[dict get $tiles $row,0] getLocation] 1]
  if {$row == 3} {
    set below $core_y
  } else {
    set next  [dict get $tiles [expr {$row + 1}],0]
    set below [expr {[lindex [$next getLocation] 1] + [[$next getMaster] getHeight]}]
  }
  dict set junction $row [expr {($tile_y + $below) / 2}]
}
set stage [expr {([dict get $junction 0] - [dict get $junction 3]) / 6}]
puts [format "CTS: core_clk trunk at x %.3f um, stage %.3f um" \
  [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $stage]]

set core_sinks [port_sinks core_clk]
set core_port  [[$block findBTerm core_clk] getNet]
foreach iterm $core_sinks {
  $iterm disconnect
}

set trunk [dict create]
dict set trunk 0 [clock_buffer core_clk_root $buffer $trunk_x [dict get $junction 3] $core_port]
for {set step 1} {$step <= 6} {incr step} {
  dict set trunk $step [clock_buffer core_clk_trunk_$step $buffer $trunk_x \
    [expr {[dict get $junction 3] + $step * $stage}] [dict get $trunk [expr {$step - 1}]]]
}

for {set row 0} {$row < 4} {incr row} {
  set y     [dict get $junction $row]
  set pads  [expr {2 * $row}]
  set from  [dict get $trunk [expr {6 - 2 * $row}]]
  set master [expr {$pads ? $buffer : $driver}]
  set net   [clock_buffer core_clk_tap_$row $master $trunk_x $y $from]
  for {set pad 1} {$pad <= $pads} {incr pad} {
    set x      [expr {$pad % 2 ? $trunk_x - $stage : $trunk_x}]
    set master [expr {$pad == $pads ? $driver : $buffer}]
    set net    [clock_buffer core_clk_pad_${row}_$pad $master $x $y $net]
  }
  foreach column {0 1} {
    [[dict get $tiles $row,$column] findITerm core_clk] connect $net
  }
}

# ----------------------------------------------------------------------------
# Strip taps
# ----------------------------------------------------------------------------
# Each clock reaches each strip at one tap, and the tool builds a tree below
# it. The clock gates of a strip hang on a line of their own beside the
# tap, and its free registers behind a longer delay line, because a gated
# register also waits for its gate and the gate's net. Registers on port
# paths get a delay line of their own, and those far from the strip a third.
# The lines are cut or lengthened once the trees are built, to bring their
# registers to the mean arrival of their clock. The gates' line is set by
# the port registers behind the gates, since a strip with few gated
# registers gets a shallow tree below them (the east stream_clk strip's
# gated port registers sat 55 ps before the mean at SS in run A9).
set port_registers [dict create]
foreach name [port_register_names] {
  dict set port_registers $name 1
}
puts "CTS: [dict size $port_registers] registers on port paths"

set lines {}
proc delay_line {name from x y stages} {
  global buffer
  set line [list $from]
  for {set step 1} {$step <= $stages} {incr step} {
    lappend line [clock_buffer ${name}_$step $buffer $x $y [lindex $line end]]
  }
  return $line
}

# The path is the list of nets from the clock's root to the tap. A line
# holds it ahead of its own stages, so that a line can be cut back past the
# tap onto the path, whose buffers it shares and never removes.
proc strip_taps {name clock path x y stages} {
  global buffer lines
  set from      [lindex $path end]
  set gates     [delay_line ${name}_gates $from $x $y 1]
  set registers [delay_line ${name}_delay $from $x $y $stages]
  set ports     [delay_line ${name}_ports $from $x $y $stages]
  set remote    [delay_line ${name}_remote $from $x $y $stages]
  set spares    [delay_line ${name}_spares $from $x $y $stages]
  set shared    [lrange $path 0 end-1]
  set fixed     [llength $path]
  lappend lines [list ${name}_gates gated $clock [concat $shared $gates] $fixed] \
                [list ${name}_delay mean $clock [concat $shared $registers] $fixed] \
                [list ${name}_ports worst $clock [concat $shared $ports] $fixed] \
                [list ${name}_remote worst $clock [concat $shared $remote] $fixed] \
                [list ${name}_spares mean $clock [concat $shared $spares] $fixed]
  return [list [lindex $gates end] [lindex $registers end] [lindex $ports end] [lindex $remote end] $x [lindex $spares end]]
}

# Taps of a strip that get a tree
proc strip_tree_taps {strip} {
  return [concat [lrange $strip 0 3] [lindex $strip 5]]
}

# Port registers more than 20 um from the strip, such as reset
# synchronizers that placement put in a channel, hang on a line of their
# own, because their tree reaches them late and a line moves all of its
# registers together. Spare flops hang on a line of their own too, since
# many stand in the channels up to 170 um from any register: among the
# strip's registers their far branches spread the strip's free registers
# over 240 ps at FF and tripled the hold buffers (spares probe on A16's
# settings).
set line_registers [dict create]
proc hang_sinks {sinks taps} {
  global port_registers line_registers
  lassign $taps gates registers ports remote strip_x spares
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect $gates
      dict lappend line_registers [$gates getName] [$inst getName]
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      $iterm connect $spares
      dict lappend line_registers [$spares getName] [$inst getName]
      continue
    }
    set tap $registers
    if {[dict exists $port_registers [$inst getName]]} {
      set tap [expr {abs([lindex [pin_centre $iterm] 0] - $strip_x) > [ord::microns_to_dbu 20] ? $remote : $ports}]
    }
    $iterm connect $tap
    dict lappend line_registers [$tap getName] [$inst getName]
  }
}

# core_clk reaches the strips from the trunk at the middle junction, which
# lies at the middle of the array, along that horizontal channel. Each way
# passes two stages after a buffer beside the trunk, so that a strip tap is
# as many buffers from the root as a tile pin.
set die_x    [[$block getDieArea] xMax]
set west_x   [expr {[lindex [[dict get $tiles 3,0] getLocation] 0] / 2}]
set east_x   [expr {$die_x - $west_x}]
set middle_y [dict get $junction 1]

set core_west {}
set core_east {}
foreach iterm $core_sinks {
  if {[[$iterm getInst] getMaster] eq [[dict get $tiles 0,0] getMaster]} {
    continue
  }
  lassign [pin_centre $iterm] x
  if {$x < $trunk_x} {
    lappend core_west $iterm
  } else {
    lappend core_east $iterm
  }
}

set taps {}
foreach {side far sinks} [list west $west_x $core_west east $east_x $core_east] {
  set path [list [dict get $trunk 4]]
  lappend path [clock_buffer core_clk_${side}_0 $buffer $trunk_x $middle_y [lindex $path end]]
  for {set step 1} {$step <= 2} {incr step} {
    set x [expr {$trunk_x + $step * ($far - $trunk_x) / 2}]
    lappend path [clock_buffer core_clk_${side}_$step $buffer $x $middle_y [lindex $path end]]
  }
  set strip [strip_taps core_clk_$side core_clk $path $far $middle_y $::env(ARRAY_CORE_REGISTER_DELAY)]
  hang_sinks $sinks $strip
  lappend taps {*}[strip_tree_taps $strip]
}

# ----------------------------------------------------------------------------
# stream_clk spine
# ----------------------------------------------------------------------------
# stream_clk enters at the west end of the south edge. Its root sits in the
# west strip at the south channel and feeds two equal paths of eight
# stages to the middle of each strip, beside the stream FIFOs and port
# registers: east along the south channel and up the east strip, and up
# the west strip and then up and down beside its tap. Each path ends in a
# tap for the tool's tree of that strip.
set spine_y [dict get $junction 3]
set spine   [expr {($east_x - $west_x) / 4}]
set climb   [expr {($middle_y - $spine_y) / 4}]

set stream_sinks [port_sinks stream_clk]
set stream_port  [[$block findBTerm stream_clk] getNet]
foreach iterm $stream_sinks {
  $iterm disconnect
}
set root [clock_buffer stream_clk_root $buffer $west_x $spine_y $stream_port]

set east [list $root [clock_buffer stream_clk_east_0 $buffer $west_x $spine_y $root]]
for {set step 1} {$step <= 8} {incr step} {
  set x [expr {$step <= 4 ? $west_x + $step * $spine : $east_x}]
  set y [expr {$step <= 4 ? $spine_y : $spine_y + ($step - 4) * $climb}]
  lappend east [clock_buffer stream_clk_east_$step $buffer $x $y [lindex $east end]]
}
set west [list $root [clock_buffer stream_clk_west_0 $buffer $west_x $spine_y $root]]
for {set step 1} {$step <= 8} {incr step} {
  set y [expr {$step <= 4 ? $spine_y + $step * $climb : $middle_y - ($step % 2) * $climb}]
  lappend west [clock_buffer stream_clk_west_$step $buffer $west_x $y [lindex $west end]]
}

# The stream chain's lockup latch, where the chain crosses from the west
# strip to the east, hangs on the root. Clocked before the west flop that
# launches into it, it still closes before that flop's bit changes, and it
# opens earlier, which leaves the crossing most of the half period.
set stream_west {}
set stream_east {}
foreach iterm $stream_sinks {
  if {[[$iterm getInst] getName] eq "scan_lockup_8"} {
    $iterm connect $root
    continue
  }
  lassign [pin_centre $iterm] x
  if {$x < $die_x / 2} {
    lappend stream_west $iterm
  } else {
    lappend stream_east $iterm
  }
}
set strip [strip_taps stream_clk_west stream_clk $west $west_x $middle_y $::env(ARRAY_STREAM_REGISTER_DELAY)]
hang_sinks $stream_west $strip
lappend taps {*}[strip_tree_taps $strip]
set strip [strip_taps stream_clk_east stream_clk $east $east_x $middle_y $::env(ARRAY_STREAM_REGISTER_DELAY)]
hang_sinks $stream_east $strip
lappend taps {*}[strip_tree_taps $strip]

# A line without registers is taken out again.
set kept {}
foreach entry $lines {
  lassign $entry name objective clock line fixed
  if {[dict exists $line_registers [[lindex $line end] getName]]} {
    lappend kept $entry
    continue
  }
  set taps [lsearch -all -inline -exact -not $taps [lindex $line end]]
  foreach net [lreverse [lrange $line $fixed end]] {
    set inst [[$net getFirstOutput] getInst]
    set trunk_cells [lsearch -all -inline -exact -not $trunk_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
set lines $kept

# Every net that a trunk or line buffer drives is routed at twice the
# spacing of the layer, at its own width. At twice the width too, the
# router's jogs and via landings on those nets broke the kit's rule that
# wires be rectangles (LEF58_RECTONLY): 594 of the 597 markers after four
# passes of run A7 were on them, on M2 to M6, and they did not fall.
create_ndr -name clock_trunk -spacing *2
foreach inst $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The trunk is legalized and fixed first, so that the tree builder buffers
# only the tap nets and the gated nets behind them. global_connect passes
# over dont_touch cells, so their supplies are joined before.
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]

# A gated net gets a tree only when it is listed. The names go as one
# string, because odb names keep their escapes and a Tcl list would double
# them.
set tree_nets [lmap net $taps {$net getName}]
foreach net $taps {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [$iterm isInputSignal]} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
}
puts "CTS: [llength $trunk_cells] trunk buffers, [llength $tree_nets] nets for the tree builder"


# The tool's dummy loads (416 cells in run A6) are left out. The delay
# lines and the leaf buffers below set the balance instead.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $::env(ARRAY_TREE_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Branch points of the tree that fall over a tile are moved into a channel,
# up to 90 um from their registers, and those leaves reached 175 ps of slew
# at SS. The loads of a tree net are cut into groups wherever they lie
# further apart than reach (dbu) along the net's longer side, and a group
# that lies further than near (dbu, reach unless given) from the driver gets
# a buffer of its own at its middle. The trunk is left alone.
set leaf_buffers 0
proc buffer_far_loads {net reach {near ""}} {
  global core leaf_buffers
  if {$near eq ""} {
    set near $reach
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[pin_centre $iterm] $iterm]
    }
  }
  if {![llength $loads]} {
    return
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set groups {}
  set group {}
  set last {}
  foreach load [lsort -integer -index $axis $loads] {
    if {[llength $last] && [lindex $load $axis] - $last > $reach} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last [lindex $load $axis]
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $near} {
      continue
    }
    set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
    set pins [lmap load $group {get_pins [string map {\\ {}} "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"]}]
    insert_buffer -load_pins $pins -buffer_cell $::env(ARRAY_LEAF_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_leaf_$leaf_buffers -net_name clknet_leaf_far_$leaf_buffers
    incr leaf_buffers
  }
}

set core [$block getCoreArea]
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    buffer_far_loads $net [ord::microns_to_dbu $::env(ARRAY_CLOCK_WIRE)]
  }
}
puts "CTS: $leaf_buffers groups of tree loads buffered at their middle"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_time "clock trees"

# ----------------------------------------------------------------------------
# Delay lines
# ----------------------------------------------------------------------------
# Each line loses or gains whole stages until its registers lie nearest
# the mean arrival of their clock over every corner: the mean of a line of
# free registers, and the worst of a line of port registers, which
# sign-off holds to 5% of the period. The mean moves with a line by its
# share of the clock's registers. A stage's delay is read from the line's
# first buffer at each corner, and each line is measured after the cuts
# before it.
proc line_cut {clock line registers objective moved} {
  global flow_corners
  lassign [::clock_arrival::measure $clock] name pins means
  set share [expr {double($moved) / [dict size $pins]}]

  set first [string map {\\ {}} [[[[lindex $line end] getFirstOutput] getInst] getName]]
  set stage_input  [pin_latency [get_pins $first/A]]
  set stage_output [pin_latency [get_pins $first/Y]]

  set arrivals {}
  foreach register $registers {
    lappend arrivals [pin_latency [get_pins [string map {\\ {}} $register]/CLK]]
  }

  set best {}
  for {set cut -6} {$cut < [llength $line] - 1} {incr cut} {
    set worst 0.0
    foreach corner $flow_corners {
      set shift [expr {-$cut * ([dict get $stage_output $corner] - [dict get $stage_input $corner])}]
      set mean  [expr {[dict get $means $corner] * 1e12 + $share * $shift}]
      set times [lmap arrival $arrivals {expr {[dict get $arrival $corner] + $shift - $mean}}]
      if {$objective eq "mean"} {
        set off [expr {abs([tcl::mathop::+ {*}$times] / [llength $times])}]
      } else {
        set off [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time)}}]]
      }
      set worst [expr {max($worst, $off)}]
    }
    if {![llength $best] || $worst < [lindex $best 1]} {
      set best [list $cut $worst]
    }
  }
  return $best
}

# Only the line's own loads move, because a line cut back onto the path
# shares its last net with the other lines of the strip.
proc cut_line {name line fixed cut loads} {
  global buffer
  set last [lindex $line end]
  if {$cut > 0} {
    set target [lindex $line end-$cut]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $target
    }
    set first [expr {max($fixed, [llength $line] - $cut)}]
    foreach net [lreverse [lrange $line $first end]] {
      set inst [[$net getFirstOutput] getInst]
      unset_dont_touch [get_cells [$inst getName]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    return [lrange $line 0 end-$cut]
  }
  lassign [[[$last getFirstOutput] getInst] getLocation] x y
  for {set step 1} {$step <= -$cut} {incr step} {
    set net [clock_buffer ${name}_[llength $line] $buffer $x $y $last]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lappend line $net
    set last $net
  }
  return $line
}

# Registers clocked through the given clock gates and the tree below them
proc gated_registers {gates} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $gates {
    lappend nets [[[$block findInst $name] findITerm GCLK] getNet]
  }
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A line's registers are the loads of its last net's tree, which keeps the
# last net's name only while the line is unchanged, so they are looked up
# once. A gates' line is measured at the port registers behind its gates
# and moves every register behind them. Without port registers there it
# stays as built.
set file [open $reports/5_cts_delay_lines.txt w]
puts $file [format "%-5s %-22s %-6s %9s %6s %6s %10s" pass line fit registers stages cut off_ps]
set entries {}
foreach entry $lines {
  set registers [dict get $line_registers [[lindex $entry 3 end] getName]]
  set moved     [llength $registers]
  if {[lindex $entry 1] eq "gated"} {
    set behind    [gated_registers $registers]
    set moved     [llength $behind]
    set registers {}
    foreach name $behind {
      if {[dict exists $port_registers $name]} {
        lappend registers $name
      }
    }
    if {![llength $registers]} {
      continue
    }
  }
  set loads {}
  foreach iterm [[lindex $entry 3 end] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lappend entries [list {*}$entry $registers $moved $loads]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  set next {}
  foreach entry $entries {
    lassign $entry name objective clock line fixed registers moved loads
    lassign [line_cut $clock $line $registers $objective $moved] cut off
    puts $file [format "%-5d %-22s %-6s %9d %6d %6d %10.1f" $pass $name $objective [llength $registers] [expr {[llength $line] - $fixed}] $cut $off]
    flush $file
    if {$cut != 0} {
      set line [cut_line $name $line $fixed $cut $loads]
      set fixed [expr {min($fixed, [llength $line])}]
      estimate_parasitics -placement
      set changed 1
    }
    lappend next [list $name $objective $clock $line $fixed $registers $moved $loads]
  }
  set entries $next
  detailed_placement
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}
close $file

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
# A scan step from one flop to the next gets a lockup latch where the next
# flop is clocked more than ARRAY_LOCKUP_SKEW ps after the first at any
# corner, as where a chain passes from a strip's tree to a gated branch or
# to the row registers in the channels. The latch sits beside the first
# flop on the same clock net and releases the bit half a period later, so
# the step needs no hold buffer. Steps through repair buffers are left to
# hold repair. The latch's output net takes a suffix, because a Verilog
# netlist cannot hold a cell and a net of one name.
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
sta::worst_slack_cmd max
set late_steps {}
set steps 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [$driver getInst]
  set launch  [pin_latency [get_pins [string map {\\ {}} [$source getName]]/CLK]]
  set capture [pin_latency [get_pins [string map {\\ {}} [$inst getName]]/CLK]]
  incr steps
  set skew -1e9
  foreach corner $flow_corners {
    set skew [expr {max($skew, [dict get $capture $corner] - [dict get $launch $corner])}]
  }
  if {$skew > $::env(ARRAY_LOCKUP_SKEW)} {
    lappend late_steps [list $source $inst $net]
  }
}

set lockups 0
foreach step $late_steps {
  lassign $step source inst net
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_step_$lockups]
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  [$inst findITerm SI] disconnect
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create $block scan_lockup_step_${lockups}_q]
  [$latch findITerm Q] connect $output
  [$inst findITerm SI] connect $output
  lassign [$source getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr lockups
}
puts "CTS: $lockups lockup latches on $steps scan steps between flops"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to 60 ps of slew at TT, and the global
# routes added about 20 ps to the slowest (run A6). Every tree net with a
# register clock pin over 40 ps there has its loads grouped again at a
# reach of 20 um, so that a lone register far from its tree gets a buffer
# of its own. A net with a single group gets one buffer at its middle.
proc slow_clock_nets {limit} {
  sta::worst_slack_cmd max
  set keys(-corner) TT
  set scenes [sta::parse_scenes_or_all keys]
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}]
    if {$slew > $limit} {
      dict set nets [$iterm getNet] 1
    }
  }
  return [dict keys $nets]
}

set first $leaf_buffers
foreach net [slow_clock_nets 40] {
  set before $leaf_buffers
  buffer_far_loads $net [ord::microns_to_dbu 20]
  if {$leaf_buffers == $before} {
    buffer_far_loads $net [ord::microns_to_dbu 10000] 0
  }
}
puts "CTS: slow clock nets at TT took [expr {$leaf_buffers - $first}] leaf buffers"
detailed_placement
estimate_parasitics -placement

# The mean arrival at the array's registers by clock, strip and gating, at
# every corner, against which the delay lines are set.
proc behind_gate {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc report_register_arrivals {report} {
  sta::worst_slack_cmd max
  set die_x [[[ord::get_db_block] getDieArea] xMax]
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set side [expr {[lindex [[$iterm getInst] getLocation] 0] < $die_x / 2 ? "west" : "east"}]
    set kind [expr {[behind_gate $iterm] ? "gated" : "free"}]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner clock]} {
        set key [list $clock $side $kind $corner]
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $sums $key]} {
          dict set sums $key [list 0 0.0 $time $time]
        }
        lassign [dict get $sums $key] count total low high
        dict set sums $key [list [incr count] [expr {$total + $time}] [expr {min($low, $time)}] [expr {max($high, $time)}]]
      }
    }
    $paths finish
  }
  set file [open $report w]
  puts $file [format "%-11s %-5s %-6s %-6s %6s %8s %8s %8s" clock strip kind corner count mean_ps min_ps max_ps]
  foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] count total low high
    puts $file [format "%-11s %-5s %-6s %-6s %6d %8.1f %8.1f %8.1f" {*}$key $count [expr {$total / $count}] $low $high]
  }
  close $file
}

report_tile_arrivals $reports/5_cts_tile_arrivals_before_repair.txt
report_register_arrivals $reports/5_cts_register_arrivals.txt

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the array's registers once the
# tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints constraints/array.sdc
bound_scan_enable
estimate_parasitics -placement
report_timing_summary $reports/5_cts_timing_before_repair.txt

repair_timing -setup -setup_margin $::env(ARRAY_SETUP_MARGIN) -repair_tns 100
stage_time "setup repair"
# Hold repair alone may use the kit's delay cells (HB*xp67), which the rule
# on fractional sizes keeps from every other step. One of them stands for
# two or three BUFx2 on a scan step. No hold buffer may take a path below
# the setup margin, since three of them on one ingress lane path left it
# at -9.0 ps at SS once routed (run A19).
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ARRAY_CTS_HOLD_MARGIN) -setup_margin $::env(ARRAY_SETUP_MARGIN) \
  -max_buffer_percent $::env(ARRAY_HOLD_BUFFER_PERCENT)
set_dont_use $delay_cells
stage_time "hold repair"
global_connect

detailed_placement
mirror_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_array_constraints $reports/5_cts_check_setup.txt
check_supplies $reports/5_cts_grid

report_tile_arrivals   $reports/5_cts_tile_arrivals.txt
report_port_registers  $reports/5_cts_port_registers.txt
report_clock_slews     $reports/5_cts_clock_slews.txt
report_cells           $reports/5_cts_cells.txt
report_cell_classes    $reports/5_cts_cell_classes.txt
report_timing_summary $reports/5_cts_timing.txt
report_clock_skew > $reports/5_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_cts_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/5_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_cts_hold_ends.txt
report_checks -path_delay min -group_path_count 5 > $reports/5_cts_hold_paths.txt

write_checkpoint $build/5_cts.odb
