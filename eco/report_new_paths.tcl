proc fail {reason} {
    puts "NEW PATHS FAIL: $reason"
    exit 1
}

# SETTINGS
foreach name {SIGNOFF_DEF SPEF PLATFORM_DIR MODE CORNER RECORD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} { fail "CORNER is '$corner', not SS or FF" }
set check [expr {$corner eq "SS" ? "max" : "min"}]
foreach file [list $::env(SIGNOFF_DEF) $::env(SPEF) $::env(RECORD) constraints/$mode.sdc] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

# CELLS OF THE FIX
# The spares that the edit used, from its record.
set cells {}
set section ""
set channel [open $::env(RECORD)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(spares used|scan|hold mended|hold left|nets rerouted) } $line -> section]} continue
    if {$section eq "spares used"} { lappend cells [string trim [lindex [split $line |] 1]] }
}
close $channel
if {![llength $cells]} { fail "$::env(RECORD) lists no spare" }

# LAYOUT AND TIMING
# One corner a session, with sign-off's parasitics, propagated clocks and OCV, as sign-off
# times it.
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

# WORST PATH THROUGH EACH CELL
# Through each gate's output, and into and out of each register. The margin is the flow's
# hold margin of 3.5 ps.
set hold_margin 3.5
set worst ""
set under 0
set paths 0
proc report_path {label found} {
    global mode corner check worst worst_label under paths hold_margin
    if {![llength $found]} {
        puts [format "path %-5s %s %s %-60s none" $mode $corner $check $label]
        return
    }
    set path [lindex $found 0]
    set slack [expr {[$path slack] * 1e12}]
    incr paths
    if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_label $label }
    if {$check eq "min" && $slack < $hold_margin} { incr under }
    puts [format "path %-5s %s %s %-60s %8.1f ps  %s -> %s" $mode $corner $check $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}

foreach name $cells {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} { fail "no cell $name in the layout" }
    set master [get_property $cell ref_name]
    if {[string match SDF* $master]} {
        foreach pin {D SI} {
            report_path "to $name/$pin" [find_timing_paths -path_delay $check -to [get_pins $name/$pin] -group_path_count 1]
        }
        report_path "from $name" [find_timing_paths -path_delay $check -from [get_pins $name/CLK] -group_path_count 1]
    } else {
        report_path "through $name/Y" [find_timing_paths -path_delay $check -through [get_pins $name/Y] -group_path_count 1]
    }
}
if {$worst eq ""} { fail "no timed path through the fix's cells" }
puts [format "worst %s %s %s %.1f ps at %s, %d paths, %d under the %.1f ps hold margin" $mode $corner $check $worst $worst_label $paths $under $hold_margin]
puts "NEW PATHS DONE"
