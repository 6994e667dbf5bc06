# strip.tcl : the routed array database with only its tiles and the own cells
# whose master matches WELLS_KEEP (globs) or that lie in WELLS_BOX (dbu),
# for the lvs wells cases of runs/w1_lvs_wells.rst; WELLS_INVERT=1 keeps
# the others. WELLS_DB, WELLS_LEF and WELLS_OUT name the inputs and output.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(WELLS_LEF)
read_db $::env(WELLS_DB)
set block [ord::get_db_block]
set n 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {$m eq "cgra_tile"} continue
  set keep 0
  foreach g $::env(WELLS_KEEP) { if {[string match $g $m]} { set keep 1 } }
  if {$::env(WELLS_INVERT)} { set keep [expr {!$keep}] }
  if {!$keep && [info exists ::env(WELLS_BOX)]} {
    lassign [$inst getLocation] x y
    lassign $::env(WELLS_BOX) x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set keep 1 }
  }
  if {!$keep} { $inst setDoNotTouch false; odb::dbInst_destroy $inst; incr n }
}
puts "strip: removed $n instances"
file mkdir $::env(WELLS_OUT)
write_def $::env(WELLS_OUT)/wells_top.def
write_db  $::env(WELLS_OUT)/wells_top.odb
