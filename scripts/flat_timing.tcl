# Flat timing of the top with its four banks: port budgets against flat slack, insertion delay and skew

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set period [dict get [list func [expr {double($::env(CORE_PERIOD))}] shift 10000.0] $mode]
set uncertainty 30.0
set insertion_limit 595.0
set skew_limit 100.0
set failures {}

# libraries of one corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                   SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Both levels' final netlists, the bank's module serving all four instances
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hailstone_ct
set banks [get_cells -filter "ref_name == hailstone_bank" *]
if {[llength $banks] != 4} {
  error "[llength $banks] bank instances linked, not 4"
}

# Each level's own extraction, the bank's read once for each instance
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# The top's constraints with their reference pins resolved as sign-off resolves them for the top, among the
# top's own registers, so that the ports' budgets count from the same mean arrival here.
read_sdc $::env(TOP_SDC)
source constraints/hailstone_bank_memory.sdc
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose test enable is held at 1, which leaves every
# flop behind a gate untimed in scan shift. The gates are open in shift whatever their enables, so the
# case analysis moves from the scan_en port to the scan flops' own SE pins, and the gates' test enables
# are left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set held 0
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
    incr held
  }
  if {$held == 0} {
    error "no scan flop found to hold in shift"
  }
  puts "scan enable held at 1 on $held scan flops, clock gates' test enables free"
}

# Every net with a driver must carry parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation summary: $annotation"
}
# A driver whose net has no load needs none.
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] < 2 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  } else {
    lappend failures "no parasitics on the net of $name"
  }
}
puts "unannotated drivers: $unannotated, of which $unloaded drive no load"

# Budgets of the bank's ports, from its sign-off configuration. A [[timing.port]] table gives name
# patterns, modes and the latest delays in ns.
proc read_budgets {path mode} {
  set file [open $path]
  set text [read $file]
  close $file
  set budgets {}
  foreach table [lrange [split [string map {"[[timing.port]]" \x01} $text] \x01] 1 end] {
    set fields {}
    foreach key {name modes input_ns output_ns} {
      if {[regexp "(?:^|\n)$key = \\\[(\[^\]\]*)\\\]" $table -> value]} {
        dict set fields $key [string map {\" "" , " "} $value]
      }
    }
    if {![dict exists $fields modes] || $mode ni [dict get $fields modes]} {
      continue
    }
    foreach direction {input output} {
      if {[dict exists $fields ${direction}_ns]} {
        set latest [expr {[lindex [dict get $fields ${direction}_ns] 1] * 1000.0}]
        lappend budgets [list $direction [dict get $fields name] $latest]
      }
    }
  }
  if {[llength $budgets] == 0} {
    error "no port budgets for mode $mode in $path"
  }
  return $budgets
}
set budgets [read_budgets $::env(BUDGETS) $mode]

# The first table whose patterns match the port's name, without its bit index
proc budget_of {port direction} {
  regsub {\[[0-9]+\]$} $port "" base
  foreach entry $::budgets {
    lassign $entry kind patterns latest
    if {$kind ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $latest
      }
    }
  }
  return ""
}

# Mean clock arrival at each bank's registers, late and with derates as the paths see it
proc mean_arrival {bank} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match [get_full_name $bank]/* [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock reaches the registers of [get_full_name $bank]"
  }
  return [expr {$sum / $count}]
}

# Cells just inside a bank pin: the loads of an input, the driver of an output. The bank buffers every
# port, so their slack is the worst through the pin and their arrival is the pin's.
proc inside_pins {bank port direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $bank/$port]] {
    if {[get_property $pin is_hierarchical] || ![string match $bank/* [get_full_name $pin]]} {
      continue
    }
    set kind [get_property $pin direction]
    if {($direction eq "input" && $kind eq "input") || ($direction eq "output" && $kind eq "output")} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst {pins property pick} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      # An untimed pin reads as infinite.
      if {[string is double -strict $value] && abs($value) < 1e20} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Leaf pins on each side of a bank pin: inside the bank and at the top
proc pins_beside {bank port} {
  set inside {}
  set outside {}
  foreach net [concat [get_nets -quiet $bank/$port] [get_nets -quiet -of_objects [get_pins $bank/$port]]] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      if {[string match $bank/* [get_full_name $pin]]} {
        lappend inside $pin
      } else {
        lappend outside $pin
      }
    }
  }
  return [list $inside $outside]
}

# A spare pin carries nothing until a metal-only fix uses it. Unused, an input is read by nothing in the
# bank and driven by a tie cell at the top, and an output drives nothing at the top.
proc spare_idle {bank port direction} {
  lassign [pins_beside $bank $port] inside outside
  if {$direction eq "input"} {
    if {[llength $inside] > 0 || [llength $outside] != 1} {
      return 0
    }
    return [string match TIE* [get_property [get_cells -of_objects [lindex $outside 0]] ref_name]]
  }
  return [expr {[llength $outside] == 0}]
}

# The bank's enable is held by case analysis in both modes, so it has no path.
set untimed {scan_en}
set spare_pins {spare_in spare_out}
set ports 0
foreach bank $banks {
  set name [get_full_name $bank]
  set mean [mean_arrival $bank]
  puts [format "mean clock arrival at %s registers: %.1f ps" $name $mean]
  foreach pin [get_pins $name/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$port eq "core_clk"} {
      continue
    }
    regsub {\[[0-9]+\]$} $port "" base
    if {$base in $untimed} {
      continue
    }
    set budget [budget_of $port $direction]
    if {$budget eq ""} {
      lappend failures "$name/$port has no budget"
      continue
    }
    set inside [inside_pins $name $port $direction]
    set setup_slack [worst $inside slack_max min]
    set hold_slack [worst $inside slack_min min]
    set arrival [worst $inside arrival_max max]
    if {$setup_slack eq "" || $hold_slack eq "" || $arrival eq ""} {
      # In scan shift, scan_en holds every flop on its scan input, so data ports have no path.
      if {$mode eq "shift" && ![string match scan_* $base]} {
        puts [format "port %-28s %-6s budget %6.0f  no path, scan_en blocks it" $name/$port $direction $budget]
        continue
      }
      if {$base in $spare_pins && [spare_idle $name $port $direction]} {
        puts [format "port %-28s %-6s budget %6.0f  spare, unused: tied or open at the top" $name/$port $direction $budget]
        continue
      }
      lappend failures "$name/$port has no timed path in $mode"
      puts [format "port %-28s %-6s budget %6.0f  no timed path" $name/$port $direction $budget]
      continue
    }
    # Share of the cycle that the top takes, counted from the mean arrival at the bank's registers as the
    # bank's constraints count it
    if {$direction eq "input"} {
      set used [expr {$arrival - $mean}]
    } else {
      set used [expr {$mean + $period - $uncertainty - ($arrival + $setup_slack)}]
    }
    set verdict PASS
    if {$setup_slack < 0 || $hold_slack < 0 || $used > $budget} {
      set verdict FAIL
      lappend failures "$name/$port"
    }
    puts [format "port %-28s %-6s budget %6.0f  top uses %7.1f  setup %+7.1f  hold %+7.1f  %s" \
      $name/$port $direction $budget $used $setup_slack $hold_slack $verdict]
    incr ports
  }
}
puts "ports timed: $ports"

# Worst setup and hold over every endpoint of both levels, the banks' own paths included, which the
# bank's sign-off judged alone
foreach {kind property} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $property -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend failures "no $kind path over the assembly"
    continue
  }
  set worst_slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "worst flat %s slack over every endpoint: %+.1f ps at %s" $kind $worst_slack $endpoint]
  if {$worst_slack < 0} {
    lappend failures "flat $kind slack $worst_slack at $endpoint"
  }
}

# Insertion delay and skew of core_clk over both levels, nominal, from the cells at the corner pin. The
# timer passes no edge through a clock gate whose test enable is held at 1, so they are measured in the
# functional mode only, on the same tree.
if {$mode ne "func"} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "PASS flat timing, $mode at $corner"
  exit 0
}
unset_timing_derate
set source ""
foreach pin [get_pins -of_objects [get_nets core_clk]] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && ($source eq "" || $arrival < $source)} {
    set source $arrival
  }
}
set sinks [all_registers -clock core_clk -clock_pins]
foreach pin [get_pins -hierarchical */rclk] {
  lappend sinks $pin
}
foreach pin [get_pins -hierarchical */wclk] {
  lappend sinks $pin
}
set earliest ""
set latest ""
set count 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend failures "no clock at [get_full_name $pin]"
    continue
  }
  set arrival [expr {$arrival - $source}]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  incr count
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "insertion delay at %s: %.1f ps at %s, %d sinks, limit %.0f ps" $corner {*}$latest $count $insertion_limit]
puts [format "skew at %s: %.1f ps, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" $corner $skew \
  {*}$earliest {*}$latest $skew_limit]
if {[lindex $latest 0] > $insertion_limit} {
  lappend failures "insertion delay"
}
if {$skew > $skew_limit} {
  lappend failures "skew"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS flat timing, $mode at $corner"
