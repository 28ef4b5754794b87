# The slow corner alone, with the SPEF ahead of the SDC and again after it, as the hold repairs
# read the fast corner.
set ::env(CORNERS) slow
source flow/setup.tcl
read_db $result_dir/6_2_eco_shift.odb
set_wire_values
read_routed_parasitics 6_2_eco_shift
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_routed_parasitics 6_2_eco_shift
report_corners

# SETUP, SLEW AND LOAD AFTER HOLD REPAIR
# The hold repairs saw the fast corner alone. Where setup now misses at SS it is repaired here,
# with every delay cell and hold buffer kept and no buffer taken out, so that the hold repairs
# are not undone. Cells that this repair speeds up are not timed at FF again in the flow.
# The hold repair can also size a buffer down to a delay cell on a net that it then drives too
# slowly at SS (run r28: two at 402 and 372 ps against 320 ps), so slew and load are repaired
# here too, by buffering behind the hold cells.
set hold_cells [concat [get_cells -quiet -filter "ref_name =~ HB*" *] [get_cells -quiet -filter "ref_name !~ HB*" hold*]]
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
set electrical_miss [regexp {VIOLATED} $electrical]
set setup_miss [expr {[sta::worst_slack -max] < 0}]
puts "setup check: setup [expr {$setup_miss ? "misses" : "met"}], slew and load [expr {$electrical_miss ? "miss" : "met"}] at SS"
if {$setup_miss || $electrical_miss} {
    set_dont_touch $hold_cells
    remove_fillers
    global_route -start_incremental
    if {$electrical_miss} { repair_design }
    if {$setup_miss} { repair_timing -setup -skip_buffer_removal }
    unset_dont_touch $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result_dir/6_3_eco_setup_drc.rpt

    # FILL
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    report_corners
}
report_check_types -max_slew -max_capacitance -violators
check_design 1

report_design_area
save_stage 6_3_eco_setup
