# Hailstone-CT top level, functional mode

set constraints [file dirname [info script]]

# core clock
# The grade sets the period, 1000 ps or exactly 909 ps, through CORE_PERIOD. The port delays below stay
# in ps at both grades, because the neighbours' own delays do not shrink with our clock.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]

source [file join $constraints hailstone_ct_early.sdc]

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional mode, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints hailstone_port_drive.sdc]
source [file join $constraints hailstone_derate.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# intake
set intake [get_ports {in_valid in_lane_valid* in_addr* in_warp* in_beat* in_tag*}]
set_input_delay {*}$core -max 400 $intake
set_input_delay {*}$core -min 0 $intake
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# L1 requests
set requests [get_ports {l1_valid l1_line* l1_sector* l1_lanes* l1_warp* l1_tag*}]
set_output_delay {*}$core -max 500 $requests
set_output_delay {*}$core -min 0 $requests
set_input_delay {*}$core -max 450 [get_ports l1_ready]
set_input_delay {*}$core -min 0 [get_ports l1_ready]

source [file join $constraints hailstone_ct_register.sdc]
source [file join $constraints hailstone_ct_scan.sdc]
