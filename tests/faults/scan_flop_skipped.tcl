# deliberate test bug: one flop of chain 7 is bypassed in a copy of the netlist, so the chain is one flop short
if {$argc != 3} {
    puts stderr "usage: tclsh tests/faults/scan_flop_skipped.tcl SCAN_CHAINS NETLIST DAMAGED_NETLIST"
    exit 2
}
lassign $argv chain_file netlist_file damaged_file

# TWO NEIGHBOURING FLOPS
set input [open $chain_file]
set flops {}
set listing 0
foreach line [split [read $input] "\n"] {
    if {[string match "chain 7: *" $line]} { set listing 1; continue }
    if {$listing && ![string match "  *" $line]} break
    if {$listing && ![string match "  lockup *" $line]} { lappend flops [string map {\\ ""} [lindex $line 0]] }
}
close $input
if {[llength $flops] < 200} { error "chain 7 not found in $chain_file" }
lassign [lrange $flops 100 101] skipped next

# BYPASS
# The next flop takes the skipped flop's scan input.
set input [open $netlist_file]
set text [read $input]
close $input
proc scan_input {name} {
    set start [string first "\\$name " $::text]
    if {$start < 0} { error "no instance $name" }
    set pin [string first ".SI(" $::text $start]
    set end [string first ")" $::text $pin]
    return [list [expr {$pin + 4}] [expr {$end - 1}]]
}
lassign [scan_input $skipped] first last
set net [string range $text $first $last]
lassign [scan_input $next] first last
set text [string replace $text $first $last $net]

file mkdir [file dirname $damaged_file]
set output [open $damaged_file w]
puts -nonewline $output $text
close $output
puts "bypassed $skipped in chain 7 of $damaged_file"
