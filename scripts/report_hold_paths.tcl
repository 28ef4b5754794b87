proc fail {reason} {
    puts "HOLD PATHS FAIL: $reason"
    exit 1
}

# SETTINGS
foreach name {SIGNOFF_DEF SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "FF"}]
if {$mode ni {func shift capture mbist tap}} { fail "MODE is '$mode', not func, shift, capture, mbist or tap" }
if {$corner ni {SS TT FF}} { fail "CORNER is '$corner', not SS, TT or FF" }
set count [expr {[info exists ::env(COUNT)] && $::env(COUNT) ne "" ? $::env(COUNT) : 10}]
if {![string is integer -strict $count] || $count < 1} { fail "COUNT is '$count', not a positive whole number" }
set liberty_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : ""}]
if {$liberty_dir ne "" && ![file isdirectory $liberty_dir]} { fail "LIBERTY_DIR $liberty_dir is not a folder" }
set spef $::env(SPEF)
foreach file [list $::env(SIGNOFF_DEF) $spef flow/libraries.tcl constraints/$mode.sdc] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

# Drivers with loads that the SPEF leaves without parasitics. A driver of a net without loads,
# such as the unused carry output of a full adder, needs none.
proc loaded_unannotated {file} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
            -> missing names partial partial_names]} {
        fail "cannot read the parasitic annotation report of $file"
    }
    set names [lmap name [split $names \n] { expr {[string trim $name] eq "" ? [continue] : [string trim $name]} }]
    if {[llength $names] != $missing} { fail "the annotation report of $file lists [llength $names] of $missing drivers" }
    set loaded {}
    foreach name $names {
        set driver [sta::find_pin $name]
        if {$driver eq "NULL"} { fail "the annotation report of $file names $name, which the timer cannot find" }
        set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
        if {$net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { lappend loaded $name }
    }
    if {$partial || [llength $loaded]} {
        fail "$file leaves [llength $loaded] loaded drivers without parasitics and $partial in part\
            ([string trim [lindex [concat $loaded [string trim $partial_names]] 0]] among them)"
    }
    return $missing
}

proc seconds_since {start} { expr {([clock milliseconds] - $start) / 1000} }

# Worst buffered hold path of each endpoint
proc buffered_paths {} {
    find_timing_paths -path_delay min -from $::launch_pins -through $::hold_outputs \
        -group_path_count 100000000 -endpoint_path_count 1
}

# Hold buffers on a path and their delays
proc hold_buffers_on {path_end} {
    set found {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [$point pin]
        set inst [get_full_name [$pin instance]]
        if {[dict exists $::hold_cells $inst] && [$pin is_driver]} {
            if {$previous eq "" || [get_full_name [[lindex $previous 0] instance]] ne $inst} {
                fail "the path to [get_full_name [$path_end pin]] reaches $inst/[get_name [$pin port]] without its input"
            }
            lappend found $inst [expr {([$point arrival] - [lindex $previous 1]) * 1e12}]
        }
        set previous [list $pin [$point arrival]]
    }
    return $found
}

# Clock arrivals and check terms of a path, read from its own report. The report's rounding
# stays below 0.0001 ps at four digits, so every sum is held to 0.001 ps.
proc check_parts {path_end} {
    sta::redirect_string_begin
    sta::report_path_end $path_end
    set text [sta::redirect_string_end]
    set endpoint [get_full_name [$path_end pin]]
    set parts {}
    set clocks {}
    set pin_times {}
    foreach line [split $text \n] {
        if {![regexp {^((?:\s+-?\d+\.\d+)+)\s+(\S.*)$} $line -> numbers description]} continue
        set delay [lindex $numbers 0]
        set time [lindex $numbers end]
        # The closing sum repeats the arrival and required times, the arrival negated.
        switch -glob -- $description {
            "clock network delay*" { lappend clocks $time }
            "clock uncertainty" { dict set parts uncertainty $delay }
            "clock reconvergence pessimism" { dict set parts credit [expr {-$delay}] }
            "library hold time" { dict set parts hold $delay }
            "data arrival time" { if {![dict exists $parts arrival]} { dict set parts arrival $time } }
            "data required time" { if {![dict exists $parts required]} { dict set parts required $time } }
            "slack (*)" { dict set parts slack $time }
            {[v^] *} {
                if {[llength $numbers] == 2 && [regexp {^. (\S+) \(} $description -> pin]} {
                    dict set pin_times $pin $time
                }
            }
        }
    }
    foreach term {uncertainty credit hold arrival required slack} {
        if {![dict exists $parts $term]} { fail "the report of the path to $endpoint has no $term line" }
    }
    if {[llength $clocks] != 2} { fail "the report of the path to $endpoint has [llength $clocks] clock network delay lines, not 2" }
    lassign $clocks launch capture
    dict set parts launch $launch
    dict set parts capture $capture

    # Report against the timer
    set checks [list \
        slack [expr {[$path_end slack] * 1e12}] [dict get $parts slack] \
        arrival [expr {[$path_end data_arrival_time] * 1e12}] [dict get $parts arrival] \
        required [expr {[$path_end data_required_time] * 1e12}] [dict get $parts required] \
        "hold time" [expr {[$path_end margin] * 1e12}] [dict get $parts hold] \
        "capture clock" [expr {[[$path_end target_clk_path] arrival] * 1e12}] $capture \
        "required from its terms" [dict get $parts required] \
            [expr {$capture + [dict get $parts uncertainty] - [dict get $parts credit] + [dict get $parts hold]}] \
        "slack from its terms" [dict get $parts slack] [expr {[dict get $parts arrival] - [dict get $parts required]}]]
    foreach point [get_property $path_end points] {
        set pin [get_full_name [$point pin]]
        if {[dict exists $pin_times $pin]} {
            lappend checks "arrival at $pin" [expr {[$point arrival] * 1e12}] [dict get $pin_times $pin]
        }
    }
    foreach {term timer reported} $checks {
        if {abs($timer - $reported) > 0.001} {
            fail "the path to $endpoint gives $term [format %.4f $timer] ps by the timer and [format %.4f $reported] ps by its report"
        }
    }
    return $parts
}

# The part that sets most of the hold requirement names the cause. The requirement is the
# capture clock's delay past launch, less the credit, plus the hold time and the uncertainty.
proc cause_of {skew hold uncertainty macro_input} {
    if {$skew > $hold && $skew > $uncertainty} { return "capture clock later than launch" }
    if {$macro_input && $hold >= $uncertainty} { return "macro input hold time" }
    return "short path"
}

if {[catch {

    # LIBRARIES AND LAYOUT
    set start [clock milliseconds]
    source flow/libraries.tcl
    set replaced {}
    foreach file [concat [corner_libraries $corner] $macro_libraries] {
        set copy [file join $liberty_dir [file tail $file]]
        if {$liberty_dir ne "" && [file exists $copy]} {
            lappend replaced [file tail $file]
            set file $copy
        }
        read_liberty $file
    }
    if {$liberty_dir ne ""} {
        if {![llength $replaced]} { fail "LIBERTY_DIR $liberty_dir holds none of the $corner libraries" }
        puts "input libraries from $liberty_dir: [join $replaced {, }]"
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(SIGNOFF_DEF)

    # Cells without a Liberty view
    set masters {}
    set macro_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getMaster] 1
        if {[[$inst getMaster] isBlock]} { dict set macro_names [$inst getName] 1 }
    }
    foreach master [dict keys $masters] {
        set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]} }]
        if {[llength $signals] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
            fail "no Liberty view of [$master getName] at $corner"
        }
    }
    if {![dict size $macro_names]} { fail "$::env(SIGNOFF_DEF) has no macro" }

    # CONSTRAINTS
    # The SPEF is read ahead of the SDC so that the SDC's port budgets see the routed clock
    # tree, and again afterwards, because the timer keeps the net models that it reduced while
    # the SDC asked for clock arrivals.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef
    set idle [loaded_unannotated $spef]
    puts "input $spef: $idle drivers of unloaded nets without parasitics, $mode at $corner, [seconds_since $start] s"

    # HOLD BUFFERS
    set hold_cells {}
    set hold_masters {}
    set hold_outputs {}
    foreach cell [get_cells -quiet hold*] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![regexp {^hold\d+$} $name] || ![regexp {^(BUF|HB)} $master]} continue
        dict set hold_cells $name 1
        dict incr hold_masters [regsub {_ASAP7_75t_\w+$} $master {}]
        lappend hold_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    if {![dict size $hold_cells]} { fail "$::env(SIGNOFF_DEF) has no hold buffer" }
    puts "input [dict size $hold_cells] hold buffers\
        ([join [lmap {master number} [lsort -stride 2 $hold_masters] { string cat "$number $master" }] {, }])"

    # ENDPOINT KINDS
    set flop_inputs {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {[get_name [$pin port]] eq "D"} { dict set flop_inputs [get_full_name $pin] 1 }
    }
    set launch_pins [all_registers -clock_pins]
    if {![dict size $flop_inputs]} { fail "no flop has a D pin" }

    # BUFFERED PATHS
    set start [clock milliseconds]
    sta::set_report_path_format full
    sta::set_report_path_digits 4
    set paths {}
    set others {}
    set other_buffers {}
    set timed_ends {}
    foreach path_end [buffered_paths] {
        set endpoint [get_full_name [$path_end pin]]
        dict set timed_ends $endpoint 1
        set startpoint [get_property $path_end startpoint]
        if {[$startpoint is_top_level_port]} { fail "the path to $endpoint starts at port [get_full_name $startpoint]" }
        set macro_input [dict exists $macro_names [get_full_name [[$path_end pin] instance]]]
        set role [$path_end check_role]
        if {$role ne "hold" || (!$macro_input && ![dict exists $flop_inputs $endpoint])} {
            set kind [get_name [[$path_end pin] port]]
            if {$role ne "hold"} {
                set kind "$role at $kind"
            } elseif {$kind eq "D"} {
                set kind "D outside a flop"
            }
            dict incr others $kind
            foreach {buffer delay} [hold_buffers_on $path_end] { dict set other_buffers $buffer 1 }
            continue
        }
        set parts [check_parts $path_end]
        set buffers [hold_buffers_on $path_end]
        set buffer_delay [tcl::mathop::+ 0.0 {*}[dict values $buffers]]
        dict with parts {
            set data [expr {$arrival - $launch - $buffer_delay}]
            set skew [expr {$capture - $credit - $launch}]
        }
        dict set parts data $data
        dict set parts buffer_delay $buffer_delay
        dict set parts buffers [dict keys $buffers]
        dict set parts without [expr {[dict get $parts slack] - $buffer_delay}]
        dict set parts macro_input $macro_input
        dict set parts startpoint [get_full_name $startpoint]
        dict set parts cause [cause_of $skew [dict get $parts hold] [dict get $parts uncertainty] $macro_input]
        dict set paths $endpoint $parts
    }
    if {![dict size $paths]} { fail "no functional hold endpoint has a hold buffer on its paths" }
    puts "input [dict size $timed_ends] endpoints with a hold buffer on a register path, [dict size $paths] of them\
        functional, [seconds_since $start] s"

    # WORST PATHS
    # Removing a buffer would also change the wires and the load of its driver. Neither is
    # counted here.
    set ranked [lsort -real -index 1 [lmap {endpoint parts} $paths { list $endpoint [dict get $parts slack] }]]
    set rank 0
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        set endpoint [lindex $entry 0]
        dict with paths $endpoint {
            incr rank
            puts [format "path %3d endpoint %s from %s" $rank $endpoint $startpoint]
            puts [format "path %3d slack %.1f = launch clock %.1f + data %.1f + hold buffers %.1f - capture clock %.1f\
                + pessimism credit %.1f - hold time %.1f - uncertainty %.1f (ps)" \
                $rank $slack $launch $data $buffer_delay $capture $credit $hold $uncertainty]
            set removed [expr {[llength $buffers] == 1 ? "1 hold buffer" : "[llength $buffers] hold buffers"}]
            puts [format "path %3d without its %s %.1f ps (wire changes not counted), %s" $rank $removed $without $cause]
        }
    }

    # ENDPOINT COUNTS
    set causes {"macro input hold time" "capture clock later than launch" "short path"}
    foreach scope {all macro} {
        set tally {}
        dict for {endpoint parts} $paths {
            if {$scope eq "macro" && ![dict get $parts macro_input]} continue
            foreach group [list total [dict get $parts cause]] {
                dict update tally $group entry {
                    dict incr entry endpoints
                    foreach buffer [dict get $parts buffers] { dict set entry buffer $buffer 1 }
                    if {[dict get $parts without] >= 0} {
                        dict incr entry meet
                        if {[dict get $parts without] < 2} { dict incr entry near }
                    }
                }
            }
        }
        if {![dict exists $tally total]} { fail "no $scope endpoint has a hold buffer" }
        foreach group [concat total $causes] {
            set entry [expr {[dict exists $tally $group] ? [dict get $tally $group] : {}}]
            foreach field {endpoints meet near} {
                set $field [expr {[dict exists $entry $field] ? [dict get $entry $field] : 0}]
            }
            set buffer_count [expr {[dict exists $entry buffer] ? [dict size [dict get $entry buffer]] : 0}]
            puts [format "count %-5s %-31s %5d endpoints, %5d hold buffers, %5d meet hold without them, %4d of these by under 2 ps" \
                $scope $group $endpoints $buffer_count $meet $near]
        }
    }
    set other_counts [lmap {kind number} [lsort -stride 2 $others] { string cat "$number $kind" }]
    puts "count other endpoints with a hold buffer on a register path:\
        [expr {[llength $other_counts] ? [join $other_counts {, }] : "none"}]"
    set used {}
    set needed {}
    dict for {endpoint parts} $paths {
        foreach buffer [dict get $parts buffers] {
            dict set used $buffer 1
            if {[dict get $parts without] < 0} { dict set needed $buffer 1 }
        }
    }
    puts "count [dict size $used] of [dict size $hold_cells] hold buffers lie on the worst buffered path of a functional endpoint,\
        [dict size $needed] of them on a path that misses hold without its buffers"

    # INPUT PORT PATHS
    set port_ends 0
    set port_only 0
    set port_missing 0
    set port_buffers {}
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -through $hold_outputs \
            -group_path_count 100000000 -endpoint_path_count 1] {
        incr port_ends
        if {![dict exists $timed_ends [get_full_name [$path_end pin]]]} { incr port_only }
        set buffers [hold_buffers_on $path_end]
        if {[$path_end slack] * 1e12 - [tcl::mathop::+ 0.0 {*}[dict values $buffers]] < 0} {
            incr port_missing
            foreach buffer [dict keys $buffers] { dict set port_buffers $buffer 1 }
        }
    }
    puts "count $port_ends endpoints have a hold buffer on a path from an input port ($port_only on no register path),\
        $port_missing of these paths miss hold without their buffers, [dict size $port_buffers] buffers on them"
    set spare [lmap buffer [dict keys $used] { expr {[dict exists $needed $buffer] ? [continue] : $buffer} }]
    set on_ports [lmap buffer $spare { expr {[dict exists $port_buffers $buffer] ? $buffer : [continue]} }]
    set on_others [lmap buffer $spare { expr {[dict exists $other_buffers $buffer] ? $buffer : [continue]} }]
    set alone [lmap buffer $spare {
        expr {[dict exists $port_buffers $buffer] || [dict exists $other_buffers $buffer] ? [continue] : $buffer}
    }]
    puts "count [llength $spare] hold buffers lie only on functional paths that meet hold without their buffers,\
        [llength $on_ports] of them also on an input port path that needs them, [llength $on_others] on another endpoint's path,\
        [llength $alone] on neither"

    # RE-TIMED WITHOUT BUFFERS
    # The sums above take the worst buffered path of each endpoint. With every hold buffer's
    # delay set to zero, another buffered path of the same endpoint can become the worst, so
    # the timer is run again to show how far the sums miss.
    set start [clock milliseconds]
    dict for {name unused} $hold_cells {
        set cell [get_cells $name]
        set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input"] \
            -to [get_pins -of_objects $cell -filter "direction == output"] 0
    }
    set retimed {}
    foreach path_end [buffered_paths] {
        set endpoint [get_full_name [$path_end pin]]
        if {![dict exists $paths $endpoint]} continue
        foreach {buffer delay} [hold_buffers_on $path_end] {
            if {abs($delay) > 0.001} { fail "$buffer keeps [format %.4f $delay] ps after its delay was set to zero" }
        }
        dict set retimed $endpoint [expr {[$path_end slack] * 1e12}]
    }
    foreach scope {all macro} {
        set compared 0
        set lower 0
        set meet_sum 0
        set meet_timer 0
        set worst_gap 0.0
        set worst_endpoint ""
        set highest_gap 0.0
        dict for {endpoint parts} $paths {
            if {$scope eq "macro" && ![dict get $parts macro_input]} continue
            if {![dict exists $retimed $endpoint]} { fail "$endpoint lost its buffered path when the buffers were set to zero" }
            set gap [expr {[dict get $retimed $endpoint] - [dict get $parts without]}]
            incr compared
            if {$gap < -0.5} { incr lower }
            if {[dict get $parts without] >= 0} { incr meet_sum }
            if {[dict get $retimed $endpoint] >= 0} { incr meet_timer }
            if {$gap < $worst_gap} {
                set worst_gap $gap
                set worst_endpoint $endpoint
            }
            set highest_gap [expr {max($highest_gap, $gap)}]
        }
        puts [format "check %-5s %5d endpoints re-timed with hold buffers at zero delay, %4d lower than the sum by over 0.5 ps\
            (at most %.1f ps%s), at most %.3f ps above it, meet hold %d by the sums and %d re-timed, %d s" \
            $scope $compared $lower $worst_gap [expr {$worst_endpoint eq "" ? "" : " at $worst_endpoint"}] \
            $highest_gap $meet_sum $meet_timer [seconds_since $start]]
    }

} message]} { fail [string map {\n { }} $message] }

puts "HOLD PATHS DONE"
