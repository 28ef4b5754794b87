set result_dir $::env(RESULT_DIR)
set view_dir $::env(VIEW_DIR)
set design caledonia_seg
read_db $result_dir/6_final.odb
set block [ord::get_db_block]

set problems {}
proc problem {text} { lappend ::problems $text }

# Names are written as in the netlist, without the backslashes of the database.
proc netlist_name {name} { string map {\\ {}} $name }

# CHAINS AS STITCHED
set chain_file [open $result_dir/4_2_scan_chains.txt]
set chain_lines [split [read -nonewline $chain_file] \n]
close $chain_file

set chain_count ""
set stated [dict create]
set elements [dict create]
set listed_off_chain {}
set section header
foreach line $chain_lines {
    if {[regexp {^chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, (\d+) lockup latches$} $line \
            -> chain in out length latches]} {
        if {$in != $chain || $out != $chain} { problem "chain $chain runs from scan_in\[$in\] to scan_out\[$out\]" }
        dict set stated $chain [list $length $latches]
        dict set elements $chain {}
        set section chain
    } elseif {[regexp {^off chain: (\d+)$} $line -> off_chain_count]} {
        set section off_chain
    } elseif {$line eq ""} {
        set section header
    } elseif {$section eq "chain" && [regexp {^  lockup (\S+) from (\S+) to (\S+)$} $line -> name from to]} {
        dict lappend elements $chain [list lockup $name $from $to]
    } elseif {$section eq "chain" && [regexp {^  (\S+) (\S+)$} $line -> name domain]} {
        dict lappend elements $chain [list flop $name $domain]
    } elseif {$section eq "off_chain" && [regexp {^  (\S+) (\S+): } $line -> name master]} {
        lappend listed_off_chain $name
    } elseif {$section eq "header" && [regexp {^(chains|flops|shortest|longest) (\d+)$} $line -> key value]} {
        if {$key eq "chains"} { set chain_count $value }
    } elseif {$section eq "header" && [regexp {^(Each scan flop puts out|Flops are listed from)} $line]} {
    } else {
        error "$result_dir/4_2_scan_chains.txt: unread line '$line'"
    }
}
if {$chain_count ne "16" || [dict size $elements] != 16} {
    error "$result_dir/4_2_scan_chains.txt: 16 chains expected, header says '$chain_count', [dict size $elements] listed"
}
if {![info exists off_chain_count] || $off_chain_count != [llength $listed_off_chain]} {
    error "$result_dir/4_2_scan_chains.txt: the off-chain list is missing or its count is wrong"
}

# CLOCK OF A PIN
# Followed back through the clock tree, clock gates and inverters to its port. The edge is
# the one on which a flop samples, or on which a latch closes.
set clock_of_net [dict create]
proc clock_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {none none} }
    set start [$net getName]
    if {[dict exists $::clock_of_net $start]} { return [dict get $::clock_of_net $start] }
    set inverted 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            set clock [list [[lindex [$net getBTerms] 0] getName] [expr {$inverted ? "fall" : "rise"}]]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""}} { set clock {none none}; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            set clock [list "[netlist_name [$inst getName]]($master)" none]
            break
        }
    }
    dict set ::clock_of_net $start $clock
    return $clock
}

proc sampling_clock {inst} {
    lassign [clock_of [$inst findITerm CLK]] domain edge
    if {[regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]]} { set edge [dict get {rise fall fall rise none none} $edge] }
    return [list $domain $edge]
}

# SOURCE OF A NET
# Followed back through buffers and inverters to the pin or port that drives it. Returns the
# instance and pin, or the port, and the number of inversions on the way.
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""}} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    return [list undriven $inversions]
}

# SCAN CELLS
# A chain flop must have scan pins and take scan_en without inversion. A lockup latch must
# be open while its clock is low.
proc has_pins {master pins} {
    foreach pin $pins {
        if {[$master findMTerm $pin] eq "NULL"} { return 0 }
    }
    return 1
}

proc check_flop {inst name} {
    set master [$inst getMaster]
    if {![$master isSequential] || ![has_pins $master {SI SE QN CLK}]} {
        problem "$name is a [$master getName], not a scan flop"
        return
    }
    lassign [source_of [[$inst findITerm SE] getNet]] source inversions
    if {$source ne "scan_en" || $inversions % 2} { problem "$name takes SE from $source with $inversions inversions" }
}

proc check_latch {inst name} {
    set master [$inst getMaster]
    if {![$master isSequential] || ![has_pins $master {D Q CLK}] || ![string match DLL* [$master getName]]} {
        problem "$name is a [$master getName], not a lockup latch open on a low clock"
    }
}

# CHAINS
# Each chain is traced backwards through the final netlist: the scan input of every element
# must come from the output of the element listed before it, the first from scan_in and
# scan_out from the last.
set on_chain [dict create]
set records {}
set flop_total 0
set lockup_total 0
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [dict get $stated $chain] length latches
    set previous "scan_in\[$chain\]"
    set previous_domain ""
    set inversions 0
    set domains {}
    set position 0
    set chain_records {}
    foreach element [dict get $elements $chain] {
        set kind [lindex $element 0]
        set name [lindex $element 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            problem "chain $chain: $kind [netlist_name $name] is not in the final database"
            set previous NULL
            continue
        }
        if {[dict exists $on_chain $name]} { problem "chain $chain: [netlist_name $name] is listed twice" }
        dict set on_chain $name $chain

        if {$kind eq "flop"} {
            set input SI
            set output [$inst findITerm QN]
            check_flop $inst [netlist_name $name]
            lassign [sampling_clock $inst] domain edge
            if {$domain ne [lindex $element 2] || $edge ne "rise"} {
                problem "chain $chain: [netlist_name $name] is listed on [lindex $element 2] and clocked by $domain ($edge)"
            }
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                problem "chain $chain: [netlist_name $name] passes from $previous_domain to $domain without a lockup latch"
            }
            incr position
            incr flop_total
            incr inversions
            lappend chain_records "flop $chain $position [netlist_name $name] $domain"
            if {[lindex $domains end] ne $domain} { lappend domains $domain }
            set previous_domain $domain
        } else {
            lassign [lrange $element 2 3] from to
            set input D
            set output [$inst findITerm Q]
            check_latch $inst [netlist_name $name]
            lassign [clock_of [$inst findITerm CLK]] domain edge
            if {$domain ne $from || $domain ne $previous_domain || $edge ne "rise"} {
                problem "chain $chain: lockup [netlist_name $name] is clocked by $domain ($edge) after a $previous_domain flop, listed from $from"
            }
            incr lockup_total
            lappend chain_records "lockup $chain [netlist_name $name] from $from to $to after $position"
            set previous_domain $to
        }

        lassign [source_of [[$inst findITerm $input] getNet]] source hop_inversions
        if {$source ne $previous} {
            problem "chain $chain: $input of [netlist_name $name] comes from [netlist_name $source], not [netlist_name $previous]"
        }
        incr inversions $hop_inversions
        set previous "$name/[[$output getMTerm] getName]"
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    lassign [source_of [expr {$out_port eq "NULL" ? "NULL" : [$out_port getNet]}]] source hop_inversions
    if {$source ne $previous} { problem "chain $chain: scan_out\[$chain\] comes from [netlist_name $source], not [netlist_name $previous]" }
    incr inversions $hop_inversions

    set lockups [llength [lsearch -all -index 0 [dict get $elements $chain] lockup]]
    if {$position != $length || $lockups != $latches} {
        problem "chain $chain: stated $length flops and $latches lockup latches, listed $position and $lockups"
    }
    lappend records "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $position inverting [expr {$inversions % 2 ? "yes" : "no"}] domains $domains"
    lappend records {*}$chain_records
}

# FLOPS OFF THE CHAINS
# Every other flop and latch must be one of the TAP's registers, which reset asynchronously on
# trst_n and have no scan twin, so they keep their state through scan test. The tdo flop
# samples on the falling edge of tck as well, which no chain takes. An unused spare flop is
# off the chains too, on the core clock with its D and scan pins tied low and QN unloaded.
set tap_roles {
    state "TAP controller"
    instruction_shift "instruction register"
    instruction "instruction register"
    bypass_shift "data register"
    data_shift "data register"
    mbist_ctrl "data register"
    tdo "tdo flop"
}
set off_chain_records {}
set off_chain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {[dict exists $on_chain $name]} continue
    incr off_chain

    if {$name ni $listed_off_chain} { problem "[netlist_name $name] is off the chains and not in the flow's list" }
    if {[string match spare_* $name]} {
        lassign [sampling_clock $inst] domain edge
        set untied [lmap pin {D SI SE} {
            set net [[$inst findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver ni {NULL ""} && [string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
            set pin
        }]
        # A spare that a fix has used is a register and must be on a chain.
        if {[llength $untied]} { problem "spare flop [netlist_name $name] has [join $untied { and }] not tied low" }
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
            problem "spare flop [netlist_name $name] drives a load and is off the chains"
            continue
        }
        if {$domain ne "clk" || $edge ne "rise"} { problem "spare flop [netlist_name $name] is clocked by $domain ($edge), not the core clock" }
        if {[llength $untied] || $domain ne "clk" || $edge ne "rise"} continue
        lappend off_chain_records "off_chain [netlist_name $name] clock $domain $edge reason spare flop, scan pins tied low, on no chain until a fix rewires one"
        continue
    }
    if {[has_pins $master {SI SE}]} {
        problem "[netlist_name $name] is a scan flop left off the chains"
        continue
    }
    lassign [sampling_clock $inst] domain edge
    set reset ""
    foreach pin {RESETN SETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        lassign [source_of [$iterm getNet]] source inversions
        if {$source eq "trst_n" && $inversions % 2 == 0} { set reset trst_n }
    }
    set role ""
    regexp {^u_tap\.([a-z_]+)(\\\[|\$)} $name -> register
    if {[info exists register] && [dict exists $tap_roles $register]} { set role [dict get $tap_roles $register] }
    unset -nocomplain register

    if {$domain ne "tck" || $reset ne "trst_n" || $role eq "" || ($role eq "tdo flop") != ($edge eq "fall")} {
        problem "[netlist_name $name] ([$master getName], $domain $edge, reset '$reset') is off the chains without a reason"
        continue
    }
    if {$role eq "tdo flop"} {
        set reason "tdo flop, samples on the falling edge of tck and resets asynchronously on trst_n"
    } else {
        set reason "$role, resets asynchronously on trst_n and keeps its state in test"
    }
    lappend off_chain_records "off_chain [netlist_name $name] clock $domain $edge reason $reason"
}
foreach name $listed_off_chain {
    if {[$block findInst $name] eq "NULL"} { problem "[netlist_name $name] of the flow's off-chain list is not in the final database" }
    if {[dict exists $on_chain $name]} { problem "[netlist_name $name] is on chain [dict get $on_chain $name] and in the flow's off-chain list" }
}

# DESCRIPTION
if {[llength $problems]} {
    foreach text [lrange $problems 0 49] { puts "FAIL $text" }
    error "chain description: [llength $problems] problems in $result_dir/6_final.odb"
}
set path $view_dir/${design}_chains.txt
set description [open $path.new w]
puts $description "design $design"
puts $description "shift procedure: interface note, section Test modes"
puts $description "order scan_in to scan_out"
puts $description "polarity each scan flop passes on the complement of its scan input"
puts $description "count chains 16"
puts $description "count flops $flop_total"
puts $description "count lockups $lockup_total"
puts $description "count off_chain $off_chain"
foreach record $records {
    if {[string match "chain *" $record]} { puts $description "" }
    puts $description $record
}
puts $description ""
foreach record $off_chain_records { puts $description $record }
close $description
file rename -force $path.new $path
puts "chain description: 16 chains, $flop_total flops, $lockup_total lockup latches, $off_chain flops off the chains"
