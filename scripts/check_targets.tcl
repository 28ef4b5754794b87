set failures 0

proc result {item ok detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "TARGETS FAIL: $failures items" : "TARGETS PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

proc fail_to_read {what} {
    result read 0 $what
    finish
}

foreach name {SIGNOFF_DEF FLOORPLAN_REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail_to_read "$name is not set" }
}
set def_file $::env(SIGNOFF_DEF)
set report_file $::env(FLOORPLAN_REPORT)
foreach file [list $def_file $report_file flow/libraries.tcl] {
    if {![file readable $file]} { fail_to_read "cannot read $file" }
}

# FIGURES OF THE FLOORPLAN CHECK
# Utilization at RTL freeze and the chains traced through this layout come from the floorplan
# check, run on the same DEF just before.
set report [open $report_file]
set text [read $report]
close $report
if {[regexp -line {^FAIL read\s+(.*)$} $text -> reason]} { fail_to_read "floorplan check: $reason" }
# A floorplan check that stopped part way, a crash among them, prints no verdict.
if {![regexp -line {^check_floorplan: (.*)$} $text -> floorplan_verdict]} {
    fail_to_read "the floorplan check did not finish"
}
result "floorplan check" [string match "all items pass" $floorplan_verdict] $floorplan_verdict
foreach {key item} {
    "utilization at synthesis" "utilization at RTL freeze"
    "scan chains traced" "scan chains traced"
    "scan chain balance" "scan chain balance"
    "scan chain description" "scan chain description"
} {
    if {![regexp -line "^(PASS|FAIL) +[string map {" " " +"} $key] +(.*)$" $text -> verdict detail]} {
        fail_to_read "floorplan check printed no '$key' line"
    }
    result $item [expr {$verdict eq "PASS"}] $detail
}
if {![regexp -line {^\s+placed utilization\s+(\S+)%} $text -> floorplan_placed]} {
    fail_to_read "floorplan check printed no placed utilization"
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

# CELLS BY FLAVOUR
# Fillers and decaps only fill what placement left and are not counted; taps are, since they
# take their place in every row.
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um2 $master]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + [um2 $master]}]
    if {[string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    incr cells
    if {$flavour eq "SL"} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + [um2 $master]}]
    }
}
if {[llength $unknown]} { fail_to_read "cells of no known flavour: [lrange [lsort -unique $unknown] 0 5]" }
if {$cells == 0} { fail_to_read "$def_file has no standard cells" }

# UTILIZATION
# The 46% target holds at RTL freeze, where the outline is fixed. Scan flops, taps and repair
# buffers raise the placed figure above it, so that figure is printed beside it, not judged.
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO %-28s %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    "utilization placed" $placed $cell_area $macro_area $core_area]
if {abs($placed - $floorplan_placed) > 1.0} {
    puts [format "INFO %-28s the floorplan check counts %.1f%% with fillers and decaps" "" $floorplan_placed]
}

# SLVT SHARE
set share [expr {100.0 * $slvt_cells / $cells}]
result "SLVT share of cells" [expr {$share <= 35.0}] \
    [format "%.1f%% (%d of %d cells, at most 35%%); %.1f%% of cell area" $share $slvt_cells $cells \
        [expr {100.0 * $slvt_area / $cell_area}]]

# SLVT BY UNIT
# Logic cells carry no unit in their names, so each SLVT cell counts for the unit of the first
# register, macro or port that its output reaches, named by the first two levels of its name.
set unit_names {
    u_gather_walker "gather walker" u_realigner realigner u_icrc ICRC u_staging staging
    u_context_table "context table" u_header_builder "header builder" u_request_queue "request queue"
    u_config_memory "configuration memory" u_intake intake u_segmenter segmenter u_output output
    u_reg_port "register port" u_tap TAP u_mbist "memory BIST"
}
proc unit_of_register {name} {
    foreach part [lrange [split $name .] 0 1] {
        if {[dict exists $::unit_names $part]} { return [dict get $::unit_names $part] }
    }
    return "top level"
}
proc first_unit {inst} {
    set pending [list $inst]
    set seen [dict create $inst 1]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { return ports }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master isBlock] || [$master isSequential]} { return [unit_of_register [$next getName]] }
                if {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend pending $next
                }
            }
        }
    }
    return "no load"
}
set slvt_units {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    dict incr slvt_units [first_unit $inst]
}
foreach unit [lsort [dict keys $slvt_units]] {
    set count [dict get $slvt_units $unit]
    puts [format "INFO %-28s %-22s %5d cells, %4.1f%% of SLVT cells" "SLVT by unit" $unit $count \
        [expr {100.0 * $count / max($slvt_cells, 1)}]]
}

finish
