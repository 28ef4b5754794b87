# One corner a session, with the SPEF ahead of the SDC and again after it, as in the operating
# mode's repair.
set ::env(CORNERS) fast
source flow/setup.tcl
read_db $result_dir/6_1_eco.odb
set_wire_values
read_routed_parasitics 6_1_eco
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_routed_parasitics 6_1_eco
report_corners

# TIMED SCAN INPUTS
# Every scan input and lockup latch must have a hold check in shift, or the repair below would
# leave it as it is. The stage stops if one is missing. The spare flops are on no chain and
# their tied scan inputs are not counted.
set scan_flops 0
set lockups 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
    if {[string match scan_lockup_* [$inst getName]]} { incr lockups }
}
set timed_scan_inputs 0
set timed_lockups 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {[string match */SI $name] && ![string match spare_* $name]} { incr timed_scan_inputs }
    if {[string match scan_lockup_*/D $name]} { incr timed_lockups }
}
puts "shift: $timed_scan_inputs of $scan_flops scan inputs and $timed_lockups of $lockups lockup latches have a timed hold check"
if {$timed_scan_inputs != $scan_flops || $timed_lockups != $lockups} { error "scan inputs or lockup latches untimed in shift" }

# HOLD IN SHIFT
# In shift the three clocks run in phase at 10 ns, and hold is checked on the chain segments
# that cross between them through the lockup latches and on rst_n, which the flow's own
# constraints leave out as asynchronous. Setup has 5 ns to spare in this mode, but the delay
# added here lies on the same paths in operation too; there only a scan input into another
# clock's flop was tight, and the chains no longer start on one. The margin and the ends
# repaired are those of the operating-mode repair.
set hold_margin 3.5

# The platform's delay cells stay barred with its other small cells elsewhere. Here they give
# a hold buffer's delay several times over in one cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Input ports' nets and buffers are kept out of the repair, as in the operating-mode repair.
set port_nets [get_nets -of_objects [all_inputs -no_clocks]]
set port_buffers [get_cells -of_objects [get_pins -of_objects $port_nets -filter "direction == input"]]
set_dont_touch $port_nets
set_dont_touch $port_buffers
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}[stage_options HOLD_REPAIR_ARGS]
unset_dont_touch $port_nets
unset_dont_touch $port_buffers
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result_dir/6_2_eco_shift_drc.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_design 1

report_design_area
save_stage 6_2_eco_shift
