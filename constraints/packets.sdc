set core_clock [at_mean_arrival clk]

# PACKETS
set_output_delay {*}$core_clock -max 376 [get_ports {pkt_tvalid pkt_tdata[*] pkt_tkeep[*] pkt_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {pkt_tvalid pkt_tdata[*] pkt_tkeep[*] pkt_tlast}]
set_input_delay {*}$core_clock -max 376 [get_ports pkt_tready]
set_input_delay {*}$core_clock -min 0 [get_ports pkt_tready]
