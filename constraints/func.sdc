source constraints/clocks.sdc

# CASE ANALYSIS
set_case_analysis 0 [get_ports scan_mode]  ;# test logic off in operation
set_case_analysis 0 [get_ports scan_en]    ;# no shift in operation

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/packets.sdc
source constraints/register_port.sdc
source constraints/test_access.sdc
source constraints/scan_idle.sdc
