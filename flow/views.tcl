source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
set design caledonia_seg
read_db $result_dir/6_final.odb

switch $::env(VIEW) {
    abstract {
        # ABSTRACT AND NETLIST
        write_abstract_lef $view_dir/$design.lef
        write_verilog $view_dir/$design.v

        # PIN ORDER
        # Each pin's edge and its offset along that edge from the die's south-west corner.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set pins {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} {
                lappend pins [list north $x [$bterm getName] $layer]
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend pins [list south $x [$bterm getName] $layer]
            } elseif {[$box xMin] <= [$die xMin]} {
                lappend pins [list west $y [$bterm getName] $layer]
            } else {
                lappend pins [list east $y [$bterm getName] $layer]
            }
        }
        set order [open $view_dir/${design}_pins.txt w]
        puts $order [format "%-24s %-6s %10s %s" pin edge offset_um layer]
        foreach pin [lsort -real -index 1 [lsort -index 0 $pins]] {
            lassign $pin edge offset name layer
            puts $order [format "%-24s %-6s %10.3f %s" $name $edge $offset $layer]
        }
        close $order
    }
    timing {
        # TIMING MODEL AND PARASITICS
        # One corner a session, so the model holds that corner's delays alone.
        set corner [lindex $corners 0]
        set name [dict get {slow ss typical tt fast ff} $corner]
        set ::clock_tree_built 1
        read_sdc constraints/view.sdc
        set_wire_values
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $view_dir/${design}_$name.spef
        read_spef $view_dir/${design}_$name.spef
        write_timing_model -corner $corner -library_name ${design}_$name $view_dir/${design}_$name.lib
    }
    mode {
        # CONSTRAINTS OF A MODE
        # Written from the layout, so the port budgets name the reference pins they count from.
        set mode $::env(MODE)
        set ::clock_tree_built 1
        read_sdc constraints/$mode.sdc
        write_sdc $view_dir/${design}_$mode.sdc
    }
}
