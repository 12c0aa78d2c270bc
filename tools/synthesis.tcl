# Synthesis of one level at the slow corner

set options [dict merge {parameters {} blackbox {} macros {} effort medium} $argv]
set out [dict get $options out]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count [dict get $options threads]

# Flops and clock gates come from the first threshold alone, logic from all that are named.
set first [lindex [dict get $options vt] 0]
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${first}_SS_nldm_220123.lib
foreach vt [dict get $options vt] {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Macros last, since their Liberty counts in ns and pF.
foreach macro [dict get $options macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [dict get $options macros] {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Buffer trees on wide nets are built here, so the netlist times as it stands. Paths between registers
# get 5% more than the constraints' derate, as room for what placement and routing lose.
set_layout_estimate -figures {pin_trees 16 derate 0.05}

# Every flop must have a scan twin (SDFHx1 to x3) for the swap after the floorplan. Scan flops and
# clock gates are left to that step and to the wrapper, and the small cells are barred as in the kit's flow.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high [list TIEHIx1_ASAP7_75t_[string index $first 0] H] -low [list TIELOx1_ASAP7_75t_[string index $first 0] L]

# Registers keep their names and polarity, for equivalence and scan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_options [list -top [dict get $options top]]
foreach parameter [dict get $options parameters] {
  lappend read_options -parameter $parameter
}
if {[dict get $options blackbox] ne ""} {
  lappend read_options -blackbox [dict get $options blackbox]
}
read_rtl {*}$read_options {*}[dict get $options sources]

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the mean clock arrival at the registers, as sign-off times them. A latency of
# zero keeps the estimated clock tree from adding to inputs and taking from outputs.
set_clock_latency 0 [all_clocks]

# High effort also builds at medium and keeps the better of the two.
synthesize -effort [dict get $options effort] -stages $out/hints

# results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $out/synth.v
