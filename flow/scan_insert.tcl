source flow/setup.tcl
load_stage 2_3_power_grid

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# FLOP SWAP
# Each plain flop becomes its scan twin under the same name, keeping its data, clock and output
# nets. Flops with an asynchronous set or reset have no twin and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { lappend kept "[$inst getName] $master" }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin for $master" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells left as they are"
foreach line $kept { puts "  kept: $line" }

save_stage 2_4_scan_insert
