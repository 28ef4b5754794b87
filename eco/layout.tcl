# NAMES
# The database escapes the brackets of flattened names; the netlists and chain lists do not
# escape them in the same way, so both forms are tried.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc netlist_name {name} { string map {\\ {}} $name }

proc find_inst {block name} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is unconnected" }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc microns {dbu} { format %.1f [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

# BASE PLACEMENT
# Every cell with its master, place, orientation and status, fill included, to be compared
# after the edit: a metal-only fix leaves all of them as they were.
proc placement_of {block} {
    set placement [dict create]
    foreach inst [$block getInsts] {
        dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $placement
}

proc check_base_placement {block placement} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placement $name]} { lappend changed "$name added"; continue }
        if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $placement $name]} {
            lappend changed "$name changed"
        }
    }
    if {[llength [$block getInsts]] != [dict size $placement]} { lappend changed "cell count [llength [$block getInsts]] against [dict size $placement]" }
    if {[llength $changed]} { error "[llength $changed] base cells differ, first: [lindex $changed 0]" }
    puts "base placement: [dict size $placement] cells as they were"
}

# SPARES
# A spare is free while every input is on its cluster's tie net (the flop's clock on its tree)
# and no output drives a load.
proc spare_kind {name} {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$} $name -> column row kind]} { return "" }
    return $kind
}

proc spare_cluster {name} {
    regexp {^spare_(\d+)_(\d+)_} $name -> column row
    return ${column}_$row
}

proc spare_free {inst} {
    set tie spare_[spare_cluster [$inst getName]]_tie
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
        } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || [$net getName] ne $tie} { return 0 }
        }
    }
    return 1
}

# The nearest free spare of a kind to a point, within a reach in database units.
proc spares_of_kind {block kind} {
    global spare_lists
    if {![info exists spare_lists]} {
        set spare_lists [dict create]
        foreach inst [$block getInsts] {
            set spare [spare_kind [$inst getName]]
            if {$spare ne ""} { dict lappend spare_lists $spare $inst }
        }
    }
    if {![dict exists $spare_lists $kind]} { error "no spare of kind $kind" }
    return [dict get $spare_lists $kind]
}

proc nearest_spare {block kind point reach {exclude {}}} {
    set best ""
    foreach inst [spares_of_kind $block $kind] {
        set name [$inst getName]
        if {$name in $exclude || ![spare_free $inst]} continue
        set d [distance [inst_centre $inst] $point]
        if {$d <= $reach && ($best eq "" || $d < $best_distance || ($d == $best_distance && $name < [$best getName]))} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

# Frees a spare's pin from its tie and joins it to a net. The spare gates, ties and tie nets
# carry dont_touch from the spare stage, which a fix clears on what it uses.
proc connect_pin {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    return $old
}

# TRACING
# Walks back from a net through buffers, delay cells and inverters to the cell that drives
# the logic, counting inversions. Returns the driving pin and the inversion count.
proc trace_driver {net} {
    set inversions 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} { return [list [lindex [$net getBTerms] 0] $inversions] }
            error "net [$net getName] has no driver"
        }
        set master [[$driver getInst] getMaster]
        set master_name [$master getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} { return [list $driver $inversions] }
        if {[string match INV* $master_name] || [string match CKINV* $master_name]} { incr inversions }
        set net [pin_net [$driver getInst] A]
    }
}

# CHAIN LIST
# The clock tree stage's chain description, read as lines and written back with the new flops
# in place and the counts made good.
proc read_lines {path} {
    set channel [open $path]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# Inserts a flop after another in the chain list. Returns the new lines.
proc chain_insert {lines after name} {
    set index [lsearch -exact $lines "  $after clk"]
    if {$index < 0} { error "chain list: no line for $after" }
    set lines [linsert $lines $index+1 "  $name clk"]
    for {set header $index} {$header >= 0} {incr header -1} {
        if {[regexp {^chain \d+: } [lindex $lines $header]]} break
    }
    if {![regexp {^(chain \d+: .*, )(\d+)( flops, .*)$} [lindex $lines $header] -> head count tail]} { error "chain list: no chain header above $after" }
    lset lines $header "$head[expr {$count + 1}]$tail"
    set off [lsearch -glob $lines "  $name *: spare flop*"]
    if {$off >= 0} { set lines [lreplace $lines $off $off] }
    return $lines
}

proc chain_totals {lines} {
    set lengths {}
    set off_chain 0
    set reading_off 0
    foreach line $lines {
        if {[regexp {^chain \d+: .*, (\d+) flops,} $line -> count]} { lappend lengths $count }
        if {[regexp {^off chain: } $line]} { set reading_off 1; continue }
        if {$reading_off && [string match "  *" $line]} { incr off_chain }
    }
    set index [lsearch -regexp $lines {^off chain: }]
    if {$index >= 0} { lset lines $index "off chain: $off_chain" }
    lset lines [lsearch -regexp $lines {^flops }] "flops [tcl::mathop::+ {*}$lengths]"
    lset lines [lsearch -regexp $lines {^shortest }] "shortest [tcl::mathfunc::min {*}$lengths]"
    lset lines [lsearch -regexp $lines {^longest }] "longest [tcl::mathfunc::max {*}$lengths]"
    return $lines
}

# The chain of a flop in the list, and the flop after it.
proc chain_of {lines name} {
    set index [lsearch -exact $lines "  $name clk"]
    for {set header $index} {$header >= 0} {incr header -1} {
        if {[regexp {^chain (\d+): } [lindex $lines $header] -> chain]} { return $chain }
    }
    return ""
}
