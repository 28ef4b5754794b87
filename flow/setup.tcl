source flow/libraries.tcl
set result_dir $::env(RESULT_DIR)
set_thread_count 8

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# CORNERS
# A session loads the slow and fast corners, or those that CORNERS names. The macros have one
# typical view, which serves every corner under the SDC's wider derate. The sequential cells
# come from the copies without the clock gates' enable condition, so registers behind a gate
# that scan_en holds open stay timed in shift.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_libraries_of {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
    set libraries [corner_libraries [dict get $corner_libraries_of $corner] $result_dir/liberty]
    foreach lib [concat $libraries $macro_libraries] {
        read_liberty -corner $corner $lib
    }
}

# After the clock tree the constraints are read with clock_tree_built set, so clocks are
# propagated and port budgets count from the registers' mean clock arrival. A stage reads the
# flow's constraints unless it names a mode.
proc load_stage {name {clocks ideal} {constraints flow}} {
    global result_dir
    read_db $result_dir/$name.odb
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc constraints/$constraints.sdc
    set_wire_values
}

# ROUTED PARASITICS
# The routed stages time on the SPEF that the extraction step wrote from the stage's DEF, read
# once for each corner.
proc read_routed_parasitics {name} {
    global result_dir
    foreach corner $::corners { read_spef -corner $corner $result_dir/$name.spef }
}

proc save_stage {name} {
    global result_dir
    write_db $result_dir/$name.odb
    write_def $result_dir/$name.def
    write_verilog $result_dir/$name.v
}

# WIRES
# M8 and M9 get resistance so that drop analysis runs with the grid up to the bumps; the clock
# is estimated on M5, where it is routed, not at the platform's average.
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $::dont_use_cells
}

# CHECKS
# A stage stops on an unconstrained endpoint, an illegal macro, a supply pin off its net or a
# broken grid.
proc check_design {placed} {
    with_output_to_variable setup_report { check_setup -unconstrained_endpoints -verbose }
    puts $setup_report
    # Inputs that the logic leaves unread (pld_tkeep, pld_tlast, the byte bits of reg_addr) are
    # listed too once their delays count from a reference pin; they end no path.
    set block [ord::get_db_block]
    set unconstrained 0
    foreach line [split $setup_report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} continue
        incr unconstrained
    }
    if {$unconstrained} { error "$unconstrained unconstrained endpoints" }

    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "[$inst getName] [[$iterm getMTerm] getName] is on no supply net"
            }
        }
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$inst getOrient] ni {R0 MY MX R180}} {
            error "macro [$inst getName] is unplaced or turned ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] leaves the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    # Before legal placement only the grid itself can be checked.
    set grid_only [expr {$placed ? {} : {-floorplanning}}]
    check_power_grid -net VDD {*}$grid_only
    check_power_grid -net VSS {*}$grid_only
}

# STAGE SETTINGS
# A stage takes further options from the environment, under ORFS's names (CTS_ARGS and the
# like), so a router's own settings stay with the tools.
proc stage_options {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}

# CLOCK LATENCY
# Latency at every rising-edge register and macro clock pin of a clock at a corner, midway
# between early and late. Clock gates lead their registers by design and are left out.
proc clock_latencies {clock corner} {
    set latencies {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
        dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $latencies
}

proc mean_latency {clock corner} {
    set values [dict values [clock_latencies $clock $corner]]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc report_clock_spread {clock} {
    foreach corner $::corners {
        set latencies [lsort -real -stride 2 -index 1 [clock_latencies $clock $corner]]
        lassign [lrange $latencies 0 1] earliest low
        lassign [lrange $latencies end-1 end] latest high
        puts [format "clock spread %s %s: %d pins, latency %.1f to %.1f ps, spread %.1f ps" \
            $clock $corner [expr {[llength $latencies] / 2}] $low $high [expr {$high - $low}]]
        puts "  earliest $earliest"
        puts "  latest $latest"
    }
}

# SLACK BY CORNER
proc report_corners {} {
    foreach corner $::corners {
        puts [format "corner %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
}
