source flow/setup.tcl
read_def $result_dir/3_3_place.def
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set_wire_values
estimate_parasitics -placement

# SLACK
foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    puts [format "mode %-8s %-5s setup %9.1f ps  tns %11.1f ps  hold %8.1f ps" $mode $corner $setup $tns $hold]
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format end -group_path_count 5
