set core_clock [at_mean_arrival clk]

# SCAN PORTS OUTSIDE SHIFT
# scan_in and scan_out carry data only while scan_en shifts. Outside shift they keep half the
# core period against clk, so every endpoint stays timed.
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
