# deliberate test bug: the ECO's flop on chain 7 is left out of a copy of the chain list, so the list is one flop short of the netlist
if {$argc != 2} {
    puts stderr "usage: tclsh tests/faults/eco_chain_flop_unlisted.tcl SCAN_CHAINS DAMAGED_SCAN_CHAINS"
    exit 2
}
lassign $argv chain_file damaged_file

set input [open $chain_file]
set lines [split [read -nonewline $input] \n]
close $input

# The flop goes, and the chain's length and the flop count follow, so the list stays whole.
set flop {  u_datapath.u_header_builder.mig_req_q$_DFF_P_ clk}
set position [lsearch -exact $lines $flop]
if {$position < 0} { error "no line '$flop' in $chain_file" }
set lines [lreplace $lines $position $position]
set output {}
foreach line $lines {
    if {[regexp {^chain 7: (.*), (\d+) flops, (.*)$} $line -> ports length rest]} {
        set line "chain 7: $ports, [expr {$length - 1}] flops, $rest"
    } elseif {[regexp {^flops (\d+)$} $line -> count]} {
        set line "flops [expr {$count - 1}]"
    }
    lappend output $line
}
set channel [open $damaged_file.new w]
puts $channel [join $output \n]
close $channel
file rename -force $damaged_file.new $damaged_file
