# Endpoint by endpoint, the flow's slack on the early group's paths against sign-off's: hold at the fast
# corner and setup at the slow one, functional mode. Arguments: sign-off's output folder, then one or more
# NAME=FILE of scripts/constraint_comparison.tcl. Times in ps.

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh constraint_table.tcl SIGNOFF_FOLDER NAME=FLOW_TSV ..."
  exit 2
}
set folder [lindex $argv 0]
set rows 12

# sign-off's worst slack by endpoint, from its timer's table of facts
proc signoff_slacks {path side check} {
  if {![file readable $path]} {
    error "no sign-off timing table $path"
  }
  set file [open $path]
  set found {}
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side || [lindex $fields 2] ne $check} {
      continue
    }
    lassign [lrange $fields 4 6] slack end start
    if {![string is double -strict $slack] || $end eq ""} {
      error "unparsed line in $path: $line"
    }
    dict set found $end [list [expr {$slack * 1000.0}] $start]
  }
  close $file
  if {[dict size $found] == 0} {
    error "no $check slack in $path"
  }
  return $found
}
set signoff [dict create \
  hold [signoff_slacks $folder/timing/func/FF/sta.tsv min hold] \
  setup [signoff_slacks $folder/timing/func/SS/sta.tsv max setup]]

set sessions {}
set flow {}
foreach argument [lrange $argv 1 end] {
  if {![regexp {^([^=]+)=(.+)$} $argument -> name path]} {
    error "not NAME=FILE: $argument"
  }
  lappend sessions $name
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] kind corner end start slack
    if {$kind ni {hold setup} || ![string is double -strict $slack]} {
      error "unparsed line in $path: $line"
    }
    dict set flow $kind $name $end $slack
  }
  close $file
}

set failures 0
foreach {kind corner} {hold FF setup SS} {
  if {![dict exists $flow $kind]} {
    continue
  }
  puts "$kind at $corner, functional mode, worst slack by endpoint on the early group's paths (ps)"
  set ends {}
  foreach name $sessions {
    if {![dict exists $flow $kind $name]} {
      continue
    }
    set differences {}
    set missing 0
    dict for {end slack} [dict get $flow $kind $name] {
      if {![dict exists $signoff $kind $end]} {
        incr missing
        continue
      }
      dict set ends $end 1
      lappend differences [expr {$slack - [lindex [dict get $signoff $kind $end] 0]}]
    }
    if {$missing > 0} {
      puts "  FAIL $name: $missing endpoints that sign-off does not list"
      incr failures
    }
    set sorted [lsort -real $differences]
    set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
    set worst_flow [tcl::mathfunc::min {*}[dict values [dict get $flow $kind $name]]]
    puts [format "  %-14s %5d endpoints, worst %+7.1f, flow less sign-off: mean %+5.1f, from %+5.1f to %+5.1f" \
      $name [llength $differences] $worst_flow $mean [lindex $sorted 0] [lindex $sorted end]]
  }
  set worst_signoff [tcl::mathfunc::min {*}[lmap end [dict keys $ends] { lindex [dict get $signoff $kind $end] 0 }]]
  puts [format "  %-14s %5d endpoints, worst %+7.1f" sign-off [dict size $ends] $worst_signoff]

  set ranked [lsort -real -index 1 [lmap end [dict keys $ends] { list $end [lindex [dict get $signoff $kind $end] 0] }]]
  set header [format "  %-42s %-22s %9s" endpoint startpoint sign-off]
  foreach name $sessions {
    append header [format " %14s" $name]
  }
  puts $header
  foreach entry [lrange $ranked 0 [expr {$rows - 1}]] {
    lassign $entry end slack
    set start [lindex [dict get $signoff $kind $end] 1]
    set line [format "  %-42s %-22s %+9.1f" [string range $end 0 41] [string range $start 0 21] $slack]
    foreach name $sessions {
      if {[dict exists $flow $kind $name $end]} {
        append line [format " %+14.1f" [dict get $flow $kind $name $end]]
      } else {
        append line [format " %14s" -]
      }
    }
    puts $line
  }
  puts ""
}
exit [expr {$failures > 0}]
