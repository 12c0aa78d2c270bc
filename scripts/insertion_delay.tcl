# Clock insertion delay inside the bank against its share of the specification's limit

set limit_ps 250.0
source [file join [file dirname [info script]] clock_arrivals.tcl]

set arrivals [clock_arrivals]
set latest ""
dict for {pin arrival} $arrivals {
  if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
    set latest $pin
  }
}
set insertion [dict get $arrivals $latest]
puts [format "insertion delay at %s: %.1f ps at %s, %d sinks, limit %.0f ps" $corner $insertion $latest \
  [dict size $arrivals] $limit_ps]
if {$insertion > $limit_ps} {
  puts "FAIL insertion delay"
  exit 1
}
puts "PASS insertion delay"
