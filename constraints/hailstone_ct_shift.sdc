# Hailstone-CT top level, scan shift

set constraints [file dirname [info script]]

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# The register port's crossings keep the functional period of the grade as their bound.
set core_period $::env(CORE_PERIOD)

source [file join $constraints hailstone_ct_early.sdc]

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints hailstone_port_drive.sdc]
source [file join $constraints hailstone_derate.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# intake and L1 requests
set core_inputs [get_ports {in_valid in_lane_valid* in_addr* in_warp* in_beat* in_tag* l1_ready}]
set core_outputs [get_ports {in_ready l1_valid l1_line* l1_sector* l1_lanes* l1_warp* l1_tag*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

source [file join $constraints hailstone_ct_register.sdc]
source [file join $constraints hailstone_ct_scan.sdc]

# scan enable, held by case analysis above
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
