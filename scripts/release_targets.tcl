# Targets of release 1.4 that sign-off does not measure, at one grade, from the top's cell origins, its flat
# timing and the threshold mix of both levels' final netlists:
# tclsh scripts/release_targets.tcl GRADE ORIGINS FLAT_FUNC_SLOW FLAT_FUNC_FAST VT_BANK VT_TOP

# The 1.0 GHz grade keeps the flat setup reserve of release 1.3, and the 1.1 GHz grade must meet timing.
set flat_setup_limits {1000 44.7 1100 0.0}
set hold_buffers_limit 600
set placed_cells_limit 21100
set flat_hold_limit 0.0
set slvt_share_limit 35.0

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

if {[llength $argv] != 6} {
  fail "give the grade, the top's cell origins, its flat timing at the slow and fast corners, and the\
    threshold mix of the bank's and the top's final netlists"
}
lassign $argv grade origins slow fast bank_mix top_mix
if {![dict exists $flat_setup_limits $grade]} {
  fail "grade '$grade' is neither 1000 nor 1100"
}
set flat_setup_limit [dict get $flat_setup_limits $grade]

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

# SLVT share of the cells that carry logic, the spares and the physical cells aside as the mix counts them
foreach {level path} [list bank $bank_mix top $top_mix] {
  set text [read_file $path]
  foreach {label pattern} {cells {\ncells +(\d+)\n} slvt {\nSLVT cells +(\d+)\n} aside {\nset aside, not counted above +(\d+)\n}} {
    if {![regexp $pattern $text -> value]} {
      fail "no '$label' row in $path"
    }
    set mix($level,$label) $value
  }
  if {$mix($level,cells) == 0} {
    fail "no cells counted in $path"
  }
  set share($level) [expr {100.0 * $mix($level,slvt) / $mix($level,cells)}]
  puts [format "%s: %d SLVT cells of %d, %d physical cells and the spares aside" $level $mix($level,slvt) \
    $mix($level,cells) $mix($level,aside)]
}

puts "grade $grade, spares at the top counted apart: $count(spares)"
set failures {}
set placed [expr {$count(placed) - $count(taps)}]
foreach {name value limit kind} [list "hold buffers at the top" $count(hold) $hold_buffers_limit most \
                                     "top placed cells, spares, taps and end caps aside" $placed $placed_cells_limit most \
                                     "flat setup at the slow corner, ps" $setup $flat_setup_limit least \
                                     "flat hold at the fast corner, ps" $hold $flat_hold_limit least \
                                     "SLVT share of the bank's cells, %" $share(bank) $slvt_share_limit most \
                                     "SLVT share of the top's cells, %" $share(top) $slvt_share_limit most] {
  set met [expr {$kind eq "most" ? $value <= $limit : $value >= $limit}]
  set shown $value
  if {![string is integer -strict $value]} {
    set shown [format %.2f $value]
  }
  puts [format "%s %s: %s, at %s %s" [expr {$met ? "PASS" : "FAIL"}] $name $shown $kind $limit]
  if {!$met} {
    lappend failures $name
  }
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS release targets at grade $grade"
