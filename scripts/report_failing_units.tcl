proc stop {what} {
    puts "FAIL read $what"
    puts "FAILING UNITS FAIL"
    exit 1
}

foreach name {SIGNOFF_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "ideal"}]
if {$clocks ni {ideal propagated}} { stop "CLOCKS is '$clocks', not ideal or propagated" }
foreach file [list $::env(SIGNOFF_DEF) constraints/func.sdc] {
    if {![file readable $file]} { stop "cannot read $file" }
}

# PLACED LAYOUT AT SS IN FUNC
# Wires are estimated from placement, as the placer's own timing does.
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [corner_libraries SS] $macro_libraries] { read_liberty $lib }
    read_def $::env(SIGNOFF_DEF)
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc constraints/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} message]} { stop $message }

# UNIT NAMES
# The second level of the hierarchy names the unit, and the first where there is no second.
set unit_names {
    u_gather_walker "gather walker" u_realigner realigner u_icrc ICRC u_staging staging
    u_context_table "context table" u_header_builder "header builder" u_request_queue "request queue"
    u_config_memory "configuration memory" u_intake intake u_segmenter segmenter u_output output
    u_reg_port "register port" u_tap TAP u_mbist "memory BIST"
}
proc unit_of {name} {
    set parts [split [regsub -all {\\.} $name "#"] .]
    foreach part [lrange $parts 0 1] {
        if {[dict exists $::unit_names $part]} { return [dict get $::unit_names $part] }
    }
    return "top level"
}

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
if {[llength $macro_names] != 10} { stop "[llength $macro_names] macros, not 10" }

proc end_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    if {[get_full_name [$pin instance]] in $::macro_names} { return macro }
    return register
}

# FAILING SETUP ENDS
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set units {}
foreach path $paths {
    set end [$path pin]
    set start [get_property $path startpoint]
    set class "[end_kind $start] to [end_kind $end]"
    set unit [expr {[get_property $end is_port] ? "port [regsub {\[.*} [get_full_name $end] {}]" : [unit_of [get_full_name $end]]}]
    set slack [get_property $path slack]
    set register [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*} [get_full_name $end] {}] {}]
    dict lappend units $unit [list $slack $class $register]
}

puts "layout $::env(SIGNOFF_DEF), clocks $clocks, func at SS"
puts "count failing setup ends [llength $paths]"
foreach unit [lsort [dict keys $units]] {
    set ends [lsort -real -index 0 [dict get $units $unit]]
    set classes {}
    set registers {}
    foreach end $ends {
        dict incr classes [lindex $end 1]
        dict incr registers [lindex $end 2]
    }
    puts [format "unit %-24s ends %5d worst %8.1f ps  %s" $unit [llength $ends] [lindex $ends 0 0] \
        [join [lmap {class count} $classes { string cat "$class " $count }] ", "]]
    foreach {register count} $registers {
        puts [format "  register %-60s ends %4d" $register $count]
    }
}
puts "FAILING UNITS DONE"
