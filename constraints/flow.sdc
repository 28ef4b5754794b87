source constraints/clocks.sdc
source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/packets.sdc
source constraints/register_port.sdc
source constraints/test_access.sdc

# SCAN PORTS
# scan_en and scan_mode stay free here, so the flow times and repairs the shift paths at the
# core clock, which is tighter than the shift clock.
set_input_delay {*}$core_clock -max 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core_clock -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
