package require sha256

lassign $argv base_netlist eco_netlist cone_file
set libraries [lrange $argv 3 end]

# CELL FUNCTIONS
# Each combinational output pin becomes a Tcl expression over its input pins. Outputs without a
# function (flops, latches, clock gates, macros) are cut points.
proc read_liberty_functions {path} {
    global function sequential outputs
    set channel [expr {[string match *.gz $path] ? [open "|zcat $path"] : [open $path]}]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*(ff|latch|clock_gating_integrated_cell)\y} $line]} {
            dict set sequential $cell 1
        } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*output\s*;} $line]} {
            dict set outputs $cell $pin 1
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
            dict set function $cell $pin [tcl_expression $text]
        }
    }
    close $channel
}

proc tcl_expression {text} {
    if {$text eq "1"} { return {$::mask} }
    if {$text eq "0"} { return 0 }
    set text [string map {! ~ * & + |} $text]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$in(\1)} text
    return "($text) & \$::mask"
}

set function [dict create]
set sequential [dict create]
set outputs [dict create]
foreach library $libraries { read_liberty_functions $library }

# NETLISTS
# Instances with their master and pins, and the driver of every net. Ports drive their nets.
proc read_netlist {path} {
    set netlist [dict create insts {} driver {} outputs {}]
    set channel [open $path]
    set statement ""
    while {[gets $channel line] >= 0} {
        append statement " " [string trim $line]
        if {![string match *\; $statement]} continue
        read_statement netlist [string trim $statement]
        set statement ""
    }
    close $channel
    dict for {name inst} [dict get $netlist insts] {
        lassign $inst master connections
        dict for {pin net} $connections {
            if {[is_output $master $pin]} { dict set netlist driver $net [list inst $name $pin] }
        }
    }
    return $netlist
}

proc read_statement {netlist_name statement} {
    upvar 1 $netlist_name netlist
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+);$} $statement -> direction -> high low name]} {
        set bits [list $name]
        if {$high ne ""} {
            set bits {}
            for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
        }
        foreach bit $bits {
            if {$direction eq "input"} { dict set netlist driver $bit [list port $bit] }
            if {$direction eq "output"} { dict lappend netlist outputs $bit }
        }
        return
    }
    if {![regexp {^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\);$} $statement -> master name pins]} return
    if {$master in {module wire input output} || [string trim $pins] eq ""} return
    set name [string trimleft $name \\]
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $pins] {
        if {[regexp {^\{(.*)\}$} $net -> bits]} {
            set bits [lmap bit [split $bits ,] { string trimleft [string trim $bit] \\ }]
            set index [llength $bits]
            foreach bit $bits { dict set connections "$pin\[[incr index -1]\]" $bit }
            continue
        }
        set net [string trimleft $net \\]
        if {$net eq ""} continue
        dict set connections $pin $net
    }
    dict set netlist insts $name [list $master $connections]
}

proc is_output {master pin} {
    regsub {\[\d+\]$} $pin {} pin
    dict exists $::outputs $master $pin
}

proc is_cut {master} {
    global function sequential
    expr {[dict exists $sequential $master] || ![dict exists $function $master]}
}

# RANDOM SIMULATION
# Every cut point takes 256 random bits drawn from its name, so both netlists see the same
# values at registers, ports and macro outputs of the same name. A register has changed when
# the signature at one of its data or control pins differs.
set mask [expr {(1 << 256) - 1}]

proc cut_value {key} {
    return [expr "0x[sha2::sha256 -hex $key]"]
}

proc simulate {netlist} {
    global function mask
    set value [dict create]
    set pending [dict create]
    set waiting [dict create]
    set ready {}
    dict for {net source} [dict get $netlist driver] {
        if {[lindex $source 0] eq "port"} { dict set value $net [cut_value "port [lindex $source 1]"] }
    }
    dict for {name inst} [dict get $netlist insts] {
        lassign $inst master connections
        if {[is_cut $master]} {
            dict for {pin net} $connections {
                if {[is_output $master $pin]} { dict set value $net [cut_value "output $name $pin"] }
            }
        }
    }
    dict for {name inst} [dict get $netlist insts] {
        lassign $inst master connections
        if {[is_cut $master]} continue
        set count 0
        dict for {pin net} $connections {
            if {[dict exists $function $master $pin]} continue
            if {$net in {1'b0 1'h0 1'b1 1'h1} || [dict exists $value $net]} continue
            incr count
            dict lappend waiting $net $name
        }
        dict set pending $name $count
        if {$count == 0} { lappend ready $name }
    }
    while {[llength $ready]} {
        set name [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        lassign [dict get $netlist insts $name] master connections
        array unset in
        dict for {pin net} $connections {
            if {[dict exists $function $master $pin]} continue
            set in($pin) [expr {$net in {1'b1 1'h1} ? $mask : ($net in {1'b0 1'h0} ? 0 : [dict get $value $net])}]
        }
        dict for {pin net} $connections {
            if {![dict exists $function $master $pin]} continue
            dict set value $net [expr [dict get $function $master $pin]]
            if {[dict exists $waiting $net]} {
                foreach load [dict get $waiting $net] {
                    dict incr pending $load -1
                    if {[dict get $pending $load] == 0} { lappend ready $load }
                }
            }
        }
    }
    dict for {name count} $pending {
        if {$count} { error "[file tail [dict get $netlist path]]: $name is on a loop or an undriven net" }
    }
    return $value
}

proc pin_signature {values net} {
    if {$net in {1'b0 1'h0}} { return 0 }
    if {$net in {1'b1 1'h1}} { return $::mask }
    if {![dict exists $values $net]} { return "undriven $net" }
    dict get $values $net
}

set base [read_netlist $base_netlist]
dict set base path $base_netlist
set eco [read_netlist $eco_netlist]
dict set eco path $eco_netlist
set base_values [simulate $base]
set eco_values [simulate $eco]
puts "cones: [dict size [dict get $base insts]] base and [dict size [dict get $eco insts]] patched instances simulated"

# CHANGED REGISTERS
# Inputs of cut cells (registers, clock gates, macros) and output ports, compared by name.
# Clock pins are left to the clock tree, and scan pins do not exist yet.
set changed {}
set removed {}
dict for {name inst} [dict get $eco insts] {
    lassign $inst master connections
    if {![is_cut $master]} continue
    if {![dict exists $base insts $name]} {
        lappend changed [list $name new $master]
        continue
    }
    lassign [dict get $base insts $name] base_master base_connections
    set pins {}
    dict for {pin net} $connections {
        if {[is_output $master $pin] || $pin eq "CLK"} continue
        set base_net [expr {[dict exists $base_connections $pin] ? [dict get $base_connections $pin] : "1'b0"}]
        if {[pin_signature $eco_values $net] != [pin_signature $base_values $base_net]} { lappend pins $pin }
    }
    if {[llength $pins]} { lappend changed [list $name changed $master $pins] }
}
# Lockup latches are the layout's own.
dict for {name inst} [dict get $base insts] {
    if {[is_cut [lindex $inst 0]] && ![dict exists $eco insts $name] && ![string match scan_lockup_* $name]} { lappend removed $name }
}
# The chains drive the scan outputs in the layout, which synthesis ties low.
foreach port [dict get $eco outputs] {
    if {[string match scan_out* $port]} continue
    if {[pin_signature $eco_values $port] != [pin_signature $base_values $port]} { error "output $port changed: the script copies no cone to a port" }
}
if {[llength $removed]} { error "registers removed by the patch: $removed" }

# CONES
# Back from each changed pin through patched gates to cut points. A net whose signature some
# net of the layout has is taken from the layout, from a register or a gate before a buffer.
set base_by_signature [dict create]
dict for {net source} [dict get $base driver] {
    if {[lindex $source 0] ne "inst"} continue
    set master [lindex [dict get $base insts [lindex $source 1]] 0]
    set rank [expr {[is_cut $master] ? 0 : ([regexp {^(BUF|HB)} $master] ? 2 : 1)}]
    set signature [dict get $base_values $net]
    if {![dict exists $base_by_signature $signature] || $rank < [lindex [dict get $base_by_signature $signature] 3]} {
        dict set base_by_signature $signature [list $net {*}[lrange $source 1 2] $rank]
    }
}

set gates [dict create]
set leaves [dict create]
proc trace {net} {
    global eco eco_values base_by_signature gates leaves
    if {[dict exists $gates $net] || [dict exists $leaves $net]} return
    if {$net in {1'b0 1'h0}} { dict set leaves $net {const 0}; return }
    if {$net in {1'b1 1'h1}} { dict set leaves $net {const 1}; return }
    set source [dict get $eco driver $net]
    if {[lindex $source 0] eq "port"} { dict set leaves $net [list port [lindex $source 1]]; return }
    lassign $source -> name pin
    lassign [dict get $eco insts $name] master connections
    if {[is_cut $master]} { dict set leaves $net [list output $name $pin]; return }
    set signature [dict get $eco_values $net]
    if {[dict exists $base_by_signature $signature]} {
        dict set leaves $net [list reuse {*}[lrange [dict get $base_by_signature $signature] 0 2]]
        return
    }
    dict set gates $net [list $name $master $connections]
    dict for {input source_net} $connections {
        if {![is_output $master $input]} { trace $source_net }
    }
}

set channel [open $cone_file w]
foreach entry $changed {
    lassign $entry name kind master pins
    lassign [dict get $eco insts $name] master connections
    if {$kind eq "new"} { set pins [dict keys [dict filter $connections script {pin net} { expr {![is_output $master $pin] && $pin ne "CLK"} }]] }
    puts $channel "register $name $kind $master"
    foreach pin $pins {
        set net [dict get $connections $pin]
        trace $net
        puts $channel "connect $name $pin $net"
    }
    if {$kind eq "new"} {
        set clock [dict get $connections CLK]
        set siblings {}
        dict for {other inst} [dict get $eco insts] {
            lassign $inst other_master other_connections
            if {$other ne $name && [dict exists $base insts $other] && [dict exists $other_connections CLK]
                && [dict get $other_connections CLK] eq $clock} { lappend siblings $other }
        }
        if {![llength $siblings]} { error "new register $name shares its clock with no base register" }
        puts $channel "clock $name [lsort $siblings]"
    }
}
dict for {net gate} $gates {
    lassign $gate name master connections
    puts $channel "gate $name $master $connections"
}
dict for {net leaf} $leaves { puts $channel "leaf $net $leaf" }
close $channel

set new_count [llength [lsearch -all -index 1 $changed new]]
puts "cones: [llength $changed] registers changed or new ($new_count new), [dict size $gates] gates to copy, [dict size $leaves] leaves"
foreach entry $changed { puts "  [lrange $entry 0 1] [lindex $entry 3]" }
