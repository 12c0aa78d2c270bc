#!/usr/bin/env tclsh
# Equivalence of a gate netlist with the RTL of its level

set options [dict merge {gatesyn gatesyn eqcheck eqcheck parameters {} clocks {} constants {} remove {} ignored {} blackbox {} rewire {} threads 4 budget 3600} $argv]
set work [file normalize [dict get $options work]]
set top [dict get $options top]

# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with the inputs one folder below.
file delete -force $work
file mkdir $work/in

# Each step runs a program and stops the script with that program's exit status.
proc run {log args} {
  if {[catch {exec {*}$args >& $log} message details]} {
    set code [lindex [dict get $details -errorcode] 2]
    if {[lindex [dict get $details -errorcode] 0] ne "CHILDSTATUS"} {
      puts stderr "equivalence: [lindex $args 0] did not run: $message"
      exit 5
    }
    return $code
  }
  return 0
}

# reference
set reference [list [dict get $options gatesyn] ref --top $top -o $work/in/ref.v --findings $work/in/ref.findings]
foreach library [dict get $options libraries] {
  lappend reference --lib $library
}
foreach parameter [dict get $options parameters] {
  lappend reference -G $parameter
}
foreach port [dict get $options remove] {
  lappend reference --remove-port $port
}
foreach module [dict get $options blackbox] {
  lappend reference --blackbox $module
}
set code [run $work/reference.log {*}$reference {*}[dict get $options sources]]
if {$code != 0} {
  puts stderr "equivalence: the reference failed ($code), see $work/reference.log"
  exit $code
}

# Where the RTL holds an x (a read past the end of an array, say), any value of the netlist stands for
# it, and the verdict says so.
set channel [open $work/in/ref.findings]
set open_values [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case) }]
close $channel
set golden_x [expr {[llength $open_values] ? "dont_care" : "free"}]
# A caller that has traced every x to a place where it cannot reach a register or an output may ask for
# free, which lets no x stand for any value.
if {[dict exists $options golden_x]} {
  set golden_x [dict get $options golden_x]
}

# candidate, with the removed ports made inner wires
set channel [open [dict get $options netlist]]
set netlist [read $channel]
close $channel
if {![regexp -indices "\\mmodule\\s+${top}\\s*\\((\[^)\]*)\\)" $netlist -> ports]} {
  puts stderr "equivalence: no module $top in [dict get $options netlist]"
  exit 4
}
set names [lmap name [split [string range $netlist {*}$ports] ,] {string trim $name}]
foreach port [dict get $options remove] {
  set found [lsearch -exact $names $port]
  if {$found < 0 || ![regsub -line "^(\\s*)output(\\s+\[^;\]*\\m${port});" $netlist {\1wire\2;} netlist]} {
    puts stderr "equivalence: $port is not an output of [dict get $options netlist]"
    exit 4
  }
  set names [lreplace $names $found $found]
}
set netlist [string replace $netlist {*}$ports [join $names {, }]]

# An instance's pin taken back to the connection that the RTL gives it, for scan stitched into a black box
# (instance, pin, connection).
foreach {instance pin connection} [dict get $options rewire] {
  if {![regexp -indices "\\s${instance}\\s*\\((\[^;\]*)\\);" $netlist -> body]} {
    puts stderr "equivalence: no instance $instance in [dict get $options netlist]"
    exit 4
  }
  set text [string range $netlist {*}$body]
  if {![regsub "\\.${pin}\\((\\{\[^\}\]*\\}|\[^()\]*)\\)" $text ".${pin}(${connection})" text]} {
    puts stderr "equivalence: $instance has no pin $pin"
    exit 4
  }
  set netlist [string replace $netlist {*}$body $text]
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $netlist
close $channel

# hints of the same synthesis run
if {[dict exists $options hints]} {
  file copy [dict get $options hints] $work/in/hints
}

# job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \[[join [dict get $options libraries] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [dict get $options clocks] {, }]\]"
if {[llength [dict get $options clocks]] > 1} {
  # Crossings between the clocks are checked by the crossing rules of sign-off, not here.
  puts $job "control_rule: off"
}
if {[dict size [dict get $options constants]]} {
  puts $job "constants: {[join [lmap {name value} [dict get $options constants] {string cat "$name: $value"}] {, }]}"
}
if {[llength [dict get $options ignored]]} {
  puts $job "ignored_cells: \[[join [dict get $options ignored] {, }]\]"
}
if {[dict exists $options hints]} {
  puts $job "hints: \['in/hints'\]"
}
puts $job "threads: [dict get $options threads]"
puts $job "budget_wall_s: [dict get $options budget]"
puts $job "report_json: report.json"
puts $job "log_file: equivalence.log"
close $job

# check
cd $work
set code [run $work/result.txt [dict get $options eqcheck] --config job.yaml]
set channel [open $work/result.txt]
set verdict "no verdict"
regexp {Verdict: ([^\n]*)} [read $channel] -> verdict
close $channel
puts "[dict get $options netlist]: $verdict"
if {[llength $open_values]} {
  puts "The RTL leaves values open ([join $open_values {, }]); the check took golden_x: $golden_x."
}
exit $code
