set core_clock [at_mean_arrival clk]

# WORK REQUESTS
set_input_delay {*}$core_clock -max 470 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_clock -max 470 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# HOST READ REQUESTS
set_output_delay {*}$core_clock -max 423 [get_ports {rdreq_valid rdreq_addr[*] rdreq_len[*] rdreq_lkey[*] rdreq_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {rdreq_valid rdreq_addr[*] rdreq_len[*] rdreq_lkey[*] rdreq_last}]
set_input_delay {*}$core_clock -max 423 [get_ports rdreq_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rdreq_ready]

# PAYLOAD
set_input_delay {*}$core_clock -max 376 [get_ports {pld_tvalid pld_tdata[*] pld_tkeep[*] pld_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {pld_tvalid pld_tdata[*] pld_tkeep[*] pld_tlast}]
set_output_delay {*}$core_clock -max 376 [get_ports pld_tready]
set_output_delay {*}$core_clock -min 0 [get_ports pld_tready]

# CORE RESET
# rst_n is asynchronous and enters through a three-stage synchronizer of plain flops. It is
# launched by clk only so that its path has a start; the path to the first stage is bounded to
# one core period and has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
