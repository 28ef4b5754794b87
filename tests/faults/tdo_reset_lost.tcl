# deliberate test bug: the TAP's tdo flop loses its reset in a copy of the netlist, so tdo is unknown while TCK is stopped
if {$argc != 2} {
    puts stderr "usage: tclsh tests/faults/tdo_reset_lost.tcl NETLIST DAMAGED_NETLIST"
    exit 2
}
lassign $argv netlist_file damaged_file

set input [open $netlist_file]
set text [read $input]
close $input

# RESET PIN TIED OFF
set start [string first "\\u_tap.tdo\$" $text]
if {$start < 0} { error "no tdo flop in $netlist_file" }
set pin [string first ".RESETN(" $text $start]
set end [string first ")" $text $pin]
if {$pin < 0 || $pin > [string first ";" $text $start]} { error "the tdo flop has no RESETN pin" }
set text [string replace $text [expr {$pin + 8}] [expr {$end - 1}] "1'b1"]

file mkdir [file dirname $damaged_file]
set output [open $damaged_file w]
puts -nonewline $output $text
close $output
puts "tied off the tdo flop's reset in $damaged_file"
