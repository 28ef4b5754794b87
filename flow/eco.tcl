source flow/setup.tcl
load_stage 5_4_fill propagated

# The routed database passes on unchanged unless the extracted wires show a miss.
save_stage 6_1_eco

# PARASITICS
# The timer takes extracted parasitics only from a SPEF file.
proc extract {} {
    global result_dir
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $result_dir/6_1_eco.spef
    read_spef $result_dir/6_1_eco.spef
}
extract
report_corners

# HOLD ENDPOINTS
# Sign-off extracts the block again and reads hold up to a few picoseconds below this
# extraction (a scan input at +3 ps here read -0.04 ps there, and a payload input at over
# 8 ps here read -0.002 ps there), so every endpoint under 12 ps of hold slack at either
# corner takes one buffer before its pin, where setup has 40 ps to spare at the slow corner.
set hold_margin 12
set endpoints {}
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        dict set endpoints [get_full_name $pin] [get_property $pin slack_max]
    }
}
set setup_slack [sta::worst_slack -max -corner slow]
puts [format "routed: setup %.1f ps, %d endpoints under %d ps of hold" $setup_slack [dict size $endpoints] $hold_margin]

# REPAIR
# Fillers come out, the edits are made, the new cells are legalized and the router takes up
# only the nets that changed. Setup is repaired only where it misses, since a repair of paths
# that meet would resize thousands of routed cells for area.
if {$setup_slack < 0 || [dict size $endpoints]} {
    remove_fillers
    global_route -start_incremental
    if {$setup_slack < 0} { repair_timing -setup }
    set count 0
    dict for {pin setup} $endpoints {
        if {$setup < 40} { puts "hold: $pin left, setup slack $setup ps"; continue }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
            -buffer_name hold_eco_[incr count] -net_name hold_eco_$count
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result_dir/6_1_eco_drc.rpt
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    check_design 1
    save_stage 6_1_eco

    extract
    report_corners
}
