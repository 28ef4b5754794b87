# deliberate test bug: two of every five LVT cells become SLVT in a copy of the layout, beyond the 35% limit
if {$argc != 2} {
    puts stderr "usage: tclsh tests/faults/slvt_swapped.tcl DEF DAMAGED_DEF"
    exit 2
}
lassign $argv def_file damaged_file

set input [open $def_file]
set output_lines {}
set in_components 0
set count 0
set swapped 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1 }
    if {[string match "END COMPONENTS*" $line]} { set in_components 0 }
    if {$in_components && [regexp {^(\s*- \S+ )(\S+)_ASAP7_75t_L( .*)$} $line -> head cell tail]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        if {$count % 5 < 2} {
            set line "$head${cell}_ASAP7_75t_SL$tail"
            incr swapped
        }
        incr count
    }
    lappend output_lines $line
}
close $input

file mkdir [file dirname $damaged_file]
set output [open $damaged_file w]
puts $output [join $output_lines "\n"]
close $output
puts "$swapped of $count LVT cells made SLVT in $damaged_file"
