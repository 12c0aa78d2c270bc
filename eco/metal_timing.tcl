# Slack of the paths through a metal fix's gates at SS and FF, and the delay of each spare gate and its wires

set flow $::env(FLOW)
set corners {slow fast}
source $flow/read_corners.tcl
source $::env(LEVEL_SETTINGS)
if {[info exists ::env(BANK_LEF)]} {
  read_lef $::env(BANK_LEF)
  foreach corner $corners {
    read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# One line a path point: delay, arrival and pin, from a report with input pins.
proc path_points {report} {
  set points {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s} $line -> delay arrival pin]} {
      lappend points [list $pin $delay $arrival]
    }
  }
  return $points
}

proc slack_of {report} {
  if {![regexp {(-?[\d.]+)\s+slack} $report -> slack]} {
    error "no slack in the report:\n$report"
  }
  return $slack
}

proc path_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -fields {input_pins} -digits 1
  return [sta::redirect_string_end]
}

# Trial: the worst path through each spare's output at SS (setup) and FF (hold). The endpoints are kept,
# so that the start layout can be timed to the same ends.
if {[info exists ::env(ALLOCATION)]} {
  set endpoints [open $::env(ENDPOINTS) w]
  set channel [open $::env(ALLOCATION)]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line gate kind spare
    set outputs [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    foreach {check corner} {max slow min fast} {
      set report [path_report -through $outputs -path_delay $check -corner $corner]
      puts $report
      set points [path_points $report]
      set at [lsearch -index 0 -glob $points $spare/*]
      if {$at < 1 || $at + 2 >= [llength $points]} {
        error "no path through $spare at $corner"
      }
      # driver's output, spare input, spare output, next input
      lassign [lrange $points [expr {$at - 1}] [expr {$at + 2}]] driver input output load
      set wire_in [expr {[lindex $input 2] - [lindex $driver 2]}]
      set cell [expr {[lindex $output 2] - [lindex $input 2]}]
      set wire_out [expr {[lindex $load 2] - [lindex $output 2]}]
      set end [lindex [lindex $points end] 0]
      puts [format "fixed path %s %s %s end %s slack %s" $gate $check $corner $end [slack_of $report]]
      puts [format "spare delay %s %s %s wire in %.1f, cell %.1f, wire out %.1f, together %.1f ps" $gate $check \
        $corner $wire_in $cell $wire_out [expr {$wire_in + $cell + $wire_out}]]
      puts $endpoints [list $gate $check $corner $end]
    }
  }
  close $channel
  close $endpoints
}

# Start: the worst path to each of those ends.
if {[info exists ::env(START_ENDPOINTS)]} {
  set channel [open $::env(START_ENDPOINTS)]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line gate check corner end
    set report [path_report -to [get_pins $end] -path_delay $check -corner $corner]
    puts $report
    puts [format "start path %s %s %s end %s slack %s" $gate $check $corner $end [slack_of $report]]
  }
  close $channel
}
