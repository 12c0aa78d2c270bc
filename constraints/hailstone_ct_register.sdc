# Register port, resets and clock crossings of the top level, both modes

set register [at_mean_arrival reg_clk]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# Both resets are asynchronous at the pins and reach only the first flops of their synchronizers, which
# assert and release through two stages. One core period bounds the wire, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register handshake, reg_clk to core_clk
# The request level enters a synchronizer, and the request fields launched with it are held until the
# core side acts on the synchronized request, at least two core edges later. One core period bounds both.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# register handshake, core_clk to reg_clk
# The acknowledge level enters a synchronizer, and the read data launched with it is held until the
# front end acts on the synchronized acknowledge, at least two register edges later. One core period
# bounds both.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
