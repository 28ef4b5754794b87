# deliberate test bug: a spare flop that the ECO stitched into a chain takes its scan enable from the complement of scan_en in a copy of the netlist, so it captures where it should shift
if {$argc != 2} {
    puts stderr "usage: tclsh tests/faults/eco_spare_scan_enable_inverted.tcl NETLIST DAMAGED_NETLIST"
    exit 2
}
lassign $argv netlist_file damaged_file

# CELLS
# Each cell stands in one statement that ends with a semicolon. Buffers, delay cells and
# inverters are kept by their input net, spare cells by name.
set input [open $netlist_file]
set text [read $input]
close $input
set statements [split $text \;]
unset text
set stages {}
set masters {}
set pins {}
set spare_statement {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*((?:BUF|HB|INV)\S*) \S+\s+\(\.A\(\s*([^()]*?)\s*\),\s*\.Y\(\s*([^()]*?)\s*\)\)\s*$} $statement -> master from to]} {
        dict lappend stages $from [list $to [string match INV* $master]]
    }
    if {[regexp {^\s*(\S+) (spare_\d+_\d+_\S+) \((.*)\)\s*$} $statement -> master name connections]} {
        dict set masters $name $master
        dict set spare_statement $name $index
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
            dict set pins $name $pin $net
        }
    }
    incr index
}
if {![dict size $masters]} { error "no spare cells in $netlist_file" }

# SCAN ENABLE TREE
# Every net reached from scan_en through buffers and inverters, with its polarity. The first
# inverted net found is the one nearest the port.
set polarity [dict create scan_en 0]
set pending {scan_en}
set inverted ""
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {![dict exists $stages $net]} continue
    foreach stage [dict get $stages $net] {
        lassign $stage to inverts
        if {[dict exists $polarity $to]} continue
        dict set polarity $to [expr {[dict get $polarity $net] ^ $inverts}]
        if {$inverted eq "" && [dict get $polarity $to]} { set inverted $to }
        lappend pending $to
    }
}
if {$inverted eq ""} { error "no net carries the complement of scan_en in $netlist_file" }

# USED SPARE FLOP ON A CHAIN
# A spare flop is in use once one of its data or scan pins has left its cluster's tie net. The
# first in use whose scan enable carries scan_en itself is taken.
set ties {}
dict for {name master} $masters {
    if {[string match TIELO* $master] && [regexp {^(spare_\d+_\d+)_} $name -> cluster]} {
        dict set ties $cluster [dict get $pins $name L]
    }
}
set flop ""
foreach name [lsort -dictionary [dict keys $masters]] {
    if {![string match SDFH* [dict get $masters $name]] || ![dict exists $pins $name SE]} continue
    regexp {^(spare_\d+_\d+)_} $name -> cluster
    if {![dict exists $ties $cluster]} { error "no tie cell in cluster $cluster of $netlist_file" }
    set enable [dict get $pins $name SE]
    if {$enable ne [dict get $ties $cluster] && [dict exists $polarity $enable] && ![dict get $polarity $enable]} {
        set flop $name
        break
    }
}
if {$flop eq ""} { error "no spare flop in use takes scan_en in $netlist_file" }

# REWIRING
set index [dict get $spare_statement $flop]
set statement [lindex $statements $index]
if {![regsub {\.SE\(\s*[^()]*?\s*\)} $statement ".SE($inverted)" statement]} { error "no SE pin on $flop" }
lset statements $index $statement

file mkdir [file dirname $damaged_file]
set output [open $damaged_file.new w]
puts -nonewline $output [join $statements \;]
close $output
file rename -force $damaged_file.new $damaged_file
puts "moved SE of $flop from $enable to $inverted, the complement of scan_en, in $damaged_file"
