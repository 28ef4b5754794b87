set failures 0

proc result {item ok detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures corner
    puts [expr {$failures ? "CLOCK SKEW $corner FAIL: $failures items" : "CLOCK SKEW $corner PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

proc fail_to_read {what} {
    result read 0 $what
    finish
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unset"}]
if {$corner ni {SS TT FF}} { fail_to_read "CORNER is '$corner', not SS, TT or FF" }
foreach name {SIGNOFF_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail_to_read "$name is not set" }
}
set def_file $::env(SIGNOFF_DEF)
set spef_file [expr {[info exists ::env(SIGNOFF_SPEF)] ? $::env(SIGNOFF_SPEF) : ""}]
foreach file [concat $def_file $spef_file flow/libraries.tcl constraints/func.sdc] {
    if {![file readable $file]} { fail_to_read "cannot read $file" }
}
set target_ps 80.0

# LAYOUT AND ONE CORNER
# One corner a session, so that no latency mixes corners.
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [corner_libraries $corner] $macro_libraries] { read_liberty $lib }
    read_def $def_file
    read_sdc constraints/func.sdc
} message]} { fail_to_read "$message" }
set block [ord::get_db_block]

# CLOCK NETWORK
# From the clk port through buffers, inverters and clock gates to the clock pins of the core's
# flops and macros. Lockup latches are scan-only and are left out, and the tree's dummy loads
# drive nothing.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail_to_read "no clk port or net" }
set sinks {}
set largest_fanout 0
set largest_net ""
set tree_cells 0
set pending [list [$port getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        incr fanout
        if {[[$inst getMaster] isBlock]} {
            lappend sinks "[$inst getName]/$pin"
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            incr tree_cells
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
            lappend sinks "[$inst getName]/$pin"
        }
    }
    if {$fanout > $largest_fanout} {
        set largest_fanout $fanout
        set largest_net [$net getName]
    }
}
if {![llength $sinks]} { fail_to_read "no clock pins reached from clk" }

# A built tree drives each pin from a buffer with a few dozen loads; one net that drives
# hundreds of pins has not been buffered.
if {$tree_cells == 0 || $largest_fanout > 64} {
    result "clock tree" 0 "no clock tree: $tree_cells buffers, $largest_net drives $largest_fanout pins"
    finish
}
result "clock tree" 1 "$tree_cells buffers and inverters, at most $largest_fanout pins on a net ($largest_net)"

# PARASITICS
# Clocks are propagated first, since the estimate gives ideal clock nets no wires.
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted from [file tail $spef_file]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# Parasitics without wire capacitance on the tree would leave its wires out of every latency.
set wire_cap [[get_nets $largest_net] wire_capacitance [sta::cmd_scene] max]
if {$wire_cap <= 0} { fail_to_read "the parasitics ($parasitics) give $largest_net no wire capacitance" }

# SKEW
# Each pin's latency is that of its rising edge from the rising edge of clk, midway between
# its early and late arrival, so the derates widen no pin's figure. The worst arrival of a
# clock pin is its falling edge, half a period later, so the edge is named.
set latencies {}
foreach sink $sinks {
    set pin [get_pins $sink]
    if {$pin eq ""} { fail_to_read "the timer has no pin $sink" }
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach min_max {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
        if {$path eq "NULL" || ![string match "* clk ^ *" " [$path tag] "]} { fail_to_read "no rising clk edge arrives at $sink" }
        lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    lappend latencies [list [expr {[tcl::mathop::+ {*}$arrivals] / 2.0}] $sink]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
result "skew $corner" [expr {$skew <= $target_ps}] \
    [format "%.1f ps over %d pins, at most %.0f (latency %.1f at %s to %.1f at %s), parasitics %s" \
        $skew [llength $latencies] $target_ps $earliest $earliest_pin $latest $latest_pin $parasitics]

finish
