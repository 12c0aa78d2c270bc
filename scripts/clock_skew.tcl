# Clock skew inside the bank, the spread of arrivals over registers and macro clock pins

set limit_ps 40.0
source [file join [file dirname [info script]] clock_arrivals.tcl]

set arrivals [clock_arrivals]
set earliest ""
set latest ""
dict for {pin arrival} $arrivals {
  if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} {
    set earliest $pin
  }
  if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
    set latest $pin
  }
}
set skew [expr {[dict get $arrivals $latest] - [dict get $arrivals $earliest]}]
puts [format "skew at %s: %.1f ps, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" $corner $skew \
  [dict get $arrivals $earliest] $earliest [dict get $arrivals $latest] $latest $limit_ps]
if {$skew > $limit_ps} {
  puts "FAIL clock skew"
  exit 1
}
puts "PASS clock skew"
