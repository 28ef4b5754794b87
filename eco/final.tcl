source flow/setup.tcl
load_stage 7_1_eco_spares propagated
read_routed_parasitics 7_1_eco_spares
save_stage 6_final

# REPORTS
report_design_area
report_corners
report_clock_spread clk
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
