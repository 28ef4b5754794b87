proc fail {reason} {
    puts "COMPARE HOLD FAIL: $reason"
    exit 1
}

# SETTINGS
foreach name {SIGNOFF_DEF PLATFORM_DIR MODE CORNER REFERENCE_SPEF FLOW_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift capture mbist tap}} { fail "MODE is '$mode', not func, shift, capture, mbist or tap" }
if {$corner ni {SS TT FF}} { fail "CORNER is '$corner', not SS, TT or FF" }
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
if {![string is integer -strict $count] || $count < 1} { fail "COUNT is '$count', not a positive whole number" }
set liberty_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : ""}]
if {$liberty_dir ne "" && ![file isdirectory $liberty_dir]} { fail "LIBERTY_DIR $liberty_dir is not a folder" }
set reference_spef $::env(REFERENCE_SPEF)
set flow_spef $::env(FLOW_SPEF)
foreach file [list $::env(SIGNOFF_DEF) $reference_spef $flow_spef flow/libraries.tcl constraints/$mode.sdc] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

# Drivers with loads that a SPEF leaves without parasitics. A driver of a net without loads,
# such as the unused carry output of a full adder or an input port that nothing reads, needs
# none.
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

# Hold slack by endpoint
proc hold_slacks {} {
    set slacks {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
            dict set slacks $pin [list $slack [$end check_role]]
        }
    }
    if {![dict size $slacks]} { fail "no endpoint has a hold check" }
    return $slacks
}

# Nets of a SPEF by name, without escapes
proc spef_nets {file} {
    set program {
        /^\*NAME_MAP/ { mapping = 1; next }
        /^\*[A-Z]/ { mapping = 0 }
        mapping && NF == 2 { name[$1] = $2 }
        $1 == "*D_NET" { net = ($2 in name) ? name[$2] : $2; gsub(/\\/, "", net); print net }
    }
    set nets {}
    foreach net [split [exec awk $program $file] \n] { dict set nets $net 1 }
    if {![dict size $nets]} { fail "$file has no nets" }
    return $nets
}

# A spare flop is free, and on no chain, while its D, SI and SE are tied and QN drives nothing.
# One that a fix has used is a register like any other.
proc free_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach pin {D SI SE} {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "" : [$net getFirstOutput]}]
        if {$driver in {NULL ""} || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    set output [[$inst findITerm QN] getNet]
    expr {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1}
}

proc seconds_since {start} { expr {([clock milliseconds] - $start) / 1000} }

if {[catch {

    # SPEF NETS
    # read_spef adds to the parasitics already loaded, so a net that the flow's SPEF lacks would
    # keep its reference values unnoticed. Every net of the reference SPEF must therefore be in
    # the flow's as well.
    set flow_nets [spef_nets $flow_spef]
    set absent [lmap net [dict keys [spef_nets $reference_spef]] { expr {[dict exists $flow_nets $net] ? [continue] : $net} }]
    if {[llength $absent]} { fail "$flow_spef lacks [llength $absent] nets of the reference SPEF, such as [lindex $absent 0]" }

    # LIBRARIES AND LAYOUT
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
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getMaster] 1 }
    foreach master [dict keys $masters] {
        set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]} }]
        if {[llength $signals] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
            fail "no Liberty view of [$master getName] at $corner"
        }
    }

    # CONSTRAINTS
    # The reference SPEF is read ahead of the SDC, so that the SDC's port budgets take the same
    # reference register as in the sign-off session. It is read again afterwards, because the
    # timer keeps the net models that it reduced while the SDC asked for clock arrivals.
    set start [clock milliseconds]
    read_spef $reference_spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # REFERENCE PARASITICS
    read_spef $reference_spef
    set idle [loaded_unannotated $reference_spef]
    set reference [hold_slacks]
    puts "input reference $reference_spef: $idle drivers of unloaded nets without parasitics,\
        [dict size $reference] hold endpoints, [seconds_since $start] s"

    # FLOW PARASITICS
    set start [clock milliseconds]
    read_spef $flow_spef
    set idle [loaded_unannotated $flow_spef]
    set flow [hold_slacks]
    puts "input flow $flow_spef: $idle drivers of unloaded nets without parasitics,\
        [dict size $flow] hold endpoints, [seconds_since $start] s"

    # WORST ENDPOINTS
    set ranked [lsort -real -index 1 [lmap {pin value} $reference { list $pin [lindex $value 0] }]]
    set differences {}
    set rank 0
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        lassign $entry pin reference_slack
        if {![dict exists $flow $pin]} { fail "$pin has a hold check on the reference SPEF only" }
        set flow_slack [lindex [dict get $flow $pin] 0]
        set difference [expr {$flow_slack - $reference_slack}]
        lappend differences $difference
        puts [format "endpoint %4d %-72s %8.1f %8.1f %+7.1f" [incr rank] $pin $reference_slack $flow_slack $difference]
    }

    # SUMMARY
    set sorted [lsort -real $differences]
    set size [llength $sorted]
    set middle [expr {$size / 2}]
    set median [expr {$size % 2 ? [lindex $sorted $middle] : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    puts [format "summary %d worst endpoints, flow minus reference (ps): mean %+.1f, median %+.1f, smallest %+.1f, largest %+.1f" \
        $size [expr {[tcl::mathop::+ {*}$sorted] / $size}] $median [lindex $sorted 0] [lindex $sorted end]]
    foreach label {reference flow} {
        set worst [lindex [lsort -real -index 1 [lmap {pin value} [set $label] { list $pin [lindex $value 0] }]] 0]
        puts [format "summary worst hold on %-9s %8.1f ps at %s" $label [lindex $worst 1] [lindex $worst 0]]
    }

    # ENDPOINT COUNTS
    set scan_inputs [lmap cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
        set name [get_full_name $cell]
        expr {[string match spare_* $name] && [free_spare $name] ? [continue] : "$name/SI"}
    }]
    set lockup_inputs [lmap cell [get_cells -quiet scan_lockup_*] { string cat [get_full_name $cell] /D }]
    if {![llength $scan_inputs] || ![llength $lockup_inputs]} {
        fail "found [llength $scan_inputs] scan flops and [llength $lockup_inputs] lockup latches"
    }
    set only_reference [llength [lmap pin [dict keys $reference] { expr {[dict exists $flow $pin] ? [continue] : $pin} }]]
    set only_flow [llength [lmap pin [dict keys $flow] { expr {[dict exists $reference $pin] ? [continue] : $pin} }]]
    foreach label {reference flow} {
        set slacks [set $label]
        set roles {}
        dict for {pin value} $slacks { dict incr roles [lindex $value 1] }
        set timed_scan [llength [lmap pin $scan_inputs { expr {[dict exists $slacks $pin] ? $pin : [continue]} }]]
        set timed_lockup [llength [lmap pin $lockup_inputs { expr {[dict exists $slacks $pin] ? $pin : [continue]} }]]
        puts [format "count %-9s %6d hold endpoints (%s), scan inputs %d of %d, lockup latch inputs %d of %d" \
            $label [dict size $slacks] [join [lmap {role number} $roles { string cat "$number $role" }] {, }] \
            $timed_scan [llength $scan_inputs] $timed_lockup [llength $lockup_inputs]]
    }
    puts "count endpoints on the reference SPEF only $only_reference, on the flow SPEF only $only_flow"

    # REPAIR ESTIMATES
    # ESTIMATE names the slack that a hold repair left at each end on its own estimates, a line
    # of corner, pin and seconds each. Each end of this corner is set beside the reference.
    if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
        set estimate_file $::env(ESTIMATE)
        if {![file readable $estimate_file] || [file size $estimate_file] == 0} { fail "cannot read $estimate_file" }
        set corner_name [dict get {SS slow TT typical FF fast} $corner]
        set errors {}
        set near_errors {}
        set missed 0
        set handle [open $estimate_file]
        foreach line [split [read -nonewline $handle] \n] {
            if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} { fail "$estimate_file: unread line '$line'" }
            lassign $line line_corner pin seconds
            if {$line_corner ne $corner_name} continue
            set pin [string map {\\ {}} $pin]
            if {![dict exists $reference $pin]} continue
            set reference_slack [lindex [dict get $reference $pin] 0]
            lappend errors [expr {$reference_slack - $seconds * 1e12}]
            if {$seconds * 1e12 < 5} { lappend near_errors [lindex $errors end] }
            if {$reference_slack < 0} { incr missed }
        }
        close $handle
        if {![llength $errors]} { fail "$estimate_file has no end of the $corner_name corner with a hold check here" }
        set sorted [lsort -real $errors]
        set size [llength $sorted]
        puts [format "estimate %d ends, reference minus estimate (ps): mean %+.1f, median %+.1f, smallest %+.1f, largest %+.1f; %d under 0 on the reference" \
            $size [expr {[tcl::mathop::+ {*}$sorted] / $size}] [lindex $sorted [expr {$size / 2}]] [lindex $sorted 0] [lindex $sorted end] $missed]
        # The ends that the repair left within 5 ps of nothing are those that its margin guards.
        if {[llength $near_errors]} {
            set sorted [lsort -real $near_errors]
            set size [llength $sorted]
            puts [format "estimate %d ends under 5 ps on the estimate, reference minus estimate (ps): mean %+.1f, median %+.1f, smallest %+.1f, largest %+.1f" \
                $size [expr {[tcl::mathop::+ {*}$sorted] / $size}] [lindex $sorted [expr {$size / 2}]] [lindex $sorted 0] [lindex $sorted end]]
        }
    }

} message]} { fail [string map {\n { }} $message] }

puts "COMPARE HOLD DONE"
