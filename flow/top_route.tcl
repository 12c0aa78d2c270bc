# Top global routing, timing repair on its wires, and detailed routing

set flow [file dirname [info script]]
source $::env(LAYOUT_HOOKS)
set corners {slow fast}
source $flow/read_corners.tcl
source $flow/top_settings.tcl
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
early_branch_to_core_clk
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
set_dont_use $dont_use

# global routing
global_route -verbose -congestion_report_file $::env(RESULTS)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# global routes before repair, for the reading of the crosstalk cures
write_db $::env(RESULTS)/5_global_route_unrepaired.odb

# repair on global routes
# The timer gives a net held by case analysis no slew, so scan_en's tree would get no repair, while
# sign-off judges its slew in both modes. The case analysis is lifted for the electrical repair alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
# Cells on paths with setup slack above the routed repair's margin are given back for power first, and
# setup and hold are then repaired to their margins.
repair_timing -recover_power 100 -setup_margin $routed_setup_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[hold_repair_options]
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
estimate_parasitics -global_routing

report_design_area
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
write_db $::env(RESULTS)/5_global_route.odb

# Detailed routing only from a global route that is nearly met
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $route_setup_allowance || $hold < $route_hold_allowance} {
  error [format "global route timing not met: setup %.1f ps, hold %.1f ps" $setup $hold]
}

detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
write_db $::env(RESULTS)/5_route.odb
