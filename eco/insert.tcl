source flow/setup.tcl
source eco/layout.tcl
set base_dir $::env(BASE_DIR)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

# PATCHED CONES
set registers {}
set connections {}
set clocks [dict create]
set gates {}
set leaves [dict create]
set channel [open $::env(CONES)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        register { lappend registers [lrange $line 1 3] }
        connect { lappend connections [lrange $line 1 3] }
        clock { dict set clocks [lindex $line 1] [lrange $line 2 end] }
        gate { lappend gates [list [lindex $line 1] [lindex $line 2] [lrange $line 3 end]] }
        leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        default { error "cones: unread line '$line'" }
    }
}
close $channel

set placed_before [placement_of $block]
set touched_nets {}
remove_fillers
global_route -start_incremental

# NEW REGISTERS
# A new register takes the scan master of the registers on its clock gate.
set new_insts {}
set cone_nets [dict create]
foreach register $registers {
    lassign $register name kind master
    if {$kind ne "new"} continue
    set sibling [find_inst $block [lindex [dict get $clocks $name] 0]]
    set inst [odb::dbInst_create $block [$sibling getMaster] [db_name $name]]
    lappend new_insts $inst
}

# GATES
# Copied gates and their output nets take the synthesized names behind an eco_ prefix.
foreach gate $gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} { error "no master $master for $name" }
    lappend new_insts $inst
    foreach {pin net} $pins {
        if {[[$inst findITerm $pin] getIoType] eq "OUTPUT"} {
            set db_net [odb::dbNet_create $block eco_$net]
            dict set cone_nets $net $db_net
            [$inst findITerm $pin] connect $db_net
        }
    }
}

# LEAVES
# A leaf is a register or macro output, or a base net that the layout still drives.
proc leaf_net {net} {
    global block leaves cone_nets
    if {[dict exists $cone_nets $net]} { return [dict get $cone_nets $net] }
    set leaf [dict get $leaves $net]
    switch [lindex $leaf 0] {
        output {
            lassign $leaf -> name pin
            set iterm [[find_inst $block $name] findITerm $pin]
            set db_net [$iterm getNet]
            if {$db_net eq "NULL"} {
                set db_net [odb::dbNet_create $block eco_$net]
                $iterm connect $db_net
            }
        }
        reuse {
            lassign $leaf -> base_net name pin
            set db_net [[[find_inst $block $name] findITerm $pin] getNet]
            if {$db_net eq "NULL"} { error "base net $base_net: [db_name $name]/$pin drives nothing in the layout" }
            if {[$db_net getName] ne [db_name $base_net]} { puts "leaf $net: base net $base_net is [$db_net getName] in the layout" }
        }
        default { error "leaf $net: no layout net for '$leaf'" }
    }
    dict set cone_nets $net $db_net
    return $db_net
}

foreach gate $gates {
    lassign $gate name master pins
    set inst [$block findInst eco_$name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set db_net [leaf_net $net]
        $iterm connect $db_net
        lappend touched_nets $db_net
    }
}

# REGISTER INPUTS
# A changed register leaves its old data net, and the base gates that then drive nothing are
# removed.
set removed {}
foreach connection $connections {
    lassign $connection name pin net
    set iterm [[find_inst $block $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend removed {*}[sweep_dead_logic $block $old_net]
    }
    set db_net [leaf_net $net]
    $iterm connect $db_net
    lappend touched_nets $db_net
}
foreach net [dict values $cone_nets] { lappend touched_nets $net }
global_connect

# PLACEMENT
# New cells start at the centre of what they connect to, a new register beside the nearest
# register of its own clock gate, and are legalized with every base cell locked.
foreach pass {1 2 3} {
    foreach inst $new_insts {
        set centre [connection_centre $inst]
        if {$centre eq ""} continue
        if {[dict exists $clocks [netlist_name [$inst getName]]]} {
            set centre [[nearest_inst $block [dict get $clocks [netlist_name [$inst getName]]] {*}$centre] getLocation]
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
legalize_new_cells $block $new_insts $placed_before

# CLOCK AND SCAN ENABLE
# Each new register takes the clock net and the scan enable net of the nearest register on its
# own clock gate, so that it shares their enable, leaf and skew.
foreach register $registers {
    lassign $register name kind master
    if {$kind ne "new"} continue
    set inst [find_inst $block $name]
    set sibling [nearest_inst $block [dict get $clocks $name] {*}[$inst getLocation]]
    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
    puts "clock [$inst getName]: [[[$inst findITerm CLK] getNet] getName] as [$sibling getName]"
}

# SCAN CHAINS
# Each new register goes to its own chain of the shorter length, between the two neighbouring
# core flops whose scan segment it lengthens least. Segments into or out of a synchronizer
# stage and lockup latches are left alone.
set chains [read_chains $base_dir/4_2_scan_chains.txt]
set used {}
foreach register $registers {
    lassign $register name kind master
    if {$kind ne "new"} continue
    set inst [find_inst $block $name]
    lassign [best_segment $block $chains $used $inst] chain position
    lappend used $chain
    set previous [find_inst $block [lindex [dict get $chains $chain flops] $position 1]]
    set next [find_inst $block [lindex [dict get $chains $chain flops] $position+1 1]]
    set segment_net [[$next findITerm SI] getNet]
    [$inst findITerm SI] connect $segment_net
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend touched_nets $segment_net [[$inst findITerm QN] getNet]
    dict set chains $chain flops [linsert [dict get $chains $chain flops] $position+1 [list flop [$inst getName] clk]]
    puts "chain $chain: [$inst getName] between [$previous getName] and [$next getName]"
}
write_chains $chains $result_dir/4_2_scan_chains.txt

# ROUTING
# Only the nets whose pins changed lose their wires; the router keeps every other net.
set touched_nets [lsort -unique [lmap net $touched_nets { $net getName }]]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result_dir/7_1_eco_insert_drc.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_design 1
check_base_placement $block $placed_before

# RECORD
set record [open $result_dir/7_1_eco_insert.txt w]
puts $record "added [llength $new_insts]"
foreach inst $new_insts { puts $record "  [$inst getName] [[$inst getMaster] getName]" }
puts $record "removed [llength $removed]"
foreach name $removed { puts $record "  $name" }
puts $record "rerouted [llength $touched_nets]"
foreach name $touched_nets { puts $record "  $name" }
close $record

report_design_area
save_stage 7_1_eco_insert
