if {$argc != 1} {
    puts stderr "usage: tclsh scripts/scan_chain_args.tcl SCAN_CHAINS"
    exit 2
}
set chain_file [lindex $argv 0]
if {[catch {open $chain_file} input]} {
    puts stderr "scan chain description: $input"
    exit 1
}
set lines [split [read $input] "\n"]
close $input

proc fail {message} {
    puts stderr "scan chain description: $message"
    exit 1
}

# HEADER
set chain_count ""
set flop_count ""
set complement 0
foreach line $lines {
    regexp {^chains (\d+)$} $line -> chain_count
    regexp {^flops (\d+)$} $line -> flop_count
    if {[string match "Each scan flop puts out the complement of its scan input*" $line]} { set complement 1 }
}
if {$chain_count ne "16"} { fail "16 chains expected, found '$chain_count'" }
if {$flop_count eq ""} { fail "no flop count" }
if {!$complement} { fail "no statement of how a scan flop passes its input" }

# CHAINS
# Every listed flop and lockup latch is counted against its chain's header line.
set current -1
set listing 0
set lengths {}
set lockups {}
foreach line $lines {
    if {[regexp {^chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, (\d+) lockup latches$} $line \
            -> chain in out length latches]} {
        if {$chain != $current + 1 || $in != $chain || $out != $chain} { fail "chain $chain out of order or misrouted" }
        set current $chain
        set listing 1
        dict set lengths $chain [list $length 0]
        dict set lockups $chain [list $latches 0]
        continue
    }
    if {$line eq "" || [regexp {^\S} $line]} {
        set listing 0
        continue
    }
    if {!$listing} continue
    if {[regexp {^  lockup \S+ from \S+ to \S+$} $line]} {
        dict set lockups $current [list [lindex [dict get $lockups $current] 0] [expr {[lindex [dict get $lockups $current] 1] + 1}]]
    } elseif {[regexp {^  \S+ \S+$} $line]} {
        dict set lengths $current [list [lindex [dict get $lengths $current] 0] [expr {[lindex [dict get $lengths $current] 1] + 1}]]
    } else {
        fail "unread line in chain $current: $line"
    }
}
if {[dict size $lengths] != 16} { fail "[dict size $lengths] chains listed" }

# PLUSARGS
# Each flop puts out the complement of its scan input and a lockup latch passes it as it is,
# so a chain inverts when it holds an odd number of flops.
set total 0
dict for {chain counts} $lengths {
    lassign $counts stated listed
    lassign [dict get $lockups $chain] stated_latches listed_latches
    if {$stated != $listed} { fail "chain $chain states $stated flops and lists $listed" }
    if {$stated_latches != $listed_latches} { fail "chain $chain states $stated_latches lockup latches and lists $listed_latches" }
    incr total $stated
    puts "+length_$chain=$stated"
    puts "+inverted_$chain=[expr {$stated % 2}]"
}
if {$total != $flop_count} { fail "chains hold $total flops, the header states $flop_count" }
