# Compare the detailed router's memory estimate (flow/memory.tcl) with measured peaks
#
# Usage: tclsh scripts/check_router_memory.tcl FILE.csv
# Each row of FILE (run,instances,peak_gb; peak in GB of 1,000 MB of 2^20 bytes, as the run records give it) passes
# where the estimate is at least the peak, so that the route and ECO stages do not start a route that would not fit, and
# at most 15% above it, so that they do not stop a route that would fit. A file with no row, a line that does not parse
# or a row that misses fails the check.

source [file join [file dirname [info script]] .. flow memory.tcl]
set margin 0.15

if {[llength $argv] != 1} {
  puts "check_router_memory: usage: tclsh scripts/check_router_memory.tcl FILE.csv"
  exit 2
}
set path [lindex $argv 0]
set stream [open $path]
set lines [split [read $stream] "\n"]
close $stream

set rows 0
set failed 0
set header_seen 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {!$header_seen} {
    if {$line ne "run,instances,peak_gb"} {
      puts "FAIL: header is not run,instances,peak_gb: $line"
      exit 1
    }
    set header_seen 1
    continue
  }
  if {![regexp {^(\w+),(\d+),(\d+(?:\.\d+)?)$} $line -> run instances peak]} {
    puts "FAIL: unparsed line: $line"
    incr failed
    continue
  }
  incr rows
  set measured_gib [expr {$peak * 1000.0 / 1024.0}]
  set estimate_gib [router_peak_gb $instances]
  set ratio [expr {$estimate_gib / $measured_gib}]
  if {$estimate_gib < $measured_gib} {
    set verdict "FAIL: the estimate is under the peak"
    incr failed
  } elseif {$ratio > 1.0 + $margin} {
    set verdict [format "FAIL: the estimate is %.0f%% over the peak, more than %.0f%%" [expr {($ratio - 1.0) * 100}] \
      [expr {$margin * 100}]]
    incr failed
  } else {
    set verdict "ok"
  }
  puts [format "run %s: %d instances, peak %.1f GB (%.2f GB of 2^30 bytes), estimate %.2f GB, ratio %.3f: %s" \
    $run $instances $peak $measured_gib $estimate_gib $ratio $verdict]
}
if {!$header_seen || $rows == 0} {
  puts "FAIL: no rows in $path"
  exit 1
}
if {$failed} {
  puts "check_router_memory: FAIL, $failed of $rows rows"
  exit 1
}
puts [format "check_router_memory: ok, %d rows at or under the estimate and within %.0f%% of it" $rows [expr {$margin * 100}]]
