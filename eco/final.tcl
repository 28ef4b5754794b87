source flow/setup.tcl
load_stage 7_2_eco_repair propagated
read_routed_parasitics 7_2_eco_repair
save_stage 6_final

# REPORTS
report_design_area
report_corners
report_clock_spread clk
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
