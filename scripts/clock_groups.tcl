# Flat clock arrivals: the top's balanced mean against release 1.3's, and gated against ungated registers

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# Release 1.3's layouts (f64b45b) read by this script: 497.8 ps at slow and 303.6 ps at fast. The hand-off
# constraints resolved 497.6 and 295.3 ps on them, in a session of both corners with the banks as views.
set reference [dict get {slow 497.8 fast 303.6} $corner]
set tolerance 5.0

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

# both levels' final netlists and extractions
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hailstone_ct
set banks [get_cells -filter "ref_name == hailstone_bank" *]
if {[llength $banks] != 4} {
  error "[llength $banks] bank instances linked, not 4"
}
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# The project's constraints keep the early group a clock of its own, so core_clk holds the balanced
# registers alone.
set ::clock_tree_built 1
read_sdc constraints/hailstone_ct_func.sdc
source constraints/hailstone_bank_memory.sdc
set_propagated_clock [all_clocks]

# Clock gate above a net, through buffers, or "ungated"
proc gate_above {net} {
  if {[info exists ::gate_of($net)]} {
    return $::gate_of($net)
  }
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {![llength $driver]} {
    set gate ungated
  } else {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
    } else {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      set gate [gate_above [get_full_name [get_nets -of_objects $input]]]
    }
  }
  set ::gate_of($net) $gate
  return $gate
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Each core_clk register's level and gate, with its arrival midway between early and late, as the
# sign-off helper counts a mean
set middle {}
set late {}
set groups {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ne "core_clk"} {
    continue
  }
  set early_arrival [get_property $pin arrival_min_rise]
  set late_arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set level top
  regexp {^(u_bank[0-9])/} [get_full_name $pin] -> level
  set gate [gate_above [get_full_name [get_nets -of_objects $pin]]]
  dict lappend middle $level [expr {($early_arrival + $late_arrival) / 2.0}]
  dict lappend late $level,[expr {$gate eq "ungated" ? "ungated" : "gated"}] $late_arrival
  if {$gate ne "ungated"} {
    dict set groups $level $gate 1
    lappend group_arrivals($level,$gate) $late_arrival
  }
}
if {![dict exists $middle top]} {
  error "no balanced register of the top"
}

foreach level [lsort [dict keys $middle]] {
  set ungated [mean [dict get $late $level,ungated]]
  set gated [mean [dict get $late $level,gated]]
  puts [format "%s at %s: %d registers, mean %.1f ps; late arrivals ungated %.1f ps, gated %.1f ps (%+.1f)" \
    $level $corner [llength [dict get $middle $level]] [mean [dict get $middle $level]] $ungated $gated \
    [expr {$gated - $ungated}]]
  set offsets {}
  foreach gate [dict keys [dict get $groups $level]] {
    lappend offsets [list [expr {[mean $group_arrivals($level,$gate)] - $ungated}] $gate]
  }
  set offsets [lsort -real -index 0 $offsets]
  puts [format "  gate groups from %+.1f ps (%s) to %+.1f ps (%s) of the ungated mean" {*}[lindex $offsets 0] \
    {*}[lindex $offsets end]]
}

set top [mean [dict get $middle top]]
puts [format "top balanced mean at %s: %.1f ps against release 1.3's %.1f ps, %+.1f ps, tolerance %.1f ps" \
  $corner $top $reference [expr {$top - $reference}] $tolerance]
if {abs($top - $reference) > $tolerance} {
  puts "FAIL clock groups at $corner"
  exit 1
}
puts "PASS clock groups at $corner"
