# Top fill, final timing and hand-off files

set flow [file dirname [info script]]
set corners {slow fast}
source $flow/read_corners.tcl
source $flow/top_settings.tcl
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(RESULTS)/5_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
early_branch_to_core_clk
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill, with SLVT fill cells as well where the routed repair gave trunk buffers that flavour
if {[llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] *_SL]]} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_SL
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

write_db $::env(RESULTS)/6_final.odb
write_verilog $::env(RESULTS)/final.v

# timing on extracted wires, extracted as sign-off extracts them
read_routed_extraction $::env(RESULTS)/final.def $::env(RESULTS)/final.spef $::env(BANK_LEF)
foreach corner $corners {
  report_clock_latency -include_internal_latency -corner $corner -digits 1
  report_clock_skew -include_internal_latency -corner $corner -digits 1
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
# again with scan_en free, whose tree the timer leaves without slews while it is held
unset_case_analysis [get_ports scan_en]
puts "electrical checks with scan_en free:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
