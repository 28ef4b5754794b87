source flow/setup.tcl
source flow/scan.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set chain_count 16

lassign [scan_flops $block] flops off_chain
set total [llength $flops]
set units [scan_units $flops]

# CHAIN ORDER
# Units are cut by height into sixteen bands of equal flop count. In each band the register
# port and TAP flops come first, at the west end near the scan pins; the core clock's flops
# then run east along the upper half of the band and back west along the lower half. Each
# chain therefore ends on a core flop, the clock that times scan_out outside shift, and
# changes clock at most twice. The clock tree stage stitches the chains again by clock subtree.
set units [lsort -command {apply {{a b} { expr {[lindex $a 0 2] - [lindex $b 0 2]} }}} $units]
set chains {}
set band {}
set placed_flops 0
set chain 0
foreach unit $units {
    lappend band $unit
    incr placed_flops [llength $unit]
    if {$placed_flops >= ($chain + 1) * $total / $chain_count || $placed_flops == $total} {
        set other [lsearch -all -inline -index {0 4} -integer $band 0]
        set core [lsearch -all -inline -index {0 4} -integer $band 1]
        set other [lsort -index {0 3} [lsort -integer -index {0 1} $other]]
        set half [expr {[llength $core] / 2}]
        set by_height [lsort -command {apply {{a b} { expr {[lindex $a 0 2] - [lindex $b 0 2]} }}} $core]
        set lower [lsort -decreasing -command {apply {{a b} { expr {[lindex $a 0 1] - [lindex $b 0 1]} }}} [lrange $by_height 0 [expr {$half - 1}]]]
        set upper [lsort -command {apply {{a b} { expr {[lindex $a 0 1] - [lindex $b 0 1]} }}} [lrange $by_height $half end]]
        lappend chains [concat {*}[end_on_core_flop [concat $other $upper $lower]]]
        set band {}
        incr chain
    }
}
if {[llength $chains] != $chain_count} { error "cut [llength $chains] chains, not $chain_count" }

# STITCHING
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    lassign [stitch_chain $block $chain $order [port_net $block "scan_in\[$chain\]"]] last_net lockups lines

    # The RTL ties scan_out low; the chain end takes the port over from the tie cell.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
    }
    $out_port connect $last_net
    lappend report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops, $lockups lockup latches"
    lappend report {*}$lines
}
global_connect

write_chain_description $result_dir/scan_chains.txt $chains $report $off_chain
set lengths [lmap order $chains { llength $order }]
puts "scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

check_design 0
save_stage 3_2_scan_stitch
