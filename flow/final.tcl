source flow/setup.tcl
load_stage 6_3_eco_setup propagated
read_routed_parasitics 6_3_eco_setup
save_stage 6_final

# REPORTS
report_design_area
report_corners
report_clock_spread clk
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
