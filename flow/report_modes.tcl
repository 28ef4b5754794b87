source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_def $result_dir/$stage.def
set mode $::env(MODE)

# PARASITICS
# A routed stage is extracted and timed with its clock tree; a placed one is estimated.
set routed [expr {$stage in {5_2_detail_route 5_3_antenna 5_4_fill 6_1_eco 6_final}}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc constraints/$mode.sdc
set_wire_values
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $result_dir/report_$mode.spef
    read_spef $result_dir/report_$mode.spef
} else {
    estimate_parasitics -placement
}

# SLACK
foreach corner $corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    puts [format "mode %-8s %-5s setup %9.1f ps  tns %11.1f ps  hold %8.1f ps" $mode $corner $setup $tns $hold]
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format end -group_path_count 5
