# Outline and pins of a DEF, one line each, in the order of the pins along each edge:
# tclsh scripts/pin_list.tcl FILE.def

proc fail {message} {
  puts "FAIL pin list: $message"
  exit 1
}

if {[llength $argv] != 1 || ![file readable [lindex $argv 0]]} {
  fail "give one readable DEF"
}
set file [open [lindex $argv 0]]
set text [read $file]
close $file

if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
  fail "no DIEAREA"
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
  fail "no PINS section"
}

# Each pin: name, direction, use, and its shapes as layer, box and place
set pins {}
foreach entry [lrange [split [regsub -all {\n\s*- } $section "\x01"] "\x01"] 1 end] {
  if {![regexp {^(\S+) \+ NET \S+.*?\+ DIRECTION (\S+)(?: \+ USE (\S+))?} $entry -> name direction use]} {
    fail "unread pin entry: [string range $entry 0 60]"
  }
  set shapes {}
  foreach {-> layer bx0 by0 bx1 by1 status x y orient} [regexp -all -inline \
      {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry] {
    lappend shapes [list $layer $bx0 $by0 $bx1 $by1 $x $y $orient]
  }
  if {![llength $shapes]} {
    fail "pin $name has no placed shape"
  }
  lappend pins [list $name $direction [expr {$use eq "" ? "SIGNAL" : $use}] [lsort $shapes]]
}
if {[llength $pins] != $count} {
  fail "read [llength $pins] pins where the section counts $count"
}

# Edge and offset of a pin from its first shape's place
proc edge_of {shape} {
  lassign $shape layer bx0 by0 bx1 by1 x y
  set distances [list [list south $y $x] [list north [expr {$::y1 - $y}] $x] [list west $x $y] \
    [list east [expr {$::x1 - $x}] $y]]
  return [lindex [lsort -integer -index 1 $distances] 0]
}

puts "outline $x0 $y0 $x1 $y1"
set lines {}
foreach pin $pins {
  lassign $pin name direction use shapes
  lassign [edge_of [lindex $shapes 0]] edge distance offset
  if {$use in {POWER GROUND}} {
    set edge supply
  }
  lappend lines [list $edge $offset $name $direction $use $shapes]
}
foreach line [lsort -index 0 [lsort -integer -index 1 $lines]] {
  puts [join $line " "]
}
