source flow/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# CLOCK OF EACH FLOP
# Follows the clock pin back through buffers, inverters and clock gates to its port, and
# counts the inversions on the way.
proc clock_of {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""}} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            if {[string match INV* $master] || [string match CKINV* $master]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
    }
}

# Where a D pin is fed from a flop of another clock or from a port, the flop is a synchronizer's first stage.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver in {NULL ""}} { return 0 }
    set source [$driver getInst]
    if {![[$source getMaster] isSequential] || [[$source getMaster] isBlock]} { return 0 }
    return [expr {[clock_of [$source findITerm CLK]] ne $domain}]
}

# SCAN FLOPS
set flops {}
set off_chain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![string match SDF* [$master getName]]} {
        lappend off_chain [list [$inst getName] [$master getName]]
        continue
    }
    set domain [clock_of [$inst findITerm CLK]]
    if {[string match SDFL* [$master getName]]} { lset domain 1 [expr {![lindex $domain 1]}] }
    if {[lindex $domain 1]} { error "[$inst getName] shifts on a falling edge, which the chains don't take" }
    set location [$inst getLocation]
    set core_clock [expr {[lindex $domain 0] eq "clk"}]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1] [lindex $domain 0] $core_clock]
}

# CHAIN ORDER
# Flops are cut by height into sixteen bands of equal count. Each chain runs east along the
# upper half of its band and back west along the lower half, so both ends lie near the scan
# pins on the west edge.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    # Flops of the register port and TAP clocks lie at the west end: they open the chain on the
    # way out and close it on the way back, so it changes clock at most twice for each.
    set lower [lsort -integer -decreasing -index 4 [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]]
    set upper [lsort -integer -index 4 [lsort -integer -index 1 [lrange $band $half end]]]
    set order [concat $upper $lower]

    # No chain ends on a synchronizer's first stage, which would then drive scan_out: the
    # nearest flop that is none moves to the end.
    set end [expr {[llength $order] - 1}]
    while {[first_stage [lindex $order $end 0] [list [lindex $order $end 3] 0]]} { incr end -1 }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    lappend chains $order
}

# STITCHING
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_domain ""
    set previous_clock_net NULL
    set lockups 0
    set lines {}
    foreach entry $order {
        lassign $entry inst x y domain
        set si_net $previous_net
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Lockup latch on the launching clock, open while it is low: the data move half a
            # cycle later, so a late capture clock in the next domain can't take them early.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock_net
            set si_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $si_net
            lappend lines "  lockup [$latch getName] from $previous_domain to $domain"
            incr lockups
        }
        [$inst findITerm SI] connect $si_net
        lappend lines "  [$inst getName] $domain"
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_domain $domain
        set previous_clock_net [[$inst findITerm CLK] getNet]
    }

    # The RTL ties scan_out low; the chain end takes the port over from the tie cell.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
    }
    $out_port connect $previous_net
    lappend report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops, $lockups lockup latches"
    lappend report {*}$lines
}
global_connect

# CHAIN DESCRIPTION
set lengths [lmap order $chains { llength $order }]
set description [open $result_dir/scan_chains.txt w]
puts $description "chains $chain_count"
puts $description "flops $total"
puts $description "shortest [tcl::mathfunc::min {*}$lengths]"
puts $description "longest [tcl::mathfunc::max {*}$lengths]"
puts $description "Each scan flop puts out the complement of its scan input, so a chain of n flops inverts n times."
puts $description "Flops are listed from scan_in to scan_out."
puts $description ""
foreach line $report { puts $description $line }
puts $description ""
puts $description "off chain: [llength $off_chain]"
foreach entry $off_chain {
    lassign $entry name master
    if {[string match DFFASRHQN* $master]} {
        puts $description "  $name $master: TAP register with an asynchronous reset on trst_n, which has no scan twin; the TAP keeps its state through scan test"
    } else {
        puts $description "  $name $master: no scan twin"
    }
}
close $description
puts "scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

check_design 0
save_stage 3_2_scan_stitch
