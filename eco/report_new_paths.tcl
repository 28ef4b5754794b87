proc fail {reason} {
    puts "NEW PATHS FAIL: $reason"
    exit 1
}

# SETTINGS
foreach name {SIGNOFF_DEF SPEF PLATFORM_DIR MODE CORNER CONES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} { fail "CORNER is '$corner', not SS or FF" }
set check [expr {$corner eq "SS" ? "max" : "min"}]
foreach file [list $::env(SIGNOFF_DEF) $::env(SPEF) $::env(CONES) constraints/$mode.sdc] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

# REGISTERS OF THE ECO
set registers {}
set channel [open $::env(CONES)]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "register"} { lappend registers [lindex $line 1] }
}
close $channel
if {![llength $registers]} { fail "$::env(CONES) lists no register" }

# LAYOUT AND TIMING
# One corner a session, with sign-off's parasitics, propagated clocks and OCV, as sign-off
# times it.
source flow/libraries.tcl
set liberty_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : ""}]
foreach file [concat [corner_libraries $corner $liberty_dir] $macro_libraries] { read_liberty $file }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SIGNOFF_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# WORST PATHS
# Into each register's data and scan inputs, and from its clock pin.
proc report_path {label paths} {
    global mode corner check
    if {![llength $paths]} {
        puts [format "path %-5s %s %s %-48s none" $mode $corner $check $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "path %-5s %s %s %-48s %8.1f ps  %s -> %s" $mode $corner $check $label [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}

foreach name $registers {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $cell]} { set cell [get_cells -quiet $name] }
    if {![llength $cell]} { fail "no register $name in the layout" }
    set full [get_full_name $cell]
    foreach pin {D SI} {
        report_path "to $full/$pin" [find_timing_paths -path_delay $check -to [get_pins $full/$pin] -group_path_count 1]
    }
    report_path "from $full" [find_timing_paths -path_delay $check -from [get_pins $full/CLK] -group_path_count 1]
}
puts "NEW PATHS DONE"
