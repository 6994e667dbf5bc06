# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 LVT and RVT cells
# ============================================================================

yosys -import
set flow_common [file dirname [file normalize [info script]]]
source $flow_common/libs.tcl

set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
set period_ps $::env(SYNTH_PERIOD_PS)
file mkdir [file dirname $netlist] $reports

# ----------------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------------
# Logic maps to LVT and RVT at the slow corner. LVT comes first, so it gives
# the flops, and SLVT is left to timing repair.
set libs [concat [liberty_files SS LVT] [liberty_files SS RVT]]
foreach lib $libs {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# The clock_gate wrapper is read as a black box and replaced by the kit's ICG.
read_slang --keep-hierarchy --ignore-assertions --blackboxed-module clock_gate --top $top {*}$::env(SYNTH_RTL)
hierarchy -check -top $top
techmap -map $flow_common/clock_gate_map.v t:clock_gate

# ----------------------------------------------------------------------------
# Coarse synthesis, hierarchy kept
# ----------------------------------------------------------------------------
# Every module keeps its boundary through mapping, so that each cell name
# starts with its instance path once the netlist is flattened. Region
# constraints in the floorplan find cells by that path.
synth -top $top -booth -run :fine
setattr -mod -set keep_hierarchy 1 A:top %n

# Synchronizer stages must survive as written, never merged or retimed.
set modules [tee -q -s result.string select -list-mod *]
foreach module {sync_cell reset_sync} {
  if {$module in $modules} {
    setattr -set keep 1 $module/t:*dff*
  }
}

synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
# The kit's full-adder map is left out, because its FAx1 and HAxp5 cells
# form slow carry chains. ABC maps the prefix adders for delay instead.
chformal -remove
yosys rename -wire
opt -purge

dfflibmap -liberty [lindex [liberty_files SS LVT] end] {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay with its AIG scripts, one round of structural choices
# and LUT-based restructuring, then buffers and sizes the netlist against the
# period, driver and load. ABC's default script left the PE's MAC and ALU
# paths about 400 ps slower at 12% fewer cells.
set abc_script [join {
  "&get -n" "&st" "&dch" "&nf"
  "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf" "&put"
  "buffer -c" "topo" "stime -c" "upsize -c" "dnsize -c"
} ";"]

set constraints [file join $reports abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

abc -script +[string map {" " ,} $abc_script] {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
# Mapped cells get public names first, because flatten adds the instance
# path only to public names.
yosys rename -enumerate -pattern cell_% c:$*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args

# Cell count by kind, against the planned placed size
proc count {pattern} {
  return [llength [tee -q -s result.string select -list $::top/t:$pattern]]
}
set total       [count *]
set flops       [count DFF*]
set clock_gates [count ICG*]
set ties        [count TIE*]
set buffers     [expr {[count BUF*] + [count INV*]}]
set file [open $reports/synth_cells.txt w]
puts $file [format "cells           %7d" $total]
puts $file [format "flops           %7d" $flops]
puts $file [format "clock_gates     %7d" $clock_gates]
puts $file [format "buffers_inverters %5d" $buffers]
puts $file [format "ties            %7d" $ties]
puts $file [format "logic           %7d" [expr {$total - $flops - $clock_gates - $buffers - $ties}]]
close $file

write_verilog -noattr -noexpr -nohex -nodec $netlist
