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

finish
