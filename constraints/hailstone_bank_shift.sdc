# Bank partition, scan shift

set constraints [file dirname [info script]]

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints hailstone_port_drive.sdc]
source [file join $constraints hailstone_derate.sdc]
source [file join $constraints hailstone_bank_memory.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port, half the shift period each side
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
