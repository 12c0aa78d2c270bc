# Scan chains of a stitched netlist, traced through buffers, inverters and partition instances

set options [dict create -top "" -chains 0 -args "" -order ""]
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {[dict exists $options $word]} {
    incr i
    dict set options $word [lindex $argv $i]
  } else {
    lappend netlists $word
  }
}
set top [dict get $options -top]
set chain_count [dict get $options -chains]
if {$top eq "" || $chain_count < 1 || [llength $netlists] == 0} {
  puts "FAIL scan trace: usage: scan_chains.tcl -top MODULE -chains N -args FILE -order FILE NETLIST..."
  exit 1
}

# Netlist reading. Names lose their escape, so \a[3] and bit 3 of a are one net.
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Bits of a connection, most significant first
proc connection_bits {module text} {
  global widths
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ","] {
      lappend bits {*}[connection_bits $module $part]
    }
    return $bits
  }
  set name [plain_name $text]
  if {[dict exists $widths $module $name]} {
    lassign [dict get $widths $module $name] msb lsb
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

set widths [dict create]
set outputs [dict create]
set instances [dict create]
set modules {}

foreach file $netlists {
  if {![file readable $file]} {
    puts "FAIL scan trace: cannot read $file"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text "" text

  foreach chunk [regexp -all -inline {(?:^|\n)\s*module\s.*?endmodule} $text] {
    if {![regexp {^\s*module\s+(\S+)\s*\(} $chunk -> module]} {
      continue
    }
    set module [plain_name $module]
    lappend modules $module
    dict set instances $module {}
    foreach statement [lrange [split $chunk ";"] 1 end] {
      set statement [string trim $statement]

      # declarations
      if {[regexp {^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$} $statement -> kind range msb lsb names]} {
        foreach name [split $names ","] {
          set name [plain_name $name]
          if {$range ne ""} {
            dict set widths $module $name [list $msb $lsb]
          }
          if {$kind eq "output"} {
            foreach bit [connection_bits $module $name] {
              dict set outputs $module $bit 1
            }
          }
        }
        continue
      }

      # instances
      if {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
        set pins [dict create]
        foreach {- pin connection} [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $body] {
          set bits [connection_bits $module $connection]
          if {[llength $bits] == 1} {
            dict set pins $pin [lindex $bits 0]
          } else {
            set width [llength $bits]
            for {set i 0} {$i < $width} {incr i} {
              dict set pins "$pin\[[expr {$width - 1 - $i}]\]" [lindex $bits $i]
            }
          }
        }
        dict set instances $module [plain_name $name] [list $master $pins]
      }
    }
  }
}

if {$top ni $modules} {
  puts "FAIL scan trace: no module $top in $netlists"
  exit 1
}

# Loads of each net, by module
set loads [dict create]
foreach module $modules {
  dict for {name entry} [dict get $instances $module] {
    lassign $entry master pins
    dict for {pin net} $pins {
      dict lappend loads [list $module $net] [list $name $master $pin]
    }
  }
}

proc net_loads {module net} {
  global loads
  if {[dict exists $loads [list $module $net]]} {
    return [dict get $loads [list $module $net]]
  }
  return {}
}

proc pin_net {module name pin} {
  global instances
  set pins [lindex [dict get $instances $module $name] 1]
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return ""
}

# What a chain net reaches through buffers and inverters: {flop NAME INVERSIONS}, {block NAME INDEX
# INVERSIONS} or {port NAME INVERSIONS}
proc chain_targets {module net inversions depth} {
  global outputs modules
  set targets {}
  if {$depth > 32} {
    return $targets
  }
  if {[dict exists $outputs $module $net] && [string match scan_out* $net]} {
    lappend targets [list port $net $inversions]
  }
  foreach load [net_loads $module $net] {
    lassign $load name master pin
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend targets [list flop $name $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set through [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
      set output [pin_net $module $name Y]
      if {$output ne ""} {
        lappend targets {*}[chain_targets $module $output [expr {$inversions + $through}] [expr {$depth + 1}]]
      }
    } elseif {$master in $modules && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend targets [list block $name $index $inversions]
    }
  }
  return $targets
}

# Follows chain k of a module: {length inversions flops error}
set traced [dict create]
proc trace_chain {module k} {
  global traced instances
  if {[dict exists $traced $module $k]} {
    return [dict get $traced $module $k]
  }
  set length 0
  set inversions 0
  set flops {}
  set error ""
  set net "scan_in\[$k\]"
  set limit [expr {[dict size [dict get $instances $module]] + 1}]
  while {$error eq ""} {
    set targets [chain_targets $module $net 0 0]
    if {[llength $targets] != 1} {
      set reached {}
      foreach target $targets {
        lappend reached [lrange $target 0 end-1]
      }
      set error "after [llength $flops] flops, net $net reaches [llength $targets] scan inputs or outputs ($reached)"
      break
    }
    set target [lindex $targets 0]
    incr inversions [lindex $target end]
    switch [lindex $target 0] {
      flop {
        set name [lindex $target 1]
        lappend flops $name
        incr length
        incr inversions
        set net [pin_net $module $name QN]
        if {$net eq ""} {
          set error "flop $name has no QN net"
        }
      }
      block {
        lassign $target - name index
        if {$index != $k} {
          set error "enters $name at chain $index"
          break
        }
        set master [lindex [dict get $instances $module $name] 0]
        lassign [trace_chain $master $k] inner_length inner_inversions inner_flops inner_error
        if {$inner_error ne ""} {
          set error "in $name: $inner_error"
          break
        }
        lappend flops "$name/chain$k"
        incr length $inner_length
        incr inversions $inner_inversions
        set net [pin_net $module $name "scan_out\[$k\]"]
        if {$net eq ""} {
          set error "$name has no scan_out\[$k\] net"
        }
      }
      port {
        if {[lindex $target 1] ne "scan_out\[$k\]"} {
          set error "ends on [lindex $target 1]"
        }
        break
      }
    }
    if {[llength $flops] > $limit} {
      set error "loops"
    }
  }
  set result [list $length [expr {$inversions % 2}] $flops $error]
  dict set traced $module $k $result
  return $result
}

# chains of the top
set faults {}
set arguments {}
set order {}
set on_chains [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [trace_chain $top $k] length inverted flops error
  if {$error ne ""} {
    lappend faults "chain $k: $error"
    continue
  }
  set own 0
  set blocks {}
  foreach name $flops {
    if {[string match */chain* $name]} {
      lappend blocks [lindex [split $name /] 0]
      continue
    }
    incr own
    dict incr on_chains $name
  }
  puts [format "chain %d: %d flops (%d own%s), output %s" $k $length $own \
    [expr {[llength $blocks] ? ", then [join $blocks {, }]" : ""}] [expr {$inverted ? "inverted" : "not inverted"}]]
  lappend arguments "+chain_length_$k=$length" "+chain_inverts_$k=$inverted"
  set position 0
  foreach name $flops {
    lappend order "$k $position $name"
    incr position
  }
}

# Every scan flop of the top on exactly one chain. Blocks are covered by their own chains, whose
# flops are checked the same way below.
proc scan_flops {module} {
  global instances
  set names {}
  dict for {name entry} [dict get $instances $module] {
    if {[string match SDFH* [lindex $entry 0]]} {
      lappend names $name
    }
  }
  return $names
}

foreach module [dict keys $traced] {
  set seen [dict create]
  dict for {k result} [dict get $traced $module] {
    foreach name [lindex $result 2] {
      if {![string match */chain* $name]} {
        dict incr seen $name
      }
    }
  }
  set missing 0
  set repeated 0
  set spares 0
  foreach name [scan_flops $module] {
    # Spare flops stand in no chain.
    if {[string match spare_* $name]} {
      incr spares
      if {[dict exists $seen $name]} {
        lappend faults "$module: spare flop $name is on a chain"
      }
      continue
    }
    if {![dict exists $seen $name]} {
      incr missing
    } elseif {[dict get $seen $name] > 1} {
      incr repeated
    }
  }
  if {$missing > 0} {
    lappend faults "$module: $missing of [expr {[llength [scan_flops $module]] - $spares}] scan flops on no traced chain"
  }
  puts "$module: $spares spare flops, on no chain"

  if {$repeated > 0} {
    lappend faults "$module: $repeated scan flops on more than one chain"
  }
}

if {[dict get $options -args] ne ""} {
  set handle [open [dict get $options -args] w]
  puts $handle [join $arguments " "]
  close $handle
}
if {[dict get $options -order] ne ""} {
  set handle [open [dict get $options -order] w]
  puts $handle [join $order "\n"]
  close $handle
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL scan trace: $fault"
  }
  exit 1
}
set lengths [lsort -integer [lmap argument $arguments {
  if {![regexp {^\+chain_length_\d+=(\d+)$} $argument -> length]} continue
  set length
}]]
puts "PASS scan trace: $chain_count chains of $top, [lindex $lengths 0] to [lindex $lengths end] flops, every scan flop but the spares on one chain"
