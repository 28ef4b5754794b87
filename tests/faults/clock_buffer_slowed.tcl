# deliberate test bug: every tenth leaf buffer of the clock trees becomes a delay cell in a copy of the layout
if {$argc != 2} {
    puts stderr "usage: tclsh tests/faults/clock_buffer_slowed.tcl DEF DAMAGED_DEF"
    exit 2
}
lassign $argv def_file damaged_file

set input [open $def_file]
set output_lines {}
set in_components 0
set count 0
set slowed 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1 }
    if {[string match "END COMPONENTS*" $line]} { set in_components 0 }
    if {$in_components && [regexp {^(\s*- clkbuf_leaf_\S+ )BUF\S+(_ASAP7_75t_\S+ .*)$} $line -> head tail]} {
        if {$count % 10 == 0} {
            set line "${head}HB4xp67$tail"
            incr slowed
        }
        incr count
    }
    lappend output_lines $line
}
close $input
if {$slowed == 0} {
    puts stderr "no leaf clock buffer in $def_file"
    exit 1
}

file mkdir [file dirname $damaged_file]
set output [open $damaged_file w]
puts $output [join $output_lines "\n"]
close $output
puts "$slowed of $count leaf clock buffers made delay cells in $damaged_file"
