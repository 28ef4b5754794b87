source flow/libraries.tcl
set result_dir $::env(RESULT_DIR)
set_thread_count 8

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# CORNERS
# The macros have one typical view, which serves both corners under the SDC's wider derate.
define_corners slow fast
foreach lib [concat [corner_libraries SS] $macro_libraries] { read_liberty -corner slow $lib }
foreach lib [concat [corner_libraries FF] $macro_libraries] { read_liberty -corner fast $lib }

proc load_stage {name} {
    global result_dir
    read_db $result_dir/$name.odb
    read_sdc constraints/flow.sdc
    set_wire_values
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
    if {[regexp {unconstrained endpoint} $setup_report]} { error "unconstrained endpoints" }

    set block [ord::get_db_block]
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
