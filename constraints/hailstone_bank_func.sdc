# Bank partition, functional mode

set constraints [file dirname [info script]]

# core clock
# The grade sets the period, 1000 ps or exactly 909 ps, through CORE_PERIOD.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in functional mode, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints hailstone_port_drive.sdc]
source [file join $constraints hailstone_derate.sdc]
source [file join $constraints hailstone_bank_memory.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# port budgets of each grade, as derived in Bank port budgets
# The spare pins take the same budgets, so that a later fix through them is timed like the ports it joins.
lassign [dict get {1000 {500 550} 909 {480 520}} $core_period] input_budget output_budget
set inputs [get_ports {core_reset ins_* stamp_now* cfg_* drn_credit spare_in*} -filter "direction == input"]
set outputs [get_ports {ins_credit drn_* sts_* spare_out*} -filter "direction == output"]
set_input_delay {*}$core -max $input_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $output_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# scan
# Scan ports carry no data while scan_en is low, but they are timed like the other ports, at half the
# period, so that no exception is needed.
set_input_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {$core_period / 2.0}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
