source constraints/clocks.sdc

# CASE ANALYSIS
set_case_analysis 0 [get_ports scan_mode]  ;# the timing views model operation
set_case_analysis 0 [get_ports scan_en]    ;# no shift in operation

# PORT LOAD
# No driving cell here: the parent times the drivers of these inputs itself, and a driving
# cell would be counted into every arc of the written views.
set_load 10 [all_outputs]
source constraints/variation.sdc

source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/packets.sdc
source constraints/register_port.sdc
source constraints/test_access.sdc
source constraints/scan_idle.sdc
