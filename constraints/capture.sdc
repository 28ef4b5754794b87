source constraints/clocks.sdc

# CASE ANALYSIS
set_case_analysis 1 [get_ports scan_mode]  ;# test mode on, so test muxes take their scan side
set_case_analysis 0 [get_ports scan_en]    ;# capture cycle: flops load their functional data

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/packets.sdc
source constraints/register_port.sdc
source constraints/test_access.sdc
source constraints/scan_idle.sdc
