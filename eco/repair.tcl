source flow/setup.tcl
source eco/layout.tcl
set input $::env(INPUT)
set output $::env(OUTPUT)
set mode $::env(MODE)
load_stage $input propagated [expr {$mode eq "func" ? "flow" : "shift"}]
read_routed_parasitics $input
report_corners
set block [ord::get_db_block]

# MISSES
# The margin is release 1.1's: the repair's estimate of a split net was off by at most 3.3 ps
# there. Ends are counted on the extracted wires of the stage before.
set hold_margin 3.5
set misses 0
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$hold_margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
        puts [format "hold miss %s %s %.2f ps" $corner [get_full_name [$path pin]] [$path slack]]
        incr misses
    }
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max -0.001 -group_path_count 100000 -endpoint_path_count 1] {
        puts [format "setup miss %s %s %.2f ps" $corner [get_full_name [$path pin]] [$path slack]]
        incr misses
    }
}
set status [open $result_dir/$output.misses w]
puts $status $misses
close $status
puts "misses $mode: $misses"
if {$misses == 0} { exit }

# REPAIR
# Only added cells and resizing are allowed, so base cells are locked while new ones are
# legalized, and the stage stops if a base cell moved.
set placed_before [placement_of $block]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
remove_fillers
global_route -start_incremental
set before [dict keys $placed_before]
if {[sta::worst_slack -max] < 0} { repair_timing -setup -skip_gate_cloning -skip_buffer_removal }
repair_timing -hold -hold_margin $hold_margin {*}[stage_options HOLD_REPAIR_ARGS]
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} { lappend new_insts $inst }
}
legalize_new_cells $block $new_insts $placed_before

# The repair's cells take the ECO's prefix, so that the frozen check can name them apart from
# release 1.1's own repair cells.
foreach inst $new_insts { $inst rename eco_[$inst getName] }
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result_dir/${output}_drc.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_design 1
check_base_placement $block $placed_before

set record [open $result_dir/$output.txt w]
puts $record "added [llength $new_insts]"
foreach inst $new_insts { puts $record "  [$inst getName] [[$inst getMaster] getName]" }
close $record

report_design_area
save_stage $output
