# deliberate test bug: one input of a spare gate that the ECO uses goes back onto its cluster's tie net in a copy of the final DEF, so the gate sees 0 there in place of its signal
if {$argc != 2} {
    puts stderr "usage: tclsh tests/faults/eco_spare_input_tied.tcl DEF DAMAGED_DEF"
    exit 2
}
lassign $argv def_file damaged_file

# CONNECTIONS
# Each component stands on one line. A net's pins follow its name, on continuation lines that
# start with a pin, ahead of its wiring.
set input [open $def_file]
set section ""
set number 0
set masters {}
set net_pins {}
set net_line {}
set pin_net {}
set pin_line {}
while {[gets $input line] >= 0} {
    incr number
    if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
    if {[string match "END *" $line]} { set section ""; continue }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- (spare_\d+_\d+_\S+) (\S+) } $line -> name master]} { dict set masters $name $master }
    } elseif {$section eq "NETS"} {
        if {[regexp {^\s*- (\S+)(.*)$} $line -> net rest]} {
            dict set net_line $net $number
        } elseif {[regexp {^\s*\(} $line]} {
            set rest $line
        } else {
            continue
        }
        set rest [lindex [split $rest +] 0]
        foreach {match inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $rest] {
            dict lappend net_pins $net [list $inst $pin]
            if {[string match spare_* $inst]} {
                dict set pin_net $inst $pin $net
                dict set pin_line $inst $pin $number
            }
        }
    }
}
close $input
if {![dict size $masters]} { error "no spare cells in $def_file" }

# USED SPARE GATE
# A spare gate is in use once an input has left its cluster's tie net. The first in use whose
# output reaches a pin other than a scan input or scan enable is taken, so that the tie shows
# in functional mode. The spare kinds' outputs are Y, QN, GCLK and L.
set outputs {Y QN GCLK L}
set ties {}
dict for {name master} $masters {
    if {[string match TIELO* $master] && [regexp {^(spare_\d+_\d+)_} $name -> cluster] && [dict exists $pin_net $name L]} {
        dict set ties $cluster [dict get $pin_net $name L]
    }
}
set chosen ""
foreach name [lsort -dictionary [dict keys $masters]] {
    if {[regexp {^(SDFH|ICG|TIELO)} [dict get $masters $name]] || ![dict exists $pin_net $name Y]} continue
    regexp {^(spare_\d+_\d+)_} $name -> cluster
    if {![dict exists $ties $cluster]} { error "no tie cell in cluster $cluster of $def_file" }
    set tie [dict get $ties $cluster]
    set moved ""
    foreach pin [lsort [dict keys [dict get $pin_net $name]]] {
        if {$pin ni $outputs && [dict get $pin_net $name $pin] ne $tie} { set moved $pin; break }
    }
    if {$moved eq ""} continue
    set functional 0
    foreach load [dict get $net_pins [dict get $pin_net $name Y]] {
        if {[lindex $load 0] ne $name && [lindex $load 1] ni {SI SE}} { set functional 1 }
    }
    if {$functional} {
        set chosen $name
        break
    }
}
if {$chosen eq ""} { error "no spare gate in use drives a functional pin in $def_file" }
set signal [dict get $pin_net $chosen $moved]
set from_line [dict get $pin_line $chosen $moved]
set to_line [dict get $net_line $tie]

# REWIRING
# The pin leaves its signal net and joins the tie net. The wires stay as they were.
set input [open $def_file]
set output [open $damaged_file.new w]
set number 0
while {[gets $input line] >= 0} {
    incr number
    if {$number == $from_line} {
        regsub "\\( $chosen $moved \\) ?" $line {} line
        if {[string trim $line] eq ""} continue
    }
    if {$number == $to_line} {
        regsub {^(\s*- \S+ )} $line "\\1( $chosen $moved ) " line
    }
    puts $output $line
}
close $input
close $output
file rename -force $damaged_file.new $damaged_file
puts "moved $chosen/$moved from $signal to the tie net $tie in $damaged_file"
