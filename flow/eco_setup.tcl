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

# LOCKUP LATCHES FAR FROM THEIR CLOCK
# A lockup latch is stitched in where the chain's next flop stands, but is clocked from the leaf
# of the launching flop, which can lie far off. In run r32 a reg_clk latch 130 um from its leaf
# buffer read 76.5 ps of clock slew at TT, against the 60 ps that sign-off allows there. A latch
# more than 50 um from its clock driver moves beside that driver, so the long wire carries scan
# data instead, buffered by the repair below on wires estimated from the placement. The latch's
# data path is half a shift cycle, so the longer wire costs no timing.
set far_latches {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set clock_driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    lassign [$inst getLocation] latch_x latch_y
    lassign [$clock_driver getLocation] driver_x driver_y
    set distance [expr {(abs($latch_x - $driver_x) + abs($latch_y - $driver_y)) / 1000.0}]
    if {$distance > 50} {
        lappend far_latches $inst $clock_driver
        puts [format "lockup latch %s: %.1f um from its clock driver %s, moves beside it" \
            [$inst getName] $distance [$clock_driver getName]]
    }
}

if {$setup_miss || $electrical_miss || [llength $far_latches]} {
    set_dont_touch $hold_cells
    remove_fillers
    global_route -start_incremental
    foreach {latch driver} $far_latches {
        $latch setLocation {*}[$driver getLocation]
        $latch setPlacementStatus PLACED
    }
    if {[llength $far_latches]} {
        estimate_parasitics -placement
        set electrical_miss 1
    }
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
