# Flat static IR drop: the top's drop at the banks' power pins plus the bank's own, per rail
package require json

set limit 3.0
# With -names, the reports must be those of the named configurations, so that one grade's bank report is
# never added to another grade's top.
set names {}
if {[lindex $argv 0] eq "-names"} {
  set argv [lassign $argv -> names]
}
lassign $argv bank_report top_report

proc drops {path name} {
  if {![file exists $path]} {
    puts "FAIL flat IR drop: no report at $path"
    exit 1
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {$name ne ""} {
    if {![dict exists $report name]} {
      puts "FAIL flat IR drop: $path names no configuration"
      exit 1
    }
    if {[dict get $report name] ne $name} {
      puts "FAIL flat IR drop: $path is the report of [dict get $report name], not of $name"
      exit 1
    }
  }
  if {![dict exists $report checks ir items]} {
    puts "FAIL flat IR drop: $path has no ir check"
    exit 1
  }
  set result {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} {
      continue
    }
    if {![regexp {^([0-9.]+) %} [dict get $item text] -> percent]} {
      puts "FAIL flat IR drop: unread item $name in $path: [dict get $item text]"
      exit 1
    }
    dict set result $rail $percent
  }
  if {[dict size $result] == 0} {
    puts "FAIL flat IR drop: $path gives no drop per rail"
    exit 1
  }
  return $result
}

if {[llength $names] ni {0 2}} {
  puts "FAIL flat IR drop: -names takes the bank's and the top's configuration names"
  exit 1
}
set bank [drops $bank_report [lindex $names 0]]
set top [drops $top_report [lindex $names 1]]

set failed 0
foreach rail [lsort [dict keys $top]] {
  if {![dict exists $bank $rail]} {
    puts "FAIL $rail: the bank's report has no drop on this rail"
    incr failed
    continue
  }
  set flat [expr {[dict get $top $rail] + [dict get $bank $rail]}]
  set verdict [expr {$flat <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s %s: top %.2f%% + bank %.2f%% = %.2f%% (at most %.1f%%)" $verdict $rail \
    [dict get $top $rail] [dict get $bank $rail] $flat $limit]
}
exit [expr {$failed ? 1 : 0}]
