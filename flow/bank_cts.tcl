# Bank clock tree and timing repair

set flow [file dirname [info script]]
set corners {slow fast}
source $flow/read_corners.tcl
source $flow/bank_settings.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
register_file_derates
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM clock pins off the clock net, so that the tree builder does not give them a macro tree of their own
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] disconnect
    }
    lappend srams $inst
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root

# A clock pin that the port reaches through buffers alone
proc ungated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Leaf buffers of the ungated branches
proc ungated_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
        [ungated [$driver findITerm A]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# SRAM clock pins on the register tree: each SRAM gets a leaf buffer of its own, fed from the same net
# as the nearest ungated leaf, so that its clock arrives with its neighbours'.
source $flow/scan.tcl
source $flow/clock_groups.tcl
set leaves [ungated_leaves]
set db [ord::get_db]
foreach sram $srams {
  lassign [instance_center [$sram findITerm [lindex $sram_clock_pins 0]]] x y
  set nearest ""
  foreach leaf $leaves {
    lassign [instance_center $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  # The SRAM's buffer drives two clock pins of about 25 fF and takes about twice a leaf buffer's delay, so it
  # is fed from the net one level above the leaf, the input of the leaf's own driver.
  set feed [[$nearest findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] [$sram getName]_clock_buffer]
  set box [$sram getBBox]
  $buffer setLocation [expr {[$box xMax] + round($sram_halo * [$block getDbUnitsPerMicron])}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block [$sram getName]_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $sram_clock_pins {
    [$sram findITerm $pin] connect $net
  }
  puts "SRAM clock: [$sram getName] beside [$nearest getName], fed from [$feed getName]"
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
register_file_derates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_gate_groups core_clk {}
trim_gated_branches core_clk {} $clock_buffers $gate_trim_tolerance
detailed_placement
estimate_parasitics -placement
report_gate_groups core_clk {}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Chains were stitched by location before the tree existed, so a shift path could launch on an early leaf
# and capture on a late one, which cost a hold buffer. They are ordered again by clock group.
set segments {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend segments [list [scan_head [port_net "scan_in\[$k\]"]] {*}[scan_tail_load [$block findBTerm "scan_out\[$k\]"]]]
}
scan_reorder $segments
estimate_parasitics -placement
report_worst_slack -min -digits 1

# timing repair
repair_clock_nets
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_clock_latency -digits 1
report_gate_groups core_clk {}
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
