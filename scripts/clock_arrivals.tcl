# Clock arrivals at the registers and macro clock pins of a placed or routed bank, from its clock pin

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set clock_port core_clk

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                   SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals are nominal: the constraints' derates are for paths, not for the tree's own figures.
unset_timing_derate

# Parasitics from a SPEF where one is given, else routed wires are extracted and a placement is estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl

# The technology LEF gives vias no resistance, so each cut takes the platform's estimate, as sign-off's
# extraction does.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$routed} {
  # The timer sees the extraction only once it is read back from a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {[info exists ::env(SPEF_OUT)]} {
    set spef $::env(SPEF_OUT)
  } else {
    close [file tempfile spef .spef]
  }
  write_spef $spef
  read_spef $spef
  if {![info exists ::env(SPEF_OUT)]} {
    file delete $spef
  }
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(SPEF)]} {
  puts "parasitics: $::env(SPEF)"
} else {
  puts "parasitics: [expr {$routed ? {extracted} : {estimated from placement}}]"
}

# Sinks: register clock pins and every clock pin of a macro
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  error "no clock sinks found"
}

# {pin picoseconds} of the rising edge, less its arrival at the clock pin. The pin's arrival is read at the
# cells that the pin drives, since the timer puts the outside driving cell's delay on the port itself.
proc clock_arrivals {} {
  set source ""
  set net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($source eq "" || $arrival < $source)} {
      set source $arrival
    }
  }
  if {$source eq ""} {
    error "no clock arrives at the cells behind $::clock_port"
  }
  set arrivals {}
  foreach pin $::sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrives at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr {$arrival - $source}]
  }
  return $arrivals
}
