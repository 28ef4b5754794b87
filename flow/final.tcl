source flow/setup.tcl
load_stage 6_1_eco propagated

# The database is written ahead of extraction, which drops the router's patches.
save_stage 6_final

# PARASITICS
# The timer takes extracted parasitics only from a SPEF file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef

# REPORTS
report_design_area
report_corners
report_clock_spread clk
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
