source flow/setup.tcl
load_stage 3_2_scan_stitch

# PORT BUFFERS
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
