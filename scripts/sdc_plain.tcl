# The written constraints hold only SDC: each command and each bracketed command is one of SDC's, or set,
# list or expr of its Tcl subset, and every variable is set earlier in the file. No condition, loop,
# expansion, namespace or timer-internal command may appear.

set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_input_delay set_output_delay
  set_driving_cell set_load set_input_transition set_timing_derate set_false_path set_max_delay
  set_min_delay set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout set_clock_gating_check set_units set_sense
  set expr list
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers expr list
}

if {[llength $argv] == 0} {
  puts stderr "usage: tclsh sdc_plain.tcl FILE ..."
  exit 2
}
set failures 0
foreach path $argv {
  if {![file readable $path]} {
    puts "FAIL $path: not readable"
    incr failures
    continue
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set faults {}
  set variables {}
  set command ""
  set count 0
  set number 0
  foreach line $lines {
    incr number
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    incr count
    set text [string trim $command]
    set command ""
    if {![regexp {^(\S+)} $text -> name] || $name ni $commands} {
      lappend faults "line $number: [string range $text 0 60]"
      continue
    }
    foreach {pattern reason} {{\{\*\}} "an expansion" {::} "a namespace" {;} "two commands on a line"
                              {\menv\(} "a variable of the environment"} {
      if {[regexp $pattern $text]} {
        lappend faults "line $number: $reason"
      }
    }
    # Braced words are names and patterns, taken literally.
    regsub -all {\{[^{}]*\}} $text {{}} bare
    foreach {- inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$inner ni $queries} {
        lappend faults "line $number: \[$inner"
      }
    }
    foreach {- variable} [regexp -all -inline {\$(\w+)} $bare] {
      if {$variable ni $variables} {
        lappend faults "line $number: \$$variable is not set before"
      }
    }
    if {$name eq "set"} {
      regexp {^set\s+(\w+)} $text -> variable
      lappend variables $variable
    }
  }
  if {$command ne ""} {
    lappend faults "an unfinished command at the end"
  }
  if {$count == 0} {
    lappend faults "no command"
  }
  if {[llength $faults]} {
    incr failures
    puts "FAIL $path: [llength $faults] lines outside plain SDC"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
  } else {
    puts "PASS $path: $count commands, all plain SDC"
  }
}
exit [expr {$failures > 0}]
