set failures 0

proc result {item ok detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "COUNT CELLS FAIL: $failures items" : "COUNT CELLS PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

proc fail_to_read {what} {
    result read 0 $what
    finish
}

foreach name {SIGNOFF_DEF SYNTH_NETLIST PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail_to_read "$name is not set" }
}
set def_file $::env(SIGNOFF_DEF)
set netlist_file $::env(SYNTH_NETLIST)
foreach file [list $def_file $netlist_file flow/libraries.tcl] {
    if {![file readable $file]} { fail_to_read "cannot read $file" }
}

# LAYOUT
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def_file
} message]} { fail_to_read "$def_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail_to_read "$def_file holds no design" }
proc um2 {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# SYNTHESIZED CELLS
# Names are compared without escapes, since the DEF escapes the brackets that the netlist
# leaves bare.
set netlist [open $netlist_file]
set text [read $netlist]
close $netlist
set synthesized {}
foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\($} $text] {
    if {$master eq "module"} continue
    dict set synthesized $name $master
}
unset text
if {![dict size $synthesized]} { fail_to_read "$netlist_file has no cells" }
proc plain {name} { string map {\\ {}} $name }

# NETS THROUGH BUFFERS
proc is_buffer {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }

# Walks from a net back through buffers and inverters to the pin or port that drives it.
# Returns the kind (port, pin or none), the port name or pin, and the buffers passed.
proc source_of {net} {
    set passed {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $passed] }
        }
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""}} break
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list pin $driver $passed] }
        lappend passed $inst
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $passed]
}

# Walks from a net forward through buffers and inverters. Returns the pins and ports reached,
# each as {port NAME} or {pin ITERM}, and the buffers passed.
proc sinks_of {net} {
    set sinks {}
    set passed {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend passed $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [list pin $iterm]
            }
        }
    }
    list $sinks $passed
}

proc is_lockup {inst} {
    expr {[string match scan_lockup_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]}
}

# A scan pin takes shifted data: a scan flop's SI, a lockup latch's D or a scan_out port.
proc is_scan_sink {sink} {
    lassign $sink kind object
    if {$kind eq "port"} { return [string match scan_out* $object] }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    expr {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]) || ($pin eq "D" && [is_lockup $inst])}
}

# A spare is free while every input is on its own cluster's tie, its clock pin is on the
# free-running clk tree and nothing takes its output. A fix that uses a spare changes one of
# these, and a spare flop that it has used must be on a chain like any other flop.
proc spare_free {inst} {
    if {![regexp {^spare_[0-9]+_[0-9]+_} [$inst getName] cluster]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
            continue
        }
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            if {[lrange [source_of $net] 0 1] ne {port clk}} { return 0 }
            continue
        }
        set driver [expr {$net eq "NULL" ? "" : [$net getFirstOutput]}]
        if {$driver in {NULL ""}} { return 0 }
        set tie [$driver getInst]
        if {![string match $cluster* [$tie getName]] || ![string match TIELO* [[$tie getMaster] getName]]} { return 0 }
    }
    return 1
}

# CLOCK NETWORKS
# From each clock port through buffers, inverters and clock gates to the clock pins.
set clock_cells {}
foreach clock {clk reg_clk tck} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail_to_read "no $clock port or net" }
    set pending [list [$port getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                dict set clock_cells [$inst getName] $clock
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
}

# SCAN ENABLE TREE
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} { fail_to_read "no scan_en port or net" }
set scan_enable_cells {}
lassign [sinks_of [$scan_enable getNet]] scan_enable_sinks passed
foreach inst $passed { dict set scan_enable_cells [$inst getName] 1 }
# Spare flops and clock gates join no chain, so their SE pins are tied low and counted apart.
set scan_enable_pins 0
set spare_scan_enable_pins 0
foreach sink $scan_enable_sinks {
    if {[lindex $sink 0] ne "pin" || [[[lindex $sink 1] getMTerm] getName] ne "SE"} continue
    if {[string match spare_* [[[lindex $sink 1] getInst] getName]]} {
        incr spare_scan_enable_pins
    } else {
        incr scan_enable_pins
    }
}

# CLASSES
# Each cell falls in the first class that takes it. The placed total counts the cells of LEF
# class CORE and its tie kinds; taps, end caps, fillers and decaps are listed beside it.
set classes {
    synthesis_logic    yes "cells under their synthesized name and master: logic, clock gates and the TAP flops"
    resized_logic      yes "logic cells under their synthesized name, resized or of another flavour"
    scan_flops         yes "scan flops that took the place of synthesized flops"
    lockup_latches     yes "lockup latches between clock domains on a chain"
    port_buffers       yes "input and output buffers at the pins"
    scan_enable_tree   yes "buffers from scan_en to the SE pins"
    clock_tree         yes "buffers and inverters of the clk, reg_clk and tck trees"
    hold_scan          yes "hold buffers from a flop output, lockup latch or scan_in to an SI pin, lockup latch or scan_out"
    hold_functional    yes "other hold buffers, after a flop output or a logic gate"
    hold_port          yes "hold buffers in a buffer chain from an input port or to an output port"
    repair_buffers     yes "buffers and inverters of setup, slew and load repair"
    restructured_logic yes "gates and inverters of logic cones that setup repair rebuilt"
    tie_cells          yes "tie cells that placement repair added beside their loads"
    spare_cells        yes "spare gates, flops, clock gates, delay cells and their ties (spare_*)"
    other              yes "none of the above"
    well_taps          no  "well taps within the rows"
    end_caps           no  "end caps at the row ends"
    fillers_decaps     no  "fillers and decaps"
    macros             no  "memory macros"
}
foreach {class counted description} $classes {
    dict set count $class 0
    dict set area $class 0.0
}
set placed_total 0
set placed_area 0.0
set kept_names {}
set kinds {}
set hold_mixed 0
set spare_use {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set type [$master getType]
    set counted [expr {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}]
    if {$counted} {
        incr placed_total
        set placed_area [expr {$placed_area + [um2 $master]}]
    }
    set plain_name [plain $name]
    if {[$master isBlock]} {
        set class macros
        dict set kept_names $plain_name 1
    } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
        set class fillers_decaps
    } elseif {$type eq "CORE_WELLTAP" && [string match TAP_* $name]} {
        set class well_taps
    } elseif {$type eq "CORE_WELLTAP" && [string match PHY_EDGE_* $name]} {
        set class end_caps
    } elseif {[string match spare_* $name]} {
        set class spare_cells
        if {![string match TIELO* $master_name]} {
            dict incr spare_use [list [regsub {_ASAP7.*$} $master_name {}] [expr {[spare_free $inst] ? "free" : "used"}]]
        }
    } elseif {[dict exists $synthesized $plain_name]} {
        dict set kept_names $plain_name 1
        set synthesized_master [dict get $synthesized $plain_name]
        if {[string match SDF* $master_name] && [string match DFF* $synthesized_master]} {
            set class scan_flops
        } elseif {$master_name eq $synthesized_master} {
            set class synthesis_logic
        } else {
            set class resized_logic
        }
    } elseif {[is_lockup $inst]} {
        set class lockup_latches
    } elseif {[regexp {^(input|output)[0-9]+$} $name -> direction] && [is_buffer $inst]} {
        # Hold repair can stand between a port and its buffer, so the port is sought through buffers.
        set class other
        if {$direction eq "input"} {
            if {[lindex [source_of [[$inst findITerm A] getNet]] 0] eq "port"} { set class port_buffers }
        } elseif {"port" in [lmap sink [lindex [sinks_of [[$inst findITerm Y] getNet]] 0] { lindex $sink 0 }]} {
            set class port_buffers
        }
    } elseif {[regexp {^hold(_eco_)?[0-9]+$} $name] && [is_buffer $inst]} {
        lassign [source_of [[$inst findITerm A] getNet]] source_kind source
        lassign [sinks_of [[$inst findITerm Y] getNet]] sinks
        set scan 0
        set other_sinks 0
        set port [expr {$source_kind eq "port" && ![string match scan_in* $source]}]
        if {$source_kind eq "port" && [string match scan_in* $source]} { set scan 1 }
        foreach sink $sinks {
            if {[is_scan_sink $sink]} { set scan 1; continue }
            incr other_sinks
            if {[lindex $sink 0] eq "port"} { set port 1 }
        }
        if {$scan && $other_sinks} { incr hold_mixed }
        set class [expr {$scan ? "hold_scan" : ($port ? "hold_port" : "hold_functional")}]
    } elseif {[dict exists $clock_cells $name]} {
        set class clock_tree
    } elseif {[dict exists $scan_enable_cells $name]} {
        set class scan_enable_tree
    } elseif {[regexp {^remap[0-9]+$} $name]} {
        set class restructured_logic
    } elseif {[is_buffer $inst]} {
        set class repair_buffers
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set class tie_cells
    } else {
        set class other
    }
    if {$class in {synthesis_logic resized_logic scan_flops fillers_decaps}} {
        set pattern ""
    } elseif {[string first . $name] >= 0} {
        set pattern "*.[regsub -all {[0-9]+} [regsub {^.*\.} $name {}] N]"
    } else {
        regexp {^[A-Za-z_]*} $name pattern
    }
    if {$pattern ne ""} { dict incr kinds [list $class $pattern [regsub {x[0-9p]+[a-z]*_ASAP7.*$} $master_name {}]] }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [um2 $master]}]
}

# TABLE
puts [format "%-5s %-20s %7s %10s  %-9s %s" "" class cells area_um2 in_placed description]
set class_total 0
foreach {class counted description} $classes {
    puts [format "CLASS %-20s %7d %10.3f  %-9s %s" $class [dict get $count $class] [dict get $area $class] $counted $description]
    if {$counted eq "yes"} { incr class_total [dict get $count $class] }
}
puts [format "TOTAL %-20s %7d %10.3f  %-9s %s" placed $placed_total $placed_area yes "cells of LEF class CORE and its tie kinds"]

# UTILIZATION
# Taps and end caps take row sites like any cell, so they count towards utilization, though not
# among the placed cells.
set macro_area [dict get $area macros]
set tap_area [expr {[dict get $area well_taps] + [dict get $area end_caps]}]
puts [format "UTILIZATION %.2f%% (placed cells %.3f um2, taps and end caps %.3f um2, macros %.3f um2, core %.3f um2)" \
    [expr {100.0 * ($placed_area + $tap_area + $macro_area) / $core_area}] $placed_area $tap_area $macro_area $core_area]
puts [format "INFO utilization without taps and end caps %.2f%%" [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

# SPARES BY USE
# The spare class, ties left out, split into the spares that a fix has used and those still free.
puts "SPARE_USE kind used free"
set spare_kinds [lsort -unique [lmap key [dict keys $spare_use] { lindex $key 0 }]]
foreach kind $spare_kinds {
    set numbers [lmap use {used free} { expr {[dict exists $spare_use [list $kind $use]] ? [dict get $spare_use [list $kind $use]] : 0} }]
    puts [format "SPARE_USE %-10s %4d %4d" $kind {*}$numbers]
}
set spare_totals [lmap use {used free} { tcl::mathop::+ 0 {*}[dict values [dict filter $spare_use key [list * $use]]] }]
puts [format "SPARE_USE %-10s %4d %4d" total {*}$spare_totals]

# NAMES BY CLASS
foreach {class counted description} $classes {
    foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing [dict filter $kinds key [list $class *]]] {
        lassign $kind class pattern family
        puts [format "KIND %-20s %7d %-28s %s" $class $number $pattern $family]
    }
}

# SYNTHESIZED CELLS GONE
# Repair removes buffers and rebuilds some logic cones, and the scan stitch takes the tie cells
# off scan_out.
set removed {}
dict for {name master} $synthesized {
    if {[dict exists $kept_names $name]} continue
    if {[regexp {^(BUF|INV)} $master]} {
        dict incr removed "buffers and inverters"
    } elseif {[string match TIE* $master]} {
        dict incr removed "tie cells"
    } else {
        dict incr removed "logic gates"
    }
}
set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]
puts "INFO synthesized cells not in the layout: $removed_count of [dict size $synthesized]"
dict for {kind number} $removed { puts [format "INFO %7d %s" $number $kind] }

# SCAN SEGMENTS
# Every SI pin, lockup latch input and scan_out port ends one segment, which begins at a scan
# flop's QN, a lockup latch's Q or a scan_in port. Free spare flops are on no chain.
set segments {}
set capturing {}
set spare_flops 0
set used_spare_flops {}
set used_spare_gates 0
set spare_scan_pins 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match SDF* $master_name] || [string match ICG* $master_name]} { incr spare_scan_pins }
        if {[string match ICG* $master_name] && ![spare_free $inst]} { incr used_spare_gates }
        if {[string match SDF* $master_name]} {
            incr spare_flops
            if {[spare_free $inst]} continue
            lappend used_spare_flops $inst
        } else {
            continue
        }
    }
    if {[string match SDF* $master_name]} {
        lappend segments [[$inst findITerm SI] getNet]
        lappend capturing $inst
    } elseif {[is_lockup $inst]} {
        lappend segments [[$inst findITerm D] getNet]
        lappend capturing $inst
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        lappend segments [$bterm getNet]
        lappend capturing port
    }
}
set histogram {}
set segment_holds 0
set bad_segments 0
foreach relation {port leaf gate tree} {
    dict set relation_segments $relation 0
    dict set relation_holds $relation 0
}
set untraced_segments 0
foreach net $segments capture $capturing {
    lassign [source_of $net] kind source passed
    set ok [expr {$kind eq "port" && [string match scan_in* $source]}]
    if {$kind eq "pin"} {
        set source_inst [$source getInst]
        set pin [[$source getMTerm] getName]
        set ok [expr {($pin eq "QN" && [string match SDF* [[$source_inst getMaster] getName]]) ||
                      ($pin eq "Q" && [is_lockup $source_inst])}]
    }
    if {!$ok} { incr bad_segments }
    set holds [llength [lsearch -all -regexp [lmap inst $passed { $inst getName }] {^hold(_eco_)?[0-9]+$}]]
    dict incr histogram $holds
    incr segment_holds $holds

    # Clock relation
    # Each clock pin is followed up to its nearest clock gate, or to the clock port when it is
    # ungated. Two ungated cells on different nets share no gate and count as tree. A segment
    # with a bad start or an untraced clock pin is left out of every relation, so the relation
    # check fails on it.
    if {!$ok} {
        incr untraced_segments
        continue
    }
    if {$kind eq "port" || $capture eq "port"} {
        set relation port
    } else {
        set clock_nets [lmap cell [list $source_inst $capture] { [$cell findITerm CLK] getNet }]
        set gates {}
        foreach clock_net $clock_nets {
            lassign [source_of $clock_net] clock_kind clock_source
            if {$clock_kind eq "pin" && [[$clock_source getMTerm] getName] eq "GCLK" &&
                [string match ICG* [[[$clock_source getInst] getMaster] getName]]} {
                lappend gates [[$clock_source getInst] getName]
            } elseif {$clock_kind eq "port" && $clock_source in {clk reg_clk tck}} {
                lappend gates ""
            } else {
                lappend gates untraced
            }
        }
        if {"untraced" in $gates} {
            incr untraced_segments
            continue
        }
        lassign $clock_nets launch_clock capture_clock
        lassign $gates launch_gate capture_gate
        if {$launch_clock eq $capture_clock} {
            set relation leaf
        } elseif {$launch_gate ne "" && $launch_gate eq $capture_gate} {
            set relation gate
        } else {
            set relation tree
        }
    }
    dict incr relation_segments $relation
    dict incr relation_holds $relation $holds
}
puts "HOLD_PER_SEGMENT buffers segments"
foreach holds [lsort -integer [dict keys $histogram]] {
    puts [format "HOLD_PER_SEGMENT %2d %6d" $holds [dict get $histogram $holds]]
}
puts "SEGMENT_CLOCK relation segments hold_buffers"
foreach relation {port leaf gate tree} {
    puts [format "SEGMENT_CLOCK %-4s %6d %6d" $relation [dict get $relation_segments $relation] [dict get $relation_holds $relation]]
}

# CHECKS
foreach class {synthesis_logic scan_flops lockup_latches port_buffers scan_enable_tree clock_tree
               hold_scan hold_functional repair_buffers well_taps end_caps macros} {
    result "class $class" [expr {[dict get $count $class] > 0}] "[dict get $count $class] cells"
}
result "classes add up" [expr {$class_total == $placed_total}] \
    "$class_total cells in the classes, $placed_total placed"
# A cell of no class is listed among the KIND lines; more than a few of them means a stage
# names its cells in a way that no query here knows.
set other_limit [expr {$placed_total / 1000}]
result "other cells" [expr {[dict get $count other] <= $other_limit}] \
    "[dict get $count other] cells in no class, at most $other_limit (0.1% of placed cells)"
result "scan segments" [expr {$bad_segments == 0 && [llength $segments] > 0}] \
    "[llength $segments] segments, $bad_segments not starting at a scan flop, lockup latch or scan_in"
result "hold buffers on segments" [expr {$segment_holds == [dict get $count hold_scan]}] \
    "$segment_holds found from the segment ends, [dict get $count hold_scan] in class hold_scan, $hold_mixed also driving other pins"
set relation_total [tcl::mathop::+ {*}[dict values $relation_segments]]
result "segment clock relations" [expr {$relation_total == [llength $segments]}] \
    "$relation_total segments in the relations, [llength $segments] found, $untraced_segments left out with a start or clock pin not traced"
result "scan enable pins" [expr {$scan_enable_pins >= [dict get $count scan_flops]}] \
    "$scan_enable_pins SE pins reached from scan_en, [dict get $count scan_flops] scan flops, spares left out"
result "spare scan enable pins" [expr {$spare_scan_enable_pins <= [llength $used_spare_flops] + $used_spare_gates}] \
    "$spare_scan_enable_pins of $spare_scan_pins spare SE pins reached from scan_en, $spare_flops spare flops, [llength $used_spare_flops] of them used and held to the chains[expr {$used_spare_gates ? ", $used_spare_gates spare clock gates used" : ""}]"

# Used spare flops
# Each must take SE from scan_en without inversion and launch a segment. Part of the scan_en
# tree carries its complement, on which a flop would shift in functional mode. The SI of the
# flop ends a segment of its own, which the segment check above has judged.
set unchained {}
foreach inst $used_spare_flops {
    lassign [source_of [[$inst findITerm SE] getNet]] kind source passed
    set inverters [lmap cell $passed { expr {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]] ? $cell : [continue]} }]
    set enabled [expr {$kind eq "port" && $source eq "scan_en" && [llength $inverters] % 2 == 0}]
    set launching 0
    foreach sink [lindex [sinks_of [[$inst findITerm QN] getNet]] 0] {
        if {[is_scan_sink $sink]} { set launching 1 }
    }
    if {!$enabled || !$launching} { lappend unchained [plain [$inst getName]] }
}
result "used spare flops" [expr {![llength $unchained]}] \
    [string trim "[expr {[llength $used_spare_flops] - [llength $unchained]}] of [llength $used_spare_flops] used spare flops take SE from scan_en without inversion and drive a scan input [lrange $unchained 0 4]"]

finish
