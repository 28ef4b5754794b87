proc stop {what} {
    puts "FAIL read $what"
    puts "PATHS FAIL"
    exit 1
}

foreach name {SIGNOFF_DEF SIGNOFF_SPEF MODE CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { stop "CORNER is '$corner', not SS, TT or FF" }
foreach file [list $::env(SIGNOFF_DEF) $::env(SIGNOFF_SPEF) constraints/$mode.sdc] {
    if {![file readable $file]} { stop "cannot read $file" }
}

# LAYOUT, ONE CORNER AND ONE MODE
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [corner_libraries $corner] $macro_libraries] { read_liberty $lib }
    read_def $::env(SIGNOFF_DEF)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    read_spef $::env(SIGNOFF_SPEF)
} message]} { stop $message }

# PATH CLASSES
# Port paths are left to the sign-off command, whose port budgets replace the SDC's.
# Macro paths start or end at an SRAM; register paths are those of the standard-cell flops
# and latches.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
if {[llength $macro_names] != 10} { stop "[llength $macro_names] macros, not 10" }
set macro_cells [get_cells $macro_names]

proc off_macros {pins} {
    lmap pin $pins { expr {[get_full_name [$pin instance]] in $::macro_names ? [continue] : $pin} }
}
set register_clock_pins [off_macros [all_registers -clock_pins]]
set register_data_pins [off_macros [all_registers -data_pins]]

set classes [list \
    register_to_register [list -from $register_clock_pins -to $register_data_pins] \
    from_macro [list -from $macro_cells] \
    to_macro [list -to $macro_cells]]

# WORST PATH OF EACH CLASS
foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    foreach {class options} $classes {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options]
        if {![llength $paths]} { stop "no $check path in class $class" }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        puts [format "path %-6s %-3s %-6s %-22s %8.1f ps  %s -> %s" $mode $corner $check $class \
            [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
puts "PATHS DONE"
