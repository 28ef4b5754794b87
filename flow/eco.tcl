source flow/setup.tcl
load_stage 5_4_fill propagated
read_routed_parasitics 5_4_fill
report_corners

# HOLD REPAIR
# Hold is repaired once, here, on the routed wires as sign-off extracts them, so the margin only
# covers the nets that the repair splits, which are timed on estimates until the next
# extraction. In run r13 that extraction read the ends left under 20 ps at FF 0.1 ps above the
# estimate on average and 3.3 ps below it at worst, so the margin is 3.5 ps. Only ends that
# miss the margin are repaired; the router's own option for that is in HOLD_REPAIR_ARGS.
set hold_margin 3.5

# The platform's delay cells stay barred with its other small cells elsewhere. Here they give
# a hold buffer's delay several times over in one cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
remove_fillers
global_route -start_incremental
if {[sta::worst_slack -max] < 0} { repair_timing -setup }
repair_timing -hold -hold_margin $hold_margin {*}[stage_options HOLD_REPAIR_ARGS]

# The slack that the repair left at each end under 20 ps, on its estimates, to be set beside
# the extraction of the routed result.
set estimate [open $result_dir/6_1_eco_hold_estimate.txt w]
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1] {
        puts $estimate "$corner [get_full_name [$path pin]] [$path slack]"
    }
}
close $estimate
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result_dir/6_1_eco_drc.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_design 1

report_design_area
save_stage 6_1_eco
