# Mean clock arrival of the top's balanced core_clk registers, flat over both levels, at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

proc fail {message} {
  puts "FAIL mean arrival: $message"
  exit 1
}

if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
foreach variable {BANK_NETLIST BANK_SPEF TOP_NETLIST TOP_SPEF TOP_SDC} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "cannot read $variable"
  }
}

# libraries of one corner
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                   SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Both levels' final netlists and extractions, the bank's read once for each instance
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hailstone_ct
set banks [get_cells -filter "ref_name == hailstone_bank" *]
if {[llength $banks] != 4} {
  fail "[llength $banks] bank instances linked, not 4"
}
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# The written constraints hold the early group in core_clk. The project's own declaration of the early
# branch takes it out again, as the constraints by mode do, so that core_clk's registers are the balanced
# ones that the port delays count from.
read_sdc $::env(TOP_SDC)
if {[llength [get_clocks -quiet core_clk_early]]} {
  fail "$::env(TOP_SDC) already declares core_clk_early"
}
source constraints/hailstone_ct_early.sdc
if {[llength [get_clocks -quiet core_clk_early]] != 1} {
  fail "no early branch: the tap buffers clock_early_* are missing"
}
source constraints/hailstone_bank_memory.sdc
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary"
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing loaded nets without parasitics"
}

# The top's own registers of a clock, the banks' aside
proc top_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach bank $::banks {
      if {[string match [get_full_name $bank]/* $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_of {pins property} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The master clock also passes the taps, so the early registers are taken out of core_clk's by name.
set early [top_registers core_clk_early]
set early_names {}
foreach pin $early {
  dict set early_names [get_full_name $pin] 1
}
set balanced {}
foreach pin [top_registers core_clk] {
  if {![dict exists $early_names [get_full_name $pin]]} {
    lappend balanced $pin
  }
}
if {[llength $balanced] == 0 || [llength $early] == 0} {
  fail "[llength $balanced] balanced and [llength $early] early registers at the top"
}

# Arrivals from the corner pin, early and late with the constraints' derates. The mean is taken halfway
# between them, where the derates cancel.
set early_mean [mean_of $balanced arrival_min_rise]
set late_mean [mean_of $balanced arrival_max_rise]
set mean [expr {($early_mean + $late_mean) / 2.0}]
puts "early group left out at $corner: [llength $early] registers"
puts [format "mean arrival of core_clk at %s: %.1f ps over %d balanced top registers (early %.1f ps, late %.1f ps)" \
  $corner $mean [llength $balanced] $early_mean $late_mean]

# Against a reference record of the same lines, where one is given
if {![info exists ::env(REFERENCE)]} {
  exit 0
}
if {![info exists ::env(LIMIT)] || ![string is double -strict $::env(LIMIT)]} {
  fail "no limit given"
}
if {![file readable $::env(REFERENCE)]} {
  fail "cannot read $::env(REFERENCE)"
}
set file [open $::env(REFERENCE)]
set record [read $file]
close $file
set pattern "\nmean arrival of core_clk at $corner: (\[0-9.\]+) ps over (\\d+) balanced top registers"
if {![regexp $pattern "\n$record" -> reference count]} {
  fail "no mean arrival at $corner in $::env(REFERENCE)"
}
set moved [expr {$mean - $reference}]
set verdict [expr {abs($moved) <= $::env(LIMIT) ? "PASS" : "FAIL"}]
puts [format "%s mean arrival at %s: %.1f ps against %.1f ps over %d registers in %s, moved %+.1f ps, limit %.1f ps" \
  $verdict $corner $mean $reference $count [file tail $::env(REFERENCE)] $moved $::env(LIMIT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
