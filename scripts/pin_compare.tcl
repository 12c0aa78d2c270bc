# A pin list against a recorded one: the outline and every recorded pin must be unchanged, in the same
# order, and a pin that the record lacks must match one of the given names and lie on the given edge.
# Without an edge and names, no new pin is allowed.
# tclsh scripts/pin_compare.tcl RECORD LIST [EDGE NEW_PIN_PATTERN ...]

proc fail {message} {
  puts "FAIL pin comparison: $message"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

if {[llength $argv] < 2 || [llength $argv] == 3} {
  fail "give a record, a pin list, and an edge with the names of the allowed new pins if there are any"
}
set patterns [lassign $argv record_path list_path new_edge]
set record [read_lines $record_path]
set current [read_lines $list_path]
if {[llength $record] < 2 || ![string match "outline *" [lindex $record 0]]} {
  fail "$record_path holds no outline and pins"
}
if {[lindex $current 0] ne [lindex $record 0]} {
  fail "outline [lrange [lindex $current 0] 1 end] differs from [lrange [lindex $record 0] 1 end]"
}

# Pin lines are: edge offset name direction use shapes
set recorded {}
foreach line [lrange $record 1 end] {
  dict set recorded [lindex $line 2] $line
}
set kept {}
set added {}
foreach line [lrange $current 1 end] {
  set name [lindex $line 2]
  if {[dict exists $recorded $name]} {
    lappend kept $line
    continue
  }
  set allowed 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {[llength $patterns] == 0} {
    fail "new pin $name, where the record allows none"
  }
  if {!$allowed} {
    fail "new pin $name is not one of $patterns"
  }
  if {[lindex $line 0] ne $new_edge} {
    fail "new pin $name is on the [lindex $line 0] edge, not the $new_edge edge"
  }
  lappend added $name
}

# Every recorded pin, in the record's order, with its edge, place, layer and shapes
set index 0
foreach line [lrange $record 1 end] {
  set now [lindex $kept $index]
  if {$now ne $line} {
    set name [lindex $line 2]
    foreach other $kept {
      if {[lindex $other 2] eq $name} {
        fail "pin $name was {$line}, is {$other}"
      }
    }
    fail "pin $name is missing"
  }
  incr index
}
if {$index != [llength $kept]} {
  fail "[expr {[llength $kept] - $index}] recorded pins twice"
}
if {[llength $patterns] == 0} {
  puts "PASS pin comparison: outline and [llength $kept] recorded pins unchanged and in order, no new pin"
} else {
  puts "PASS pin comparison: outline and [llength $kept] recorded pins unchanged and in order, [llength $added] new\
    pins on the $new_edge edge ([join $added { }])"
}
