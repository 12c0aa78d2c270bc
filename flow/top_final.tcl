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

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# timing on extracted wires
# The technology LEF gives vias no resistance, so each cut takes the platform's estimate, as sign-off's
# extraction does.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/final.spef
}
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
