set failures 0

proc result {item ok detail} {
    global failures
    puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "check_floorplan: $failures items failed" : "check_floorplan: all items pass"}]
    exit [expr {$failures ? 1 : 0}]
}

# Anything that can't be read fails the check.
proc fail_to_read {what} {
    result read 0 $what
    finish
}

foreach name {PLACED_DEF SCAN_CHAINS SYNTH_NETLIST PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail_to_read "$name is not set" }
}
set def_file $::env(PLACED_DEF)
set chain_file $::env(SCAN_CHAINS)
set netlist_file $::env(SYNTH_NETLIST)
foreach file [list $def_file $chain_file $netlist_file flow/setup.tcl flow/libraries.tcl] {
    if {![file readable $file]} { fail_to_read "cannot read $file" }
}
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def_file
} message]} { fail_to_read "$def_file: $message" }

set block [ord::get_db_block]
if {$block eq "NULL"} { fail_to_read "$def_file holds no design" }
proc um {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# The outline is sized so that the synthesized netlist, macros included, fills 46% of the core
# (within one point). The placed share, with scan twins, taps and repair buffers, is printed.
set netlist [open $netlist_file]
set text [read $netlist]
close $netlist
set synthesized_area 0.0
set unknown {}
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($} $text] {
    if {$master eq "module"} continue
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { lappend unknown $master; continue }
    set synthesized_area [expr {$synthesized_area + [um [$lib_master getWidth]] * [um [$lib_master getHeight]]}]
}
if {[llength $unknown]} { fail_to_read "$netlist_file has cells without LEF: [lsort -unique $unknown]" }
if {$synthesized_area == 0} { fail_to_read "$netlist_file has no cells" }
set utilization [expr {100.0 * $synthesized_area / $core_area}]
result "utilization at synthesis" [expr {abs($utilization - 46.0) <= 1.0}] \
    [format "%.1f%% of %.0f um2 (46%% within 1)" $utilization $core_area]

set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "     placed utilization                 %.1f%%, taps included" [expr {100.0 * $placed_area / $core_area}]]

# MACROS
set expected {
    u_stage_b0_lo fakeram7_64x256 MY   u_stage_b1_lo fakeram7_64x256 R0
    u_stage_b0_hi fakeram7_64x256 MY   u_stage_b1_hi fakeram7_64x256 R0
    u_av_ram fakeram7_64x256 {}        u_qpc_ram fakeram_256x128 {}
    u_sge_ram fakeram_256x128 {}       u_rq_ram0 fakeregfile_128x64 {}
    u_rq_ram1 fakeregfile_128x64 {}    u_rq_ram2 fakeregfile_128x64 {}
}
result "macro count" [expr {[llength $macros] == 10}] "[llength $macros] of 10"
foreach {unit master orientation} $expected {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "*$unit*"]
    if {[llength $found] != 1} { result "macro $unit" 0 "found [llength $found]"; continue }
    set inst [$block findInst [lindex $found 0]]
    set orient [$inst getOrient]
    set ok [expr {[[$inst getMaster] getName] eq $master && $orient in {R0 MY MX R180}
                  && ($orientation eq "" || $orient eq $orientation)}]
    result "orientation $unit" $ok "$orient, [[$inst getMaster] getName]"
}

# Each macro stands flush with a core edge (within 0.1 um) or at least 14 um from it, and no
# cell sits in its 2 um halo.
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$box xMax]}]] \
                   [um [expr {[$box yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$box yMax]}]]]
    set ok 1
    foreach gap $gaps { if {$gap < -0.001 || ($gap > 0.1 && $gap < 14.0)} { set ok 0 } }
    result "edge keep-out [$inst getName]" $ok [format "W %.2f E %.2f S %.2f N %.2f um" {*}$gaps]
}
set halo [ord::microns_to_dbu 2.0]
set intruders 0
foreach inst $cells {
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} { incr intruders }
    }
}
result "macro halos" [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

# PIN SIDES
proc side_of {bterm} {
    global block
    set die [$block getDieArea]
    set pins [$bterm getBPins]
    if {![llength $pins]} { return unplaced }
    set box [[lindex $pins 0] getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set interfaces {
    "work requests" {req_*} north
    "host read requests" {rdreq_*} north
    "payload" {pld_*} north
    "core clock and reset" {clk rst_n} north
    "packets" {pkt_*} south
    "register port" {reg_*} west
    "TAP" {tck trst_n tms tdi tdo} west
    "scan" {scan_*} west
}
set covered {}
foreach {interface patterns side} $interfaces {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {!$hit || $name in $covered} continue
        lappend covered $name
        incr count
        if {[side_of $bterm] ne $side} { lappend wrong "$name [side_of $bterm]" }
    }
    result "pins $interface" [expr {$count > 0 && ![llength $wrong]}] \
        "$count on $side[expr {[llength $wrong] ? ", off: [lrange $wrong 0 3]" : ""}]"
}
set supply {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { lappend supply [$bterm getName] }
}
set stray [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $covered || $name in $supply} continue
    set name
}]
result "pins of no interface" [expr {![llength $stray]}] "[llength $stray] [lrange $stray 0 5]"

# Packet bytes run west to east from byte 0.
set previous -1
set ordered 1
for {set bit 0} {$bit < 512} {incr bit 8} {
    set bterm [$block findBTerm "pkt_tdata\[$bit\]"]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { set ordered 0; break }
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    if {$x <= $previous} { set ordered 0 }
    set previous $x
}
result "packet byte order" $ordered "byte 0 at the west"

# SCAN CHAINS
# Each chain is traced from its scan_in port through scan inputs, lockup latches, buffers and
# inverters
# to its scan_out port. Repair may put an inverter pair into a chain.
proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} { lappend found [list flop $inst QN] }
        if {[string match DLL* $master] && $pin eq "D"} { lappend found [list lockup $inst Q] }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[next_stage $out] }
        }
    }
    return $found
}
# A chain ends where its last net reaches scan_out, maybe through the port's buffer.
proc reaches_port {net port} {
    if {[$port getNet] eq $net} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
        }
    }
    return 0
}

set lengths {}
set broken {}
set chain_ok 1
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} { set chain_ok 0; lappend lengths 0; continue }
    set net [$port getNet]
    set flops 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        if {[reaches_port $net $out]} { set ended 1; break }
        set next [next_stage $net]
        if {[llength $next] != 1} break
        lassign [lindex $next 0] kind inst pin
        if {$kind eq "flop"} { incr flops }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} break
    }
    if {!$ended} {
        set chain_ok 0
        lappend broken "$chain after $flops flops at [$net getName]"
    }
    lappend lengths $flops
}
result "scan chains traced" $chain_ok \
    [expr {$chain_ok ? "16 chains from scan_in to scan_out" : "broken: [lrange $broken 0 3]"}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result "scan chain balance" [expr {$shortest > 0 && ($longest - $shortest) <= 0.01 * $longest}] \
    "$shortest to $longest flops"

# The chain description agrees with the layout.
set description [open $chain_file]
set text [read $description]
close $description
set described {}
foreach {line count} [regexp -all -inline -line {^chain \d+: .*, (\d+) flops} $text] { lappend described $count }
result "scan chain description" [expr {$described eq $lengths}] "[llength $described] chains described"

# ROUTING LAYERS
set setup [open flow/setup.tcl]
set settings [read $setup]
close $setup
if {![regexp -- {set_routing_layers -signal M(\d)-M(\d)} $settings -> lowest highest]} {
    fail_to_read "flow/setup.tcl sets no signal routing layers"
}
result "signal routing layers" [expr {$lowest >= 1 && $highest <= 7}] "M$lowest to M$highest"
# The database gives no way to walk a wire's shapes from Tcl, so the NETS section of the DEF
# is read: every routed segment names its layer after ROUTED or NEW.
set high_wires 0
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {[string match "END NETS*" $line]} { set in_nets 0 }
    if {!$in_nets} continue
    foreach {match level} [regexp -all -inline {(?:ROUTED|NEW) M(\d+)} $line] {
        if {$level > 7} { incr high_wires }
    }
}
close $def
result "signal wires above M7" [expr {$high_wires == 0}] "$high_wires segments"

finish
