proc fail {reason} {
    puts "HOLD ENDS FAIL: $reason"
    exit 1
}

# SETTINGS
foreach name {SIGNOFF_DEF SPEF PLATFORM_DIR MODE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [list $::env(SIGNOFF_DEF) $::env(SPEF) constraints/$mode.sdc] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

# LAYOUT AND TIMING
# One corner a session, as sign-off times it. With both corners loaded, the flow read the
# port ends' hold at FF about 2 ps better than sign-off, so the list is made here and not in
# the edit's own session.
source flow/libraries.tcl
set liberty_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : ""}]
foreach file [concat [corner_libraries $corner $liberty_dir] $macro_libraries] { read_liberty $file }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SIGNOFF_DEF)

# The SPEF goes ahead of the SDC, so that the port budgets take the same reference register
# as in the sign-off session, and again after it, since the timer keeps the net models that it
# reduced while the SDC asked for clock arrivals.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# ENDS
# At FF every end under the flow's 3.5 ps hold margin; at SS the setup slack of the ends that
# the FF list names.
set hold_margin 3.5
if {$corner eq "FF"} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
        puts [format "end %s %s hold %.3f" [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]] [expr {[$path slack] * 1e12}]]
        incr count
    }
    puts "ends $mode $corner: $count under $hold_margin ps"
} else {
    if {![info exists ::env(ENDS)] || ![file readable $::env(ENDS)]} { fail "ENDS names no readable list" }
    set channel [open $::env(ENDS)]
    set count 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^end (\S+) } $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} { fail "no pin $name" }
        set paths [find_timing_paths -path_delay max -to $pin]
        if {![llength $paths]} { fail "no setup path to $name" }
        puts [format "setup %s %.3f" $name [expr {[[lindex $paths 0] slack] * 1e12}]]
        incr count
    }
    close $channel
    puts "ends $mode $corner: setup of $count"
}
puts "HOLD ENDS DONE"
