# Copy of a netlist with one scan pin tied low, as a bad input for the scan shift check

lassign $argv mode
switch $mode {
  cut {
    lassign $argv - order_file chain position netlist copy
    set pin SI
    set handle [open $order_file]
    set instance ""
    foreach line [split [read $handle] "\n"] {
      if {[lindex $line 0] eq $chain && [lindex $line 1] eq $position} {
        set instance [lindex $line 2]
      }
    }
    close $handle
    if {$instance eq "" || [string match */chain* $instance]} {
      puts stderr "no flop at position $position of chain $chain"
      exit 1
    }
  }
  gate {
    lassign $argv - cell netlist copy
    set pin SE
  }
  default {
    puts stderr "usage: scan_break.tcl cut ORDER CHAIN POSITION NETLIST COPY | gate CELL NETLIST COPY"
    exit 1
  }
}

set handle [open $netlist]
set text [read $handle]
close $handle

# start of the instance's statement
if {$mode eq "cut"} {
  set start [string first " \\$instance " $text]
  if {$start < 0} {
    set start [string first " $instance " $text]
  }
} else {
  if {[regexp -indices "\\s${cell}_ASAP7_75t_\\w+\\s+(\\S+)\\s" $text match name]} {
    set start [lindex $match 0]
    set instance [string range $text {*}$name]
  } else {
    set start -1
  }
}
if {$start < 0} {
  puts stderr "no instance found in $netlist"
  exit 1
}

set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\(1'b0\)" changed]} {
  puts stderr "$instance has no $pin pin"
  exit 1
}

set handle [open $copy w]
puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$changed[string range $text [expr {$end + 1}] end]"
close $handle
puts "$instance: $pin tied low"
