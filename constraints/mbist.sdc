source constraints/clocks.sdc

# CASE ANALYSIS
set_case_analysis 0 [get_ports scan_mode]  ;# BIST runs with test mode off
set_case_analysis 0 [get_ports scan_en]    ;# no shift during BIST
# The select bit of each macro's BIST request register holds its collar on the BIST side for
# the whole run. The flops keep the register's polarity, so QN is 0.
# Each bit is found by its RTL name, since synthesis adds a suffix of its own to the flop's
# name, and the closing bracket keeps bit 13 from matching bit 130. A flop that is missing,
# found twice or without a single QN output stops the run.
foreach macro {0 1 2 3 4 5 6 7 8 9} {
    set register "u_mbist.bist_request\[[expr {14 * $macro + 13}]\]"
    set flop [get_cells -quiet $register*]
    if {[llength $flop] != 1} { error "[llength $flop] cells are named as the register bit $register" }
    set output [get_pins -of_objects $flop -filter "direction == output"]
    if {[llength $output] != 1 || [get_property $output lib_pin_name] ne "QN"} {
        error "the flop of $register has outputs [lmap pin $output { get_full_name $pin }], not one QN"
    }
    set_case_analysis 0 $output
}

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/host.sdc
source constraints/packets.sdc
source constraints/register_port.sdc
source constraints/test_access.sdc
source constraints/scan_idle.sdc
