# Slack of the paths through a metal fix's gates at SS and FF, and the delay of each spare gate and its wires,
# at the grade's period that the constraints take from CORE_PERIOD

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
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(CORE_PERIOD)) > 0.001} {
  error "core_clk has a period of $period ps, where CORE_PERIOD is $::env(CORE_PERIOD)"
}

# A grade with a floor on setup slack fails a fixed path below it, at SS.
set floor ""
if {[info exists ::env(SETUP_FLOOR)] && $::env(SETUP_FLOOR) ne ""} {
  set floor [expr {double($::env(SETUP_FLOOR))}]
}
set failures {}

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
      set slack [slack_of $report]
      puts [format "fixed path %s %s %s %.0f ps end %s slack %s" $gate $check $corner $period $end $slack]
      puts [format "spare delay %s %s %s %.0f ps wire in %.1f, cell %.1f, wire out %.1f, together %.1f ps" $gate \
        $check $corner $period $wire_in $cell $wire_out [expr {$wire_in + $cell + $wire_out}]]
      if {$check eq "max" && $floor ne "" && $slack < $floor} {
        lappend failures [format "fixed path %s at %.0f ps: setup slack %s ps at %s, below %+.1f ps" $gate $period \
          $slack $end $floor]
      }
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
    puts [format "start path %s %s %s %.0f ps end %s slack %s" $gate $check $corner $period $end [slack_of $report]]
  }
  close $channel
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
