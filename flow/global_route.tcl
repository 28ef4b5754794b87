source flow/setup.tcl
load_stage 4_2_scan_restitch propagated

# GLOBAL ROUTE
# Signals take M2 to M7 and clocks M4 to M7; M8 and M9 carry the supply alone.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $result_dir/5_1_congestion.rpt

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
report_corners
repair_design
repair_timing -setup
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

check_design 1

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_corners
report_clock_spread clk
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end

save_stage 5_1_global_route
