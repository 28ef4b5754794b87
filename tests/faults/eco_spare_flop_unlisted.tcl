# deliberate test bug: a spare flop that the ECO stitched into a chain is left out of a copy of the chain list, so its chain in the list is one flop short of the netlist
if {$argc != 3} {
    puts stderr "usage: tclsh tests/faults/eco_spare_flop_unlisted.tcl NETLIST SCAN_CHAINS DAMAGED_SCAN_CHAINS"
    exit 2
}
lassign $argv netlist_file chain_file damaged_file

# SPARE CELLS OF THE NETLIST
# Each cell stands in one statement that ends with a semicolon.
set input [open $netlist_file]
set text [read $input]
close $input
set masters {}
set pins {}
foreach statement [split $text \;] {
    if {![regexp {^\s*(\S+) (spare_\d+_\d+_\S+) \((.*)\)\s*$} $statement -> master name connections]} continue
    dict set masters $name $master
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
        dict set pins $name $pin $net
    }
}
unset text
if {![dict size $masters]} { error "no spare cells in $netlist_file" }

# USED SPARE FLOPS
# A spare flop is in use once one of its data or scan pins has left its cluster's tie net.
set ties {}
dict for {name master} $masters {
    if {[string match TIELO* $master] && [regexp {^(spare_\d+_\d+)_} $name -> cluster]} {
        dict set ties $cluster [dict get $pins $name L]
    }
}
set used {}
foreach name [lsort -dictionary [dict keys $masters]] {
    if {![string match SDFH* [dict get $masters $name]]} continue
    regexp {^(spare_\d+_\d+)_} $name -> cluster
    if {![dict exists $ties $cluster]} { error "no tie cell in cluster $cluster of $netlist_file" }
    foreach pin {D SE SI} {
        if {[dict exists $pins $name $pin] && [dict get $pins $name $pin] ne [dict get $ties $cluster]} {
            lappend used $name
            break
        }
    }
}
if {![llength $used]} { error "no spare flop in use in $netlist_file" }

# FLOP AND ITS CHAIN
set input [open $chain_file]
set lines [split [read -nonewline $input] \n]
close $input
set position -1
foreach flop $used {
    set position [lsearch -exact $lines "  $flop clk"]
    if {$position >= 0} break
}
if {$position < 0} { error "none of the spare flops in use ([join $used {, }]) is on a chain of $chain_file" }
set chain ""
for {set index $position} {$index >= 0} {incr index -1} {
    if {[regexp {^chain (\d+): } [lindex $lines $index] -> chain]} break
}
if {$chain eq ""} { error "no chain header above $flop in $chain_file" }

# The flop goes, and its chain's length and the flop count follow, so the list stays whole.
set lines [lreplace $lines $position $position]
set output {}
foreach line $lines {
    if {[regexp {^chain (\d+): (.*), (\d+) flops, (.*)$} $line -> number ports length rest] && $number == $chain} {
        set line "chain $chain: $ports, [expr {$length - 1}] flops, $rest"
    } elseif {[regexp {^flops (\d+)$} $line -> count]} {
        set line "flops [expr {$count - 1}]"
    }
    lappend output $line
}
set channel [open $damaged_file.new w]
puts $channel [join $output \n]
close $channel
file rename -force $damaged_file.new $damaged_file
puts "left $flop, one of [llength $used] spare flops in use, out of chain $chain of $damaged_file"
