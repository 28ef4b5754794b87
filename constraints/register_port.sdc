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
