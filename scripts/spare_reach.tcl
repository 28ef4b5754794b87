proc stop {what} {
    puts "FAIL $what"
    puts "SPARE REACH FAIL"
    exit 1
}

foreach name {SIGNOFF_DEF SIGNOFF_SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { stop "read: $name is not set" }
}
set def_file $::env(SIGNOFF_DEF)
set spef_file $::env(SIGNOFF_SPEF)
foreach file [list $def_file $spef_file flow/libraries.tcl constraints/func.sdc $::env(PLATFORM_DIR)/setRC.tcl] {
    if {![file readable $file]} { stop "read: cannot read $file" }
}

# LAYOUT AT SS
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [corner_libraries SS] $macro_libraries] { read_liberty $lib }
    read_def $def_file
} message]} { stop "read: $message" }
set block [ord::get_db_block]
puts "LAYOUT $def_file"
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {[um [$box xMin]] + [um [$box getDX]] / 2.0}] [expr {[um [$box yMin]] + [um [$box getDY]] / 2.0}]
}

# CLOCKS
# Once the tree is built the spare flops hang on buffered leaves, and the clocks are propagated.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_sdfh_* [$inst getName]]} { lappend spare_flops $inst }
}
if {![llength $spare_flops]} { stop "read: no spare flops in $def_file" }
set first_leaf [[[lindex $spare_flops 0] findITerm CLK] getNet]
if {$first_leaf eq "NULL"} { stop "read: [[lindex $spare_flops 0] getName] has no clock net" }
set tree_built [expr {[$first_leaf getFirstOutput] ni {NULL ""}}]
if {$tree_built} { set ::clock_tree_built 1 }
if {[catch { read_sdc constraints/func.sdc } message]} { stop "read: constraints/func.sdc: $message" }
if {$tree_built} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
}
set_operating_conditions -analysis_type on_chip_variation
puts "INPUT func at SS, [expr {$tree_built ? "propagated clocks on the built tree" : "ideal clocks before the tree"}]"

# CALIBRATION
# The signal wire values are the medians, per um of Manhattan distance between the two cells'
# centres as the spare check measures it, of the routed two-pin nets 40 to 60 um long in the
# sign-off extraction of this layout. The placement estimate alone reads less capacitance
# than those routes carry. Nets on a macro pin are left out, since a macro's centre is no
# measure of its pin.
set class_low 40.0
set class_high 60.0
proc plain {name} { string map {\\ {}} $name }
set class_length {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    if {[lsearch [lmap iterm $iterms { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
    lassign [concat {*}[lmap iterm $iterms { centre [$iterm getInst] }]] x1 y1 x2 y2
    set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$length >= $class_low && $length <= $class_high} { dict set class_length [plain [$net getName]] $length }
}
if {[dict size $class_length] < 20} { stop "calibrate: [dict size $class_length] two-pin nets of $class_low to $class_high um in $def_file" }

set channel [open $spef_file]
set section header
set code_of {}
set net_cap {}
set net_res {}
set current ""
set cap_unit ""
set res_unit ""
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        "\\*C_UNIT *" { set cap_unit [lrange $line 1 2]; continue }
        "\\*R_UNIT *" { set res_unit [lrange $line 1 2]; continue }
        "\\*NAME_MAP*" { set section map; continue }
        "\\*D_NET *" {
            set code [lindex $line 1]
            set current [expr {[dict exists $code_of $code] ? [dict get $code_of $code] : ""}]
            if {$current ne ""} { dict set net_cap $current [lindex $line 2]; dict set net_res $current 0.0 }
            set section net
            continue
        }
        "\\*RES*" { set section [expr {$current eq "" ? "net" : "res"}]; continue }
        "\\*END*" { set section between; set current ""; continue }
        "\\**" { if {$section eq "res"} { set section net } }
    }
    if {$section eq "map"} {
        if {[llength $line] == 2 && [dict exists $class_length [plain [lindex $line 1]]]} {
            dict set code_of [lindex $line 0] [plain [lindex $line 1]]
        }
    } elseif {$section eq "res" && [llength $line] == 4} {
        dict set net_res $current [expr {[dict get $net_res $current] + [lindex $line 3]}]
    }
}
close $channel
if {$cap_unit ne "1 PF" || $res_unit ne "1 OHM"} { stop "calibrate: $spef_file has C_UNIT '$cap_unit' and R_UNIT '$res_unit', not 1 PF and 1 OHM" }
if {[dict size $net_cap] < 20} { stop "calibrate: [dict size $net_cap] of [dict size $class_length] nets of the class found in $spef_file" }

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}
set cap_per_um {}
set res_per_um {}
dict for {name cap} $net_cap {
    set length [dict get $class_length $name]
    lappend cap_per_um [expr {1000.0 * $cap / $length}]
    lappend res_per_um [expr {[dict get $net_res $name] / $length}]
}
set wire_cap [quantile $cap_per_um 0.5]
set wire_res [quantile $res_per_um 0.5]
puts [format "CALIBRATION %d routed two-pin nets of %.0f to %.0f um in %s (%d in the layout)" \
    [dict size $net_cap] $class_low $class_high $spef_file [dict size $class_length]]
puts [format "CALIBRATION capacitance per um: median %.3f fF, 10th percentile %.3f, 90th percentile %.3f" \
    $wire_cap [quantile $cap_per_um 0.1] [quantile $cap_per_um 0.9]]
puts [format "CALIBRATION resistance per um: median %.1f ohm, 10th percentile %.1f, 90th percentile %.1f" \
    $wire_res [quantile $res_per_um 0.1] [quantile $res_per_um 0.9]]

# WIRES
# Every net is estimated from placement with the calibrated signal values, and the clock as the
# flow estimates it.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance [expr {$wire_res / 1000.0}] -capacitance $wire_cap

# PATH
# Release 1.2's change strings these kinds between a context flop and the header register (its
# OA331, OA22 and AO32 rebuilt from simple gates), and a hold loop's AO22 feeds the register.
# Every cell is a new instance of its spare kind, so that it can stand at any distance.
proc master_of {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { stop "read: no master ${cell}_ASAP7_75t_L" }
    return $master
}
proc new_cell {name cell} {
    set inst [odb::dbInst_create $::block [master_of $cell] $name]
    if {$inst eq "NULL"} { stop "build: cannot create $name" }
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { stop "build: cannot create net $name" }
    return $net
}
proc inputs_of {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

set start [new_cell reach_start SDFHx1]
set end [new_cell reach_end SDFHx1]
set loop_inverter [new_cell reach_loop_inverter INVx2]
set gates {}
foreach kind {NOR3x1 INVx2 OAI22x1 INVx2 NAND3x1 NAND2x1 AO22x1} {
    lappend gates [new_cell reach_gate_[llength $gates] $kind]
}
set loop_gate [lindex $gates end]

# Each stage drives one input of the next, and the start flop's QN also feeds its own loop
# inverter beside it.
set path_nets {}
foreach driver [concat [list [$start findITerm QN]] [lmap gate $gates { $gate findITerm Y }]] load [concat $gates [list $end]] {
    set net [new_net reach_net_[llength $path_nets]]
    $driver connect $net
    [$load findITerm [expr {$load eq $end ? "D" : [lindex [inputs_of $load] 0]}]] connect $net
    lappend path_nets $net
}
[$loop_inverter findITerm A] connect [lindex $path_nets 0]
set extra_nets {}

# The path starts and ends in one place, and both flops take the clock leaf of the spare flop
# nearest the core's middle, so that no skew between leaves enters the figures.
set core [$block getCoreArea]
set core_x2 [um [$core xMax]]
set middle_x [expr {([um [$core xMin]] + $core_x2) / 2}]
set middle_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set best Inf
foreach inst $spare_flops {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} { set best $distance; set origin_flop $inst }
}
lassign [centre $origin_flop] origin_x origin_y
set clock_leaf [[$origin_flop findITerm CLK] getNet]
[$start findITerm CLK] connect $clock_leaf
[$end findITerm CLK] connect $clock_leaf
puts [format "INPUT path at (%.1f, %.1f) um, clocked from the leaf %s of %s" \
    $origin_x $origin_y [$clock_leaf getName] [$origin_flop getName]]

# GEOMETRY
# Cluster: the six gates stand in one cluster d from the flops, which share theirs with the
# loop's AO22, so two nets are d long. Spread: the cells alternate between two clusters d
# apart, so all eight nets that a spare output drives are d long. The far cluster lies east
# of the origin, or west where the core ends first.
set direction [expr {$origin_x + 200 < $core_x2 ? 1 : -1}]
proc put {inst offset} {
    global origin_x origin_y direction
    $inst setLocation [dbu [expr {$origin_x + $direction * $offset}]] [dbu [expr {$origin_y - 0.135}]]
}
proc move_path {geometry distance} {
    global start end loop_inverter gates
    put $start 0.0
    put $loop_inverter 1.5
    put $end 3.0
    set index 0
    foreach gate $gates {
        set step [expr {0.5 * $index}]
        switch $geometry {
            cluster { set offset [expr {$index == [llength $gates] - 1 ? 2.0 : $distance + $step}] }
            spread { set offset [expr {$index % 2 ? 2.0 + $step : $distance + $step}] }
            local { set offset [expr {2.0 + $step}] }
        }
        put $gate $offset
        incr index
    }
}

# A pin taken off its net and put back makes the timer retime from that pin, where a moved
# cell or a new estimate of its net alone would leave the old delays in place.
proc estimate_path_nets {} {
    foreach net [concat $::path_nets $::extra_nets] {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}
proc place_path {geometry distance} {
    move_path $geometry $distance
    estimate_path_nets
}

# The whole layout is estimated once, with the path in place.
move_path spread 50.0
estimate_parasitics -placement
set scene [lindex [sta::scenes] 0]
puts [format "WIRE signal %.1f ohm and %.3f fF per um" [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
    [expr {[est::wire_signal_capacitance $scene] * 1e9}]]

# TIMING
proc path_slack {} {
    global start end
    set paths [find_timing_paths -path_delay max -from [get_pins [$start getName]/CLK] -to [get_pins [$end getName]/D]]
    if {![llength $paths]} { stop "time: no setup path from [$start getName]/CLK to [$end getName]/D" }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { stop "time: the path is unconstrained (slack $slack)" }
    return $slack
}
proc worst_slew {} {
    set worst 0.0
    foreach net [concat $::path_nets $::extra_nets] {
        foreach iterm [$net getITerms] {
            set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
        }
    }
    return $worst
}

# CLOCK MARGIN
# The model's flops share one leaf, but a change's flops stand on leaves of their own. Its setup
# must therefore keep the latest rising clock arrival at any register less the earliest, each
# with its 5% derate, which holds the skew between leaves, the derate of the branches that they
# do not share and the spread of the spare flops' leaves. The common trunk's derate is counted
# as well, so the margin errs on the safe side.
set late {}
set early {}
set spare_late {}
foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]} continue
    lappend late $late_arrival
    lappend early $early_arrival
    if {[string match spare_*_sdfh_* [get_full_name [get_cells -of_objects $pin]]]} { lappend spare_late $late_arrival }
}
if {[llength $late] < 100 || [llength $spare_late] != [llength $spare_flops]} {
    stop "time: clock arrivals at [llength $late] register clock pins, [llength $spare_late] of [llength $spare_flops] spare flops"
}
set clock_margin [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
puts [format "CLOCK %d register clock pins on clk, rising arrival late %.1f to %.1f ps, early from %.1f ps" \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
puts [format "CLOCK spare flops: %d, late arrival spread %.1f ps" [llength $spare_late] \
    [expr {[tcl::mathfunc::max {*}$spare_late] - [tcl::mathfunc::min {*}$spare_late]}]]
puts [format "CLOCK margin, latest late arrival less earliest early arrival: %.1f ps" $clock_margin]

# SLOWEST INPUTS
# Each gate takes the path on its slowest input, found by timing each input in turn on the
# spread path at 50 um. An input left open keeps the slew of its last net, so every trial
# retimes the whole layout.
set path_pins {}
foreach gate $gates net [lrange $path_nets 0 end-1] {
    set pins [inputs_of $gate]
    dict set path_pins $gate [lindex $pins 0]
    if {[llength $pins] < 2} continue
    set slowest ""
    set lowest Inf
    foreach pin $pins {
        foreach other $pins { [$gate findITerm $other] disconnect }
        [$gate findITerm $pin] connect $net
        est::estimate_parasitic_net [get_nets [$net getName]]
        sta::delays_invalid
        set slack [path_slack]
        if {$slack < $lowest} { set lowest $slack; set slowest $pin }
    }
    foreach other $pins { [$gate findITerm $other] disconnect }
    [$gate findITerm $slowest] connect $net
    est::estimate_parasitic_net [get_nets [$net getName]]
    dict set path_pins $gate $slowest
    puts [format "INPUT %-8s takes the path on %s" [regsub {_ASAP7.*$} [[$gate getMaster] getName] {}] $slowest]
}
sta::delays_invalid

# SLACK AGAINST DISTANCE
# Net setup is the model's slack less the clock margin, and it alone decides the reach.
set distances {10 20 25 30 35 40 45 50 55 60 70 80 100 120 150}
set positive {cluster 0 spread 0}
foreach geometry {cluster spread} {
    foreach distance $distances {
        place_path $geometry $distance
        set slack [path_slack]
        set net_slack [expr {$slack - $clock_margin}]
        if {$net_slack > 0 && $distance > [dict get $positive $geometry]} { dict set positive $geometry $distance }
        puts [format "PATH %-7s %5.0f um  setup %+7.1f ps  less clock margin %+7.1f ps  worst slew %5.1f ps" \
            $geometry $distance $slack $net_slack [worst_slew]]
    }
}

# LARGEST DISTANCE
# Bisection to 0.5 um between the last distance with positive net setup and the next.
foreach geometry {cluster spread} {
    set low [dict get $positive $geometry]
    set high ""
    foreach distance $distances {
        if {$distance > $low} { set high $distance; break }
    }
    if {$low == 0} {
        puts "REACH $geometry no distance keeps setup less the clock margin positive"
        continue
    }
    if {$high eq ""} {
        puts [format "REACH %-7s setup less the clock margin positive at every distance up to %.0f um" $geometry $low]
        continue
    }
    while {$high - $low > 0.5} {
        set middle [expr {($low + $high) / 2.0}]
        place_path $geometry $middle
        if {[path_slack] - $clock_margin > 0} { set low $middle } else { set high $middle }
    }
    puts [format "REACH %-7s largest distance with setup less the clock margin > 0: %.1f um" $geometry $low]
}

# LONG NET
# The path with its gates in one cluster and the net into the loop's AO22 run out 85 um and
# back through spare buffers, 170 um as release 1.4's select. The middle buffer stands at the
# turn, so that every segment's estimate is its route.
set length 170.0
set loop_pin [dict get $path_pins $loop_gate]
place_path local 0
set slack [path_slack]
puts [format "LONG %-7s      every cell in one cluster                    setup %+7.1f ps  less clock margin %+7.1f ps  worst slew %5.1f ps" \
    none $slack [expr {$slack - $clock_margin}] [worst_slew]]
foreach kind {BUFx2 BUFx4 BUFx6f} {
    foreach count {1 3} {
        place_path local 0
        set extra_nets {}
        set repeaters {}
        [$loop_gate findITerm $loop_pin] disconnect
        set driven [lindex $path_nets end-1]
        for {set index 1} {$index <= $count} {incr index} {
            set repeater [new_cell reach_repeater_$index $kind]
            set along [expr {$index * $length / ($count + 1)}]
            put $repeater [expr {2.5 + ($along <= $length / 2 ? $along : $length - $along)}]
            [$repeater findITerm A] connect $driven
            set driven [new_net reach_repeated_$index]
            [$repeater findITerm Y] connect $driven
            lappend repeaters $repeater
            lappend extra_nets $driven
        }
        [$loop_gate findITerm $loop_pin] connect $driven
        estimate_path_nets
        set slack [path_slack]
        puts [format "LONG %-7s x %d  %3.0f um in segments of %4.1f um  setup %+7.1f ps  less clock margin %+7.1f ps  worst slew %5.1f ps" \
            $kind $count $length [expr {$length / ($count + 1)}] $slack [expr {$slack - $clock_margin}] [worst_slew]]
        [$loop_gate findITerm $loop_pin] disconnect
        foreach net $extra_nets { odb::dbNet_destroy $net }
        foreach repeater $repeaters { odb::dbInst_destroy $repeater }
        set extra_nets {}
        [$loop_gate findITerm $loop_pin] connect [lindex $path_nets end-1]
    }
}

# SPREAD PATH AT 50 UM
place_path spread 50.0
report_checks -path_delay max -from [get_pins [$start getName]/CLK] -to [get_pins [$end getName]/D] \
    -fields {slew cap} -digits 1
puts "SPARE REACH DONE"
