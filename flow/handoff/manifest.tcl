#!/usr/bin/env tclsh
# ============================================================================
# manifest.tcl : hand-off files with size, checksum and origin
# ============================================================================

set files       [lassign $argv handoff_dir manifest_path]
set origin_dir  [file join $handoff_dir .origin]

# The commit of the checkout, marked when files differ from it
set commit [exec git rev-parse --short HEAD]
if {[catch {exec git diff --quiet HEAD --}]} {
  append commit "-modified"
}

set rows    {}
set missing 0
foreach name $files {
  set path   [file join $handoff_dir $name]
  set origin [file join $origin_dir $name]
  if {![file isfile $path] || ![file isfile $origin]} {
    puts "manifest: $name is missing or has no origin"
    incr missing
    continue
  }

  set file [open $origin]
  lassign [gets $file] source maker
  close $file

  # Stage of the run: the database or file that the step read, and its date
  set stage [file rootname [file tail $source]]
  set date  [expr {[file exists $source] ? [clock format [file mtime $source] -format "%Y-%m-%dT%H:%MZ" -gmt 1] : "-"}]
  set sum   [string range [lindex [exec sha256sum $path] 0] 0 15]
  lappend rows [list $name [file size $path] $sum $stage $date $source $maker]
}
if {$missing} {
  puts "manifest: FAIL, $missing of [llength $files] files missing"
  exit 1
}

set out [open $manifest_path w]
puts $out "# Hand-off of Imperatriz-CGRA, written by flow/handoff/manifest.tcl"
puts $out "# commit $commit, [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]"
puts $out "# stage: the database or file each one was made from, dated by its last change"
puts $out [format "%-40s %10s %-16s %-12s %-17s %-40s %s" file bytes sha256 stage date source made_by]
foreach row $rows {
  puts $out [format "%-40s %10d %-16s %-12s %-17s %-40s %s" {*}$row]
}
close $out
puts "manifest: [llength $rows] files listed in $manifest_path"
