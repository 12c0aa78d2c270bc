# Bank global placement, scan stitch, spare cells and legal placement

set flow [file dirname [info script]]
source $flow/read_kit.tcl
source $flow/bank_settings.tcl
source $flow/scan.tcl
source $flow/gates.tcl
read_db $::env(RESULTS)/2_grid.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Repairs keep to the threshold voltages that synthesis was given
foreach {flavour suffix} {RVT R LVT L SLVT SL} {
  if {$flavour ni $::env(VT)} {
    set_dont_use *_ASAP7_75t_$suffix
  }
}

global_placement -timing_driven -density $place_density

# Chains by location, all on the core clock in the bank
set groups [scan_flops_by_clock]
if {[dict keys $groups] ne "core_clk"} {
  error "scan flops clocked from [dict keys $groups]"
}
set chains [scan_chain_order [dict get $groups core_clk] $scan_chains 1]
for {set k 0} {$k < $scan_chains} {incr k} {
  scan_connect [lindex $chains $k] {} $k "scan_in\[$k\]" "scan_out\[$k\]" scan_en
  puts "scan chain $k: [llength [lindex $chains $k]] flops"
}

# spare islands, in no chain
source $flow/spares.tcl

# legal placement, with a buffer on every port so that its load and drive are known at the other level
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
global_connect
check_placement -verbose
puts "check_placement: legal"
gate_constraints
gate_macros
gate_supplies
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$design.lef
write_timing_model -library_name $design -cell_name $design $::env(RESULTS)/$design.lib
