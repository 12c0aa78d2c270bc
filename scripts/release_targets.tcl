# Targets of release 1.3 that sign-off does not measure, from the top's cell origins and its flat timing:
# tclsh scripts/release_targets.tcl ORIGINS FLAT_FUNC_SLOW FLAT_FUNC_FAST

set hold_buffers_limit 600
set placed_cells_limit 20500
set flat_setup_limit 44.7
set flat_hold_limit 0.0

proc fail {message} {
  puts "FAIL release targets: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

if {[llength $argv] != 3} {
  fail "give the top's cell origins and its flat timing at the slow and fast corners"
}
lassign $argv origins slow fast

set text [read_file $origins]
# The placed cells row leaves the spares out, and the spares row must be there to show it.
foreach {label pattern} {hold {\nhold repair +(\d+) } taps {\ntaps and end caps +(\d+) } spares {\nspares +(\d+) }
                         placed {\nplaced cells +(\d+) }} {
  if {![regexp $pattern $text -> value]} {
    fail "no '$label' row in $origins"
  }
  set count($label) $value
}
set setup ""
regexp {worst flat setup slack over every endpoint: ([-+]?[0-9.]+) ps} [read_file $slow] -> setup
set hold ""
regexp {worst flat hold slack over every endpoint: ([-+]?[0-9.]+) ps} [read_file $fast] -> hold
if {$setup eq "" || $hold eq ""} {
  fail "no worst flat slack in $slow or $fast"
}

puts "spares at the top, counted apart: $count(spares)"
set failures {}
set placed [expr {$count(placed) - $count(taps)}]
foreach {name value limit kind} [list "hold buffers at the top" $count(hold) $hold_buffers_limit most \
                                     "top placed cells, spares, taps and end caps aside" $placed $placed_cells_limit most \
                                     "flat setup at the slow corner, ps" $setup $flat_setup_limit least \
                                     "flat hold at the fast corner, ps" $hold $flat_hold_limit least] {
  set met [expr {$kind eq "most" ? $value <= $limit : $value >= $limit}]
  puts [format "%s %s: %s, at %s %s" [expr {$met ? "PASS" : "FAIL"}] $name $value $kind $limit]
  if {!$met} {
    lappend failures $name
  }
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS release targets"
