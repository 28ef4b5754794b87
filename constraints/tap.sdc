source constraints/clocks.sdc

# CASE ANALYSIS
set_case_analysis 0 [get_ports scan_mode]  ;# TAP access runs with test mode off
set_case_analysis 0 [get_ports scan_en]    ;# no shift during TAP access

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/packets.sdc
source constraints/register_port.sdc
source constraints/test_access.sdc
source constraints/scan_idle.sdc
