source constraints/clocks.sdc

# CASE ANALYSIS
set_case_analysis 0 [get_ports scan_mode]  ;# BIST runs with test mode off
set_case_analysis 0 [get_ports scan_en]    ;# no shift during BIST
# The select bit of each macro's BIST request register holds its collar on the BIST side for
# the whole run. The flops keep the register's polarity, so QN is 0.
foreach macro {0 1 2 3 4 5 6 7 8 9} {
    set_case_analysis 0 [get_pins "u_mbist.bist_request\[[expr {14 * $macro + 13}]\]\$_DFF_P_/QN"]
}

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/packets.sdc
source constraints/register_port.sdc
source constraints/test_access.sdc
source constraints/scan_idle.sdc
