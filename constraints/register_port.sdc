set register_clock [at_mean_arrival reg_clk]

# REQUEST AND ACKNOWLEDGE
set_input_delay {*}$register_clock -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# REGISTER PORT RESET
# reg_rst_n is asynchronous but only reaches the first stage of its synchronizer, so it takes
# the port budget of its interface.
set_input_delay {*}$register_clock -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
# reg_rst_n also enters a synchronizer on clk, which holds the core side of the register port.
# Its bound there is its 5 ns budget plus one core period, as for trst_n.
set_max_delay 5800 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]
