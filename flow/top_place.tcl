# Top global placement, scan stitch through the banks, spare cells and legal placement

set flow [file dirname [info script]]
source $flow/read_kit.tcl
source $flow/top_settings.tcl
source $flow/scan.tcl
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)
read_db $::env(RESULTS)/2_grid.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Chain k runs through the top's own core_clk flops, then chain k of every bank, and ends on the top
# flop nearest the scan pins, so that no bank's scan output drives a scan output port, whose output
# delay is already half the period. The last chain holds the register clock's flops alone.
set groups [scan_flops_by_clock]
foreach clock [dict keys $groups] {
  if {$clock ni [list core_clk $register_clock]} {
    error "scan flops clocked from $clock"
  }
}
set banks {}
foreach place $bank_places {
  lappend banks [$block findInst [lindex $place 0]]
}
set chains [scan_chain_order [dict get $groups core_clk] $scan_chains 0]
# Moves the flop tail from ahead of the banks to the end of the chain, between the last bank's scan
# output and the scan output port
proc scan_tail {tail scan_out scan_enable} {
  set block [ord::get_db_block]
  set bank_output [[$block findBTerm $scan_out] getNet]
  [$tail findITerm SI] connect $bank_output
  [$tail findITerm SE] connect [port_net $scan_enable]
  set output [[$tail findITerm QN] getNet]
  if {$output eq "NULL" || $output eq ""} {
    set output [odb::dbNet_create $block [$tail getName]_scan]
    [$tail findITerm QN] connect $output
  }
  drive_port $scan_out $output
  # The net that the bank's scan output now drives may still have the port's name, which the netlist
  # writer would give to the port and the extraction's reader would then annotate on the port's net.
  if {[$bank_output getName] eq $scan_out} {
    $bank_output rename "[$tail getName]_scan_in"
  }
}

for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  scan_connect [lrange $chain 0 end-1] $banks $k "scan_in\[$k\]" "scan_out\[$k\]" scan_en
  scan_tail [lindex $chain end] "scan_out\[$k\]" scan_en
  puts "scan chain $k: [expr {[llength $chain] - 1}] top flops, the banks, then one top flop"
}
set register_chain [lindex [scan_chain_order [dict get $groups $register_clock] 1 0] 0]
scan_connect $register_chain {} $scan_chains "scan_in\[$scan_chains\]" "scan_out\[$scan_chains\]" scan_en
puts "scan chain $scan_chains: [llength $register_chain] $register_clock flops"

# spare islands, in no chain
source $flow/spares.tcl

# legal placement, with a buffer on every port so that its load and drive are known at the other level
estimate_parasitics -placement
buffer_ports
# The timer gives a net held by case analysis no slew, so scan_en's tree would get no repair, while
# sign-off judges its slew in both modes. The case analysis is lifted for the electrical repair alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
check_placement -verbose
puts "check_placement: legal"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
