# Scan ports of the top level, both modes

# Scan ports carry no data while scan_en is low, but they are timed like the other ports, at half the
# period of their chain's clock, so that no exception is needed in either mode.

# chains 0 to 7 on core_clk
set half_core [expr {[get_property [get_clocks core_clk] period] / 2}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $half_core $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $half_core $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# chain 8 on reg_clk
set half_register [expr {[get_property [get_clocks reg_clk] period] / 2}]
set_input_delay {*}$register -max $half_register [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max $half_register [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]
