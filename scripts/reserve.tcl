# Setup slack of every end point at SS at the grade's period, as a histogram, and how many end points have
# more than one spare gate with its wire to spare

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set period [expr {double($::env(PERIOD))}]
set reserve [expr {double($::env(RESERVE))}]
set bins {0 20 40 67 100 200 400}
set failures {}

# libraries of the slow corner
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                   SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# The bank alone, the top alone with the banks as their slow views, or both levels flat
switch $level {
  hailstone_bank {
    read_verilog $::env(BANK_NETLIST)
    link_design hailstone_bank
    read_spef $::env(BANK_SPEF)
  }
  hailstone_ct {
    read_liberty $::env(BANK_VIEWS)/hailstone_bank_slow.lib
    read_verilog $::env(TOP_NETLIST)
    link_design hailstone_ct
    read_spef $::env(TOP_SPEF)
  }
  flat {
    read_verilog $::env(BANK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design hailstone_ct
    read_spef $::env(TOP_SPEF)
    foreach bank [get_cells -filter "ref_name == hailstone_bank" *] {
      read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
    }
  }
  default {
    error "unknown level $level"
  }
}

# The grade's written constraints, which carry the derates, and the register files' derate
read_sdc $::env(SDC)
if {$level ne "hailstone_bank"} {
  read_sdc constraints/hailstone_bank_memory.sdc
}
set_propagated_clock [all_clocks]

set read_period [get_property [get_clocks core_clk] period]
if {abs($read_period - $period) > 0.001} {
  puts [format "FAIL core_clk has a period of %.1f ps in %s, the grade's is %.1f ps" $read_period \
    [file tail $::env(SDC)] $period]
  exit 1
}

# Every loaded net must carry parasitics, or the slacks are not those of the layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL no parasitic annotation summary"
  exit 1
}
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] > 0 && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
if {$loaded > 0} {
  lappend failures "$loaded loaded drivers without parasitics"
}

# Worst setup slack of each end point. One without a timed path (a spare flop's tied input, say) is
# counted apart.
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set timed 0
set untimed 0
set untimed_pins {}
set above 0
set worst ""
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    incr untimed
    dict incr untimed_pins [lindex [split [get_full_name $pin] /] end]
    continue
  }
  incr timed
  set bin 0
  while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
    incr bin
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
  if {$slack > $reserve} {
    incr above
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
if {$timed == 0} {
  lappend failures "no timed end point"
}

puts [format "%s: setup slack of the end points at SS, core_clk at %.0f ps" $level $period]
set lower "below"
foreach bin [concat $bins {""}] count $counts {
  if {$lower eq "below"} {
    set range [format "below %d ps" $bin]
  } elseif {$bin eq ""} {
    set range [format "%d ps and more" $lower]
  } else {
    set range [format "%d to %d ps" $lower $bin]
  }
  puts [format "  %-18s %7d" $range $count]
  set lower $bin
}
puts [format "  %-18s %7d" "no timed path" $untimed]
if {$untimed > 0} {
  set kinds {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $untimed_pins] {
    lappend kinds "$count $name"
  }
  puts "  without a timed path, by pin: [join [lrange $kinds 0 5] {, }]"
}
if {$timed > 0} {
  puts [format "worst setup slack %+.1f ps at %s" {*}$worst]
  puts [format "reserve %s: %d of %d timed end points have more than %.0f ps of setup slack (%.1f%%)" $level $above \
    $timed $reserve [expr {100.0 * $above / $timed}]]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS reserve of $level counted"
