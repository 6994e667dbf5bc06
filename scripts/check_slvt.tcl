# ============================================================================
# check_slvt.tcl : SLVT share of the standard cells of a level
# ============================================================================
# openroad -no_init -exit scripts/check_slvt.tcl with CHECK_DB set to a
# database, or CHECK_DEF to a DEF with CHECK_LEFS naming extra LEFs.

set limit_pct 35.0

proc finish {code message} {
  puts "check_slvt: $message"
  exit $code
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set loaded [catch {
  if {[info exists ::env(CHECK_DB)]} {
    if {![file readable $::env(CHECK_DB)]} {
      error "missing database $::env(CHECK_DB)"
    }
    read_db $::env(CHECK_DB)
  } else {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}] {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
  }
} message]
if {$loaded || [ord::get_db_block] eq "NULL"} {
  finish 1 "FAIL design: no design read: $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by threshold flavour
# ----------------------------------------------------------------------------
# Taps, fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER) and
# hardened blocks are left out. Every other cell must carry a flavour suffix,
# because a cell that can't be sorted would hide in neither count.
set counts   [dict create L 0 R 0 SL 0]
set excluded 0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr excluded
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "%-14s %8s %8s %8s %8s %8s %8s" design cells LVT RVT SLVT slvt_pct excluded]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
puts [format "%-14s %8d %8d %8d %8d %8.1f %8d" [$block getName] $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $excluded]

if {[llength $unknown]} {
  finish 1 "FAIL slvt: [llength $unknown] cells of no known flavour, first [lsort -unique [lrange $unknown 0 4]]"
}
if {!$cells} {
  finish 1 "FAIL slvt: no standard cells found"
}
if {$share > $limit_pct} {
  finish 1 [format "FAIL slvt: %.1f%% of %d cells are SLVT, limit %.0f%%" $share $cells $limit_pct]
}
finish 0 [format "PASS slvt: %.1f%% of %d cells are SLVT, limit %.0f%%" $share $cells $limit_pct]
