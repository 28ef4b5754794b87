source flow/setup.tcl
source eco/layout.tcl
set base_dir $::env(BASE_DIR)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set block [ord::get_db_block]
set placed_before [placement_of $block]
set um [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {50 * $um}]

# HOLD ENDS
# Release 1.3's ends under the flow's 3.5 ps hold margin at the fast corner each take a free
# spare delay cell ahead of their D pin, an HB1 where one is in reach and an HB3 otherwise,
# where setup at the slow corner keeps 200 ps, several times what a delay cell and its wire
# cost there. The list and the setup slack come from one-corner sessions (eco/hold_ends.tcl).
set hold_margin 3.5
set setup_floor 200.0
set ends {}
set setups [dict create]
set channel [open $::env(HOLD_ENDS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^setup (\S+) (\S+)$} $line -> name slack]} { dict set setups $name $slack }
}
seek $channel 0
while {[gets $channel line] >= 0} {
    if {![regexp {^end (\S+) (\S+) hold (\S+)$} $line -> name start slack]} continue
    if {![dict exists $setups $name]} { error "hold ends: no setup slack for $name" }
    lappend ends [list $slack $name $start [dict get $setups $name]]
}
close $channel
puts "hold ends under $hold_margin ps at the fast corner: [llength $ends]"
global_route -start_incremental
set used {}
set touched {}
set record {}
proc use {role inst anchor} {
    global used record
    lappend used [$inst getName]
    lappend record [list $role [$inst getName] [[$inst getMaster] getName] [microns [distance [inst_centre $inst] $anchor]]]
    return $inst
}

proc new_net {name} {
    global block touched
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    lappend touched $name
    return $net
}

proc join_pin {inst pin net} {
    global touched
    set old [connect_pin $inst $pin $net]
    if {$old ne "NULL"} { lappend touched [$old getName] }
    lappend touched [$net getName]
}

# LEAVES
# The stored bit is bit 127 of the QP context memory's read register, taken from the inverter
# that already makes its Q for the write-back, as M (bit 126) is taken from bit 126. Each
# context's enable is its field gate's enable. The context selects are the read selects of
# M's own per-context registers, each found beside that register's QN on the gate that
# merges the four contexts.
set read_register [find_inst $block u_control.u_config_memory.u_qpc_ram.read_data\[127\]\$_DFFE_PP_]
set stored_bit ""
foreach iterm [[pin_net $read_register QN] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
        set stored_bit [pin_net [$iterm getInst] Y]
    }
}
if {$stored_bit eq ""} { error "no inverter gives [$read_register getName] as Q" }
puts "stored bit: [$stored_bit getName], the Q of [$read_register getName]"

set builder u_datapath.u_header_builder
set ack_register [find_inst $block $builder.ack_request_q\$_DFF_P_]

set enables {}
set selects_n {}
set anchors {}
foreach context {0 1 2 3} {
    set gate [find_inst $block u_control.u_context_table.g_store\[$context\].u_fields_gate.u_icg]
    lappend enables [pin_net $gate ENA]

    set sibling [find_inst $block u_control.u_context_table.g_store\[$context\].fields\[256\]\$_DFF_P_]
    lappend anchors [inst_centre $sibling]
    set sibling_qn [pin_net $sibling QN]
    set found {}
    foreach iterm [$sibling_qn getITerms] {
        set gate_inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$gate_inst getMaster] isSequential]} continue
        set group [string index [[$iterm getMTerm] getName] 0]
        foreach other [$gate_inst getITerms] {
            set other_net [$other getNet]
            if {[$other isOutputSignal] || $other_net eq "NULL" || $other_net eq $sibling_qn} continue
            if {[string index [[$other getMTerm] getName] 0] eq $group} { lappend found $other_net }
        }
    }
    # The group must hold exactly one other net, or the context's select is not one net.
    set found [lsort -unique $found]
    if {[llength $found] != 1} { error "[llength $found] nets beside [$sibling getName]/QN in M's merge, not one select" }
    set select [lindex $found 0]
    lappend selects_n $select
    puts "context $context: enable [[lindex $enables end] getName], read select (inverted) [$select getName] on M's merge gate"
}

# The descriptor's AckReq and PSN registers, found from the registers that the header stage
# loads from them, through the inverters between.
proc descriptor_qn {register} {
    global block
    lassign [trace_driver [pin_net $register D]] driver inversions
    if {[$driver getSigType] ne "SIGNAL" || ![[[$driver getInst] getMaster] isSequential]} { error "[$register getName]/D: no register behind it" }
    if {$inversions % 2 != 1} { error "[$register getName]/D: $inversions inversions from [[$driver getInst] getName]" }
    puts "[$register getName]/D from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    return [$driver getNet]
}
set ack_n [descriptor_qn $ack_register]
set psn_n {}
foreach bit {0 1 2 3} {
    lappend psn_n [descriptor_qn [find_inst $block $builder.psn_q\[$bit\]\$_DFF_P_]]
}

# CONTEXT REGISTERS
# A spare flop on the free-running clock holds its value through an AO22 loop: the enable
# takes the stored bit, its inverse keeps the flop's own output.
set registers {}
set register_q {}
foreach context {0 1 2 3} {
    set anchor [lindex $anchors $context]
    set flop [use "register $context" [nearest_spare $block sdfh $anchor $reach $used] $anchor]
    set here [inst_centre $flop]
    set loop [use "hold loop $context" [nearest_spare $block ao22 $here $reach $used] $here]
    set q_inverter [use "QN to Q $context" [nearest_spare $block inv $here $reach $used] $here]
    set enable_inverter [use "enable inverse $context" [nearest_spare $block inv $here $reach $used] $here]

    set qn [new_net eco_ack_periodic_qn_$context]
    set q [new_net eco_ack_periodic_q_$context]
    set d [new_net eco_ack_periodic_d_$context]
    set enable_n [new_net eco_alloc_select_n_$context]
    $flop setDoNotTouch 0
    [$flop findITerm QN] connect $qn
    join_pin $q_inverter A $qn
    [$q_inverter findITerm Y] connect $q
    join_pin $enable_inverter A [lindex $enables $context]
    [$enable_inverter findITerm Y] connect $enable_n
    join_pin $loop A1 [lindex $enables $context]
    join_pin $loop A2 $stored_bit
    join_pin $loop B1 $enable_n
    join_pin $loop B2 $q
    [$loop findITerm Y] connect $d
    join_pin $flop D $d
    lappend registers $flop
    lappend register_q $q
}

# READ AND RULE
# The context's bit is merged in the context table as M's is, with the same inverted selects:
# OAI22 (sel0', QN0, sel1', QN1) is 1 where context 0 or 1 is read and holds 1. The rule is
# then made at the AckReq register from inverted terms:
#   D = OAI22 (select', low PSN not 15, AckReq', AckReq') = AckReq + select & PSN[3:0] = 15
set read_anchor [inst_centre [lindex $registers 0]]
foreach {pair first second} {01 0 1 23 2 3} {
    set merge [use "merge $pair" [nearest_spare $block oai22 $read_anchor $reach $used] $read_anchor]
    set net [new_net eco_ack_periodic_$pair]
    join_pin $merge A1 [lindex $selects_n $first]
    join_pin $merge A2 [pin_net [lindex $registers $first] QN]
    join_pin $merge B1 [lindex $selects_n $second]
    join_pin $merge B2 [pin_net [lindex $registers $second] QN]
    [$merge findITerm Y] connect $net
    set merged($pair) $net
}
set select_inverter [use "select inverse" [nearest_spare $block nor2 $read_anchor $reach $used] $read_anchor]
set select_n [new_net eco_ack_periodic_select_n]
join_pin $select_inverter A $merged(01)
join_pin $select_inverter B $merged(23)
[$select_inverter findITerm Y] connect $select_n

set rule_anchor [inst_centre $ack_register]
set low_01 [use "PSN bits 0 and 1" [nearest_spare $block nor2 $rule_anchor $reach $used] $rule_anchor]
set low_23 [use "PSN bits 2 and 3" [nearest_spare $block nor2 $rule_anchor $reach $used] $rule_anchor]
set low_nand [use "PSN not 15" [nearest_spare $block nand2 $rule_anchor $reach $used] $rule_anchor]
set rule [use "AckReq rule" [nearest_spare $block oai22 $rule_anchor $reach $used] $rule_anchor]
set psn_01 [new_net eco_psn_ones_01]
set psn_23 [new_net eco_psn_ones_23]
set psn_not_15 [new_net eco_psn_not_15]
join_pin $low_01 A [lindex $psn_n 0]
join_pin $low_01 B [lindex $psn_n 1]
[$low_01 findITerm Y] connect $psn_01
join_pin $low_23 A [lindex $psn_n 2]
join_pin $low_23 B [lindex $psn_n 3]
[$low_23 findITerm Y] connect $psn_23
join_pin $low_nand A $psn_01
join_pin $low_nand B $psn_23
[$low_nand findITerm Y] connect $psn_not_15

# The old D net of the AckReq register keeps its inverter, now with nothing to drive.
set old_d [pin_net $ack_register D]
set old_driver ""
foreach iterm [$old_d getITerms] { if {[$iterm isOutputSignal]} { set old_driver $iterm } }
[$ack_register findITerm D] disconnect
$old_driver disconnect
set removed_nets [list [$old_d getName]]
lappend touched [$old_d getName]
odb::dbNet_destroy $old_d
puts "old D of [$ack_register getName]: [[$old_driver getInst] getName] left unconnected at its output"
# The inverted select runs about 170 um from the context table to the header builder, so it
# takes a spare buffer at each third of the way: the reach of a spare's x1 output is 50 um.
set select_end [inst_centre $rule]
set select_start [inst_centre $select_inverter]
foreach third {1 2} {
    set point [list [expr {[lindex $select_start 0] + $third * ([lindex $select_end 0] - [lindex $select_start 0]) / 3}] \
        [expr {[lindex $select_start 1] + $third * ([lindex $select_end 1] - [lindex $select_start 1]) / 3}]]
    set repeater [use "select repeater $third" [nearest_spare $block buf $point $reach $used] $point]
    set repeated [new_net eco_ack_periodic_select_n_$third]
    join_pin $repeater A $select_n
    [$repeater findITerm Y] connect $repeated
    set select_n $repeated
}
set rule_net [new_net eco_ack_request_d]
join_pin $rule A1 $select_n
join_pin $rule A2 $psn_not_15
join_pin $rule B1 $ack_n
join_pin $rule B2 $ack_n
[$rule findITerm Y] connect $rule_net
[$ack_register findITerm D] connect $rule_net

# SCAN CHAINS
# Each new register follows the chain flop whose segment it lengthens least, one register a
# chain, the shorter chains first. It takes that flop's scan enable, which must carry scan_en
# itself: the tree also has nets of its complement, on which a flop would shift in functional
# mode.
set chains [read_lines $base_dir/4_2_scan_chains.txt]
set chain_lengths [dict create]
foreach line $chains {
    if {[regexp {^chain (\d+): .*, (\d+) flops,} $line -> chain count]} { dict set chain_lengths $chain $count }
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]

proc enable_polarity {net} {
    lassign [trace_driver $net] driver inversions
    if {[$driver getTypeName] ne "dbBTerm" || [$driver getName] ne "scan_en"} { error "[$net getName] is not driven from scan_en" }
    return [expr {$inversions % 2}]
}

set chains_used {}
set scan_record {}
foreach register $registers {
    set here [inst_centre $register]
    set candidates {}
    set current ""
    set previous ""
    foreach line $chains {
        if {[regexp {^chain (\d+): } $line -> chain]} { set current $chain; set previous ""; continue }
        if {[regexp {^off chain: } $line]} { set current ""; continue }
        if {$current eq "" || ![regexp {^  (\S+) (\S+)$} $line -> name domain]} { set previous ""; continue }
        if {$domain eq "clk" && $previous ne "" && $current ni $chains_used
            && ![string match {*.stage\\\[*} $name] && ![string match {*.stage\\\[*} $previous]} {
            set first [inst_centre [find_inst $block $previous]]
            set second [inst_centre [find_inst $block $name]]
            set cost [expr {[distance $first $here] + [distance $here $second] - [distance $first $second]}]
            if {[dict get $chain_lengths $current] > $shortest} { set cost [expr {$cost + 20 * $um}] }
            lappend candidates [list $cost $current $previous $name]
        }
        set previous [expr {$domain eq "clk" ? $name : ""}]
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost chain before after
        set before_inst [find_inst $block $before]
        set after_inst [find_inst $block $after]
        lassign [trace_driver [pin_net $after_inst SI]] driver inversions
        if {[$driver getTypeName] ne "dbITerm" || [[$driver getInst] getName] ne [$before_inst getName]} continue
        set enable [pin_net $before_inst SE]
        if {[enable_polarity $enable] != 0} {
            puts "chain $chain: [$before_inst getName] has SE on [$enable getName], the complement of scan_en, passed over"
            continue
        }
        set segment [pin_net $after_inst SI]
        join_pin $register SI $segment
        join_pin $register SE $enable
        [$after_inst findITerm SI] disconnect
        [$after_inst findITerm SI] connect [pin_net $register QN]
        lappend touched [$segment getName]
        set chains [chain_insert $chains $before [$register getName]]
        lappend chains_used $chain
        lappend scan_record [list [$register getName] $chain $before $after [$enable getName] [microns $cost]]
        puts "chain $chain: [$register getName] between $before and $after, SE [$enable getName] (scan_en, even inversions), detour [microns $cost] um"
        set placed 1
        break
    }
    if {!$placed} { error "no chain segment for [$register getName]" }
}
set chains [chain_totals $chains]
write_lines $result_dir/4_2_scan_chains.txt $chains

# Each end takes the nearest free delay cell, the ends with the least slack first.
set hold_record {}
set hold_left {}
foreach end [lsort -real -index 0 $ends] {
    lassign $end slack pin_name start setup
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin_label]} {
        lappend hold_left [list $pin_name $start $slack "an output port, whose hold the port budget sets"]
        continue
    }
    set inst [find_inst $block $inst_name]
    set here [inst_centre $inst]
    if {$setup eq "none" || $setup < $setup_floor} {
        lappend hold_left [list $pin_name $start $slack "setup slack $setup ps at SS is under $setup_floor ps"]
        continue
    }
    set delay [nearest_spare $block hb1 $here $reach $used]
    if {$delay eq ""} { set delay [nearest_spare $block hb3 $here $reach $used] }
    if {$delay eq ""} {
        lappend hold_left [list $pin_name $start $slack "no free delay cell within 50 um"]
        continue
    }
    use "hold $pin_name" $delay $here
    set end_net [pin_net $inst $pin_label]
    set delayed [new_net eco_hold_[llength $hold_record]]
    join_pin $delay A $end_net
    [$delay findITerm Y] connect $delayed
    [$inst findITerm $pin_label] disconnect
    [$inst findITerm $pin_label] connect $delayed
    lappend touched [$end_net getName]
    lappend hold_record [list $pin_name $start $slack $setup [$delay getName] [microns [distance [inst_centre $delay] $here]]]
}
puts "hold ends mended: [llength $hold_record], left: [llength $hold_left]"

# ROUTING
# Only the nets whose pins changed lose their wires, the tie nets of the clusters used among
# them; the router keeps every other wire. Fill stays in place.
global_connect
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" && $name in $removed_nets} continue
    if {$net eq "NULL"} { error "touched net $name is gone" }
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result_dir/7_1_eco_spares_drc.rpt
check_placement
check_design 1
check_base_placement $block $placed_before

# RECORD
set channel [open $result_dir/7_1_eco_spares.txt w]
puts $channel "spares used [llength $record]"
foreach entry $record { puts $channel "  [join $entry { | }]" }
puts $channel "scan [llength $scan_record]"
foreach entry $scan_record { puts $channel "  [join $entry { | }]" }
puts $channel "hold mended [llength $hold_record]"
foreach entry $hold_record { puts $channel "  [join $entry { | }]" }
puts $channel "hold left [llength $hold_left]"
foreach entry $hold_left { puts $channel "  [join $entry { | }]" }
puts $channel "nets rerouted [llength $touched]"
foreach name $touched { puts $channel "  $name" }
close $channel

save_stage 7_1_eco_spares
