# NAMES
# The database escapes the brackets of flattened names; the netlists and cone lists do not.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc netlist_name {name} { string map {\\ {}} $name }

proc find_inst {block name} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

# BASE PLACEMENT
# Every placed cell but fill, with its place and orientation, to be compared after the edit.
proc placement_of {block} {
    set placement [dict create]
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set placement [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $placement
}

proc check_base_placement {block placement} {
    set moved {}
    dict for {name place} $placement {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} { lappend moved $name }
    }
    if {[llength $moved]} { error "[llength $moved] base cells moved, first [lindex $moved 0]" }
    puts "base placement: [dict size $placement] cells in place"
}

# Base cells are locked while the new ones are legalized, and get their own status back after.
proc legalize_new_cells {block new_insts placement} {
    set new_names [lmap inst $new_insts { $inst getName }]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
    }
    foreach inst $new_insts { $inst setPlacementStatus PLACED }
    detailed_placement
    dict for {name place} $placement {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $place 3] }
    }
}

# DEAD LOGIC
# Removes the gates that drive nothing once a register has left its old data net, back to
# registers, macros and gates that still drive other loads. Returns the removed names.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

proc sweep_dead_logic {block net} {
    set removed {}
    set pending [list [$net getName]]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_loads $net]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set inputs {}
            set busy 0
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
                if {[$iterm isOutputSignal]} {
                    if {$other ne $net && [net_loads $other]} { set busy 1 }
                } else {
                    lappend inputs [$other getName]
                }
            }
            if {$busy} continue
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            lappend pending {*}$inputs
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    return $removed
}

# PLACES
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the placed cells that share a signal net of up to 32 pins with the cell.
proc connection_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [inst_centre $other_inst] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc nearest_inst {block names x y} {
    set best ""
    foreach name $names {
        set inst [find_inst $block $name]
        if {![$inst isPlaced]} continue
        lassign [inst_centre $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# CHAIN LIST
# The clock tree stage's chain list, with each chain's flops and lockup latches in order.
proc read_chains {path} {
    set channel [open $path]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set chains [dict create]
    set tail {}
    set chain ""
    foreach line $lines {
        if {[regexp {^chain (\d+): } $line -> chain]} {
            dict set chains $chain flops {}
        } elseif {[regexp {^off chain: } $line]} {
            set chain ""
            lappend tail $line
        } elseif {$chain ne "" && [regexp {^  lockup (\S+) from (\S+) to (\S+)$} $line -> name from to]} {
            dict with chains $chain { lappend flops [list lockup $name "$from $to"] }
        } elseif {$chain ne "" && [regexp {^  (\S+) (\S+)$} $line -> name domain]} {
            dict with chains $chain { lappend flops [list flop $name $domain] }
        } elseif {$chain eq "" && [llength $tail]} {
            lappend tail $line
        }
    }
    dict set chains tail $tail
    return $chains
}

proc chain_length {entries} { llength [lsearch -all -index 0 $entries flop] }

proc write_chains {chains path} {
    set lengths {}
    dict for {chain entries} $chains {
        if {$chain ne "tail"} { lappend lengths [chain_length [dict get $entries flops]] }
    }
    set channel [open $path w]
    puts $channel "chains [llength $lengths]"
    puts $channel "flops [tcl::mathop::+ {*}$lengths]"
    puts $channel "shortest [tcl::mathfunc::min {*}$lengths]"
    puts $channel "longest [tcl::mathfunc::max {*}$lengths]"
    puts $channel "Each scan flop puts out the complement of its scan input, so a chain of n flops inverts n times."
    puts $channel "Flops are listed from scan_in to scan_out."
    puts $channel ""
    dict for {chain entries} $chains {
        if {$chain eq "tail"} continue
        set entries [dict get $entries flops]
        set latches [llength [lsearch -all -index 0 $entries lockup]]
        puts $channel "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [chain_length $entries] flops, $latches lockup latches"
        foreach entry $entries {
            lassign $entry kind name domain
            if {$kind eq "flop"} {
                puts $channel "  $name $domain"
            } else {
                puts $channel "  lockup $name from [lindex $domain 0] to [lindex $domain 1]"
            }
        }
    }
    puts $channel ""
    foreach line [dict get $chains tail] { puts $channel $line }
    close $channel
}

# The segment of an unused chain of the shortest length that the new flop lengthens least,
# between two core flops, neither a synchronizer stage, the second fed straight by the first.
proc best_segment {block chains used inst} {
    set lengths {}
    dict for {chain entries} $chains {
        if {$chain ne "tail"} { dict set lengths $chain [chain_length [dict get $entries flops]] }
    }
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    lassign [inst_centre $inst] x y
    set candidates {}
    dict for {chain length} $lengths {
        if {$length != $shortest || $chain in $used} continue
        set entries [dict get $chains $chain flops]
        for {set position 0} {$position < [llength $entries] - 1} {incr position} {
            lassign [lindex $entries $position] kind name domain
            lassign [lindex $entries $position+1] next_kind next_name next_domain
            if {$kind ne "flop" || $next_kind ne "flop" || $domain ne "clk" || $next_domain ne "clk"} continue
            if {[string match {*.stage\\\[*} $name] || [string match {*.stage\\\[*} $next_name]} continue
            lassign [inst_centre [$block findInst $name]] x1 y1
            lassign [inst_centre [$block findInst $next_name]] x2 y2
            set cost [expr {abs($x - $x1) + abs($y - $y1) + abs($x - $x2) + abs($y - $y2) - abs($x1 - $x2) - abs($y1 - $y2)}]
            lappend candidates [list $cost $chain $position $name $next_name]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost chain position name next_name
        set driver [[[$block findInst $next_name] findITerm SI] getNet]
        set driver [$driver getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne $name} continue
        return [list $chain $position]
    }
    error "no scan segment for [$inst getName]"
}
