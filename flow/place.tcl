source flow/setup.tcl
load_stage 3_2_scan_stitch

# PORT BUFFERS
# Timing-driven global placement can put a buffer of its own on an input port's net.
# buffer_ports then leaves that port out, and the repair below may take the buffer away, which
# left reg_req with no port buffer in run r31. Such buffers are removed first.
set placement_port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || $net == "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match rebuffer* $name]} {
            lappend placement_port_buffers $name
        }
    }
}
puts "placement buffers on input ports: [llength $placement_port_buffers] $placement_port_buffers"
if {[llength $placement_port_buffers] > 0} {
    remove_buffers [get_cells $placement_port_buffers]
}
buffer_ports

# PLACEMENT
# The lockup latches and port buffers join the placement; the cells placed before stay near
# their places.
global_placement -incremental -density 0.62 -pad_left 1 -pad_right 1 -timing_driven
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

check_design 1

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}

save_stage 3_3_place
