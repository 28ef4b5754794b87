# One corner a session, as sign-off times it. With the slow corner loaded as well, the port
# budgets count from a register that suits both corners. On the first layout at 800 ps such a
# session read the port ends' hold at FF from 8 ps below sign-off's reading to 0.8 ps above it,
# and on the second it left three reg_clk port ends under the margin (+2.3 ps in sign-off's).
set ::env(CORNERS) fast
source flow/setup.tcl

# The SPEF goes ahead of the SDC, so that the port budgets take the same reference register as
# in the sign-off session, and again after it, since the timer keeps the net models that it
# reduced while the SDC asked for clock arrivals.
read_db $result_dir/5_4_fill.odb
set_wire_values
read_routed_parasitics 5_4_fill
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_routed_parasitics 5_4_fill
report_corners

# HOLD REPAIR
# Hold is repaired once, here, on the routed wires as sign-off extracts them, so the margin only
# covers the nets that the repair splits, which are timed on estimates until the next
# extraction. In run r13 that extraction read the ends left under 20 ps at FF 0.1 ps above the
# estimate on average and 3.3 ps below it at worst, so the margin is 3.5 ps. Only ends that
# miss the margin are repaired; the router's own option for that is in HOLD_REPAIR_ARGS. Setup
# at SS is not seen here, and the setup stage after the shift repair checks it.
set hold_margin 3.5

# The platform's delay cells stay barred with its other small cells elsewhere. Here they give
# a hold buffer's delay several times over in one cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Input ports' nets and buffers are kept out of the repair. A delay there lies on every path
# from the port, the longest too: on the first layout at 800 ps the repair turned 92 input
# buffers into delay cells, and setup at SS fell from 40.6 to 14.1 ps on req_valid.
set port_nets [get_nets -of_objects [all_inputs -no_clocks]]
set port_buffers [get_cells -of_objects [get_pins -of_objects $port_nets -filter "direction == input"]]
set_dont_touch $port_nets
set_dont_touch $port_buffers
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}[stage_options HOLD_REPAIR_ARGS]
unset_dont_touch $port_nets
unset_dont_touch $port_buffers

# The slack that the repair left at each end under 20 ps, on its estimates, to be set beside
# the extraction of the routed result.
set estimate [open $result_dir/6_1_eco_hold_estimate.txt w]
foreach path [find_timing_paths -path_delay min -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $estimate "fast [get_full_name [$path pin]] [$path slack]"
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
