set failures 0

proc result {item ok detail} {
    global failures
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "SPARES FAIL" : "SPARES PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

proc fail_to_read {what} {
    result read 0 $what
    finish
}

# A layout with used spares is measured rather than judged on the reach and room of its
# free spares, which are then figures of the reserve that is left.
proc judge {item ok detail remark} {
    if {!$::used_total} {
        result $item $ok $detail
        return
    }
    puts [format "INFO %-26s %s, %s" $item $detail $remark]
}

foreach name {SIGNOFF_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail_to_read "$name is not set" }
}
set def_file $::env(SIGNOFF_DEF)
foreach file [list $def_file flow/libraries.tcl] {
    if {![file readable $file]} { fail_to_read "cannot read $file" }
}

# LAYOUT
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def_file
} message]} { fail_to_read "$def_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail_to_read "$def_file holds no design" }
puts "LAYOUT $def_file"
proc um {value} { ord::dbu_to_microns $value }
proc um2 {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc plain {name} { string map {\\ {}} $name }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {[um [$box xMin]] + [um [$box getDX]] / 2.0}] [expr {[um [$box yMin]] + [um [$box getDY]] / 2.0}]
}
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# CLUSTER
set cluster_mix {
    SDFHx1 2  ICGx3 1  INVx2 6  BUFx2 4  NAND2x1 2  NOR2x1 2  NAND3x1 1  NOR3x1 1
    AO22x1 2  AOI22x1 1  OAI22x1 1  XOR2x1 1  HB1xp67 2  HB3xp67 1  TIELOx1 1
}
set delay_row_mix {HB1xp67 8  HB3xp67 4}
set grid_columns 14
set grid_rows 4
set clusters_expected [expr {$grid_columns * $grid_rows}]
set sample_pitch 2.0

# LIMITS
# With every net of a path of release 1.2's depth at the feed limit, wires as the sign-off
# extraction reads them and the clock margin between the latest and earliest register leaves
# taken off, setup at SS at 800 ps keeps +28 ps at 40 um and turns negative past 42 um (make
# spare-reach), so the feed limit is 40 um. The reach limit equals the feed limit, so that a
# spare of each kind stands within one net's length of any position.
set feed_limit 40.0
set reach_limit $feed_limit

# CELLS AND SPARES
# Placed cells are counted as in the cell count: cells of LEF class CORE and its tie and
# antenna kinds, which leaves out macros, well taps, end caps, fillers and decaps.
set placed_cells 0
set placed_area 0.0
set spare_cells 0
set spare_area 0.0
set macro_boxes {}
set band_boxes {}
set unparsed {}
set spares {}
set clusters {}
set other_flavour {}
foreach kind [dict keys $cluster_mix] { dict set spares $kind {} }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_boxes [$inst getBBox]
        if {[regexp {\.u_(staging|request_queue)\.} [$inst getName]]} { lappend band_boxes [$inst getBBox] }
        continue
    }
    set counted [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}]
    if {$counted} {
        incr placed_cells
        set placed_area [expr {$placed_area + [um2 $master]}]
    }
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {!$counted} { lappend unparsed "$name ([$master getName])"; continue }
    incr spare_cells
    set spare_area [expr {$spare_area + [um2 $master]}]
    if {![regexp {^spare_([0-9]+)_([0-9]+)_} $name -> column row]} { lappend unparsed $name; continue }
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind flavour]} { lappend unparsed $name; continue }
    if {$flavour ne "L"} { lappend other_flavour $name }
    dict update clusters "$column $row" cluster { dict incr cluster $kind }
    if {[dict exists $spares $kind]} { dict lappend spares $kind $inst }
}
if {$placed_cells == 0} { fail_to_read "$def_file has no placed cells" }
if {![llength $band_boxes]} { fail_to_read "$def_file has no staging or request queue macros" }

# DELAY ROW BAND
# The clusters whose grid point lies within one grid pitch of the staging and request queue
# macros' bounding box carry a further row of delay cells. The grid point is the one before
# any move off a macro.
set core [$block getCoreArea]
set pitch_x [expr {([um [$core xMax]] - [um [$core xMin]]) / $grid_columns}]
set pitch_y [expr {([um [$core yMax]] - [um [$core yMin]]) / $grid_rows}]
set band_x1 [expr {[tcl::mathfunc::min {*}[lmap box $band_boxes { um [$box xMin] }]] - $pitch_x}]
set band_y1 [expr {[tcl::mathfunc::min {*}[lmap box $band_boxes { um [$box yMin] }]] - $pitch_y}]
set band_x2 [expr {[tcl::mathfunc::max {*}[lmap box $band_boxes { um [$box xMax] }]] + $pitch_x}]
set band_y2 [expr {[tcl::mathfunc::max {*}[lmap box $band_boxes { um [$box yMax] }]] + $pitch_y}]
set band {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {[um [$core xMin]] + ($column + 0.5) * $pitch_x}]
        set y [expr {[um [$core yMin]] + ($row + 0.5) * $pitch_y}]
        if {$x >= $band_x1 && $x <= $band_x2 && $y >= $band_y1 && $y <= $band_y2} { lappend band "$column $row" }
    }
}
proc mix_of {position} {
    global cluster_mix delay_row_mix band
    if {$position ni $band} { return $cluster_mix }
    set mix $cluster_mix
    dict for {kind number} $delay_row_mix { dict incr mix $kind $number }
    return $mix
}
result "delay row band" [expr {[llength $band] > 0}] \
    "[llength $band] clusters within one pitch of the staging and request queue macros take [join [lmap {kind number} $delay_row_mix { string cat "$number $kind" }] { and }]"

# COUNT BY KIND
foreach {kind number} $cluster_mix {
    set extra [expr {[dict exists $delay_row_mix $kind] ? [dict get $delay_row_mix $kind] : 0}]
    set expected [expr {$clusters_expected * $number + [llength $band] * $extra}]
    set found [llength [dict get $spares $kind]]
    result "count $kind" [expr {$found == $expected}] [expr {$extra ?
        "$found found, $expected expected ($clusters_expected clusters of $number, [llength $band] with $extra more)" :
        "$found found, $expected expected ($clusters_expected clusters of $number)"}]
}
result "spare names" [expr {![llength $unparsed]}] \
    [string trim "[llength $unparsed] spare_ cells not named spare_<column>_<row>_ or not a placed cell kind [lrange $unparsed 0 4]"]
result "spare flavour" [expr {![llength $other_flavour]}] [string trim "[llength $other_flavour] spares not low-Vt [lrange $other_flavour 0 4]"]

# CLUSTERS
set incomplete {}
dict for {position cluster} $clusters {
    set differences {}
    set mix [mix_of $position]
    foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $cluster]]] {
        set want [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
        set have [expr {[dict exists $cluster $kind] ? [dict get $cluster $kind] : 0}]
        if {$have != $want} { lappend differences "$kind $have of $want" }
    }
    if {[llength $differences]} { lappend incomplete "spare_[join $position _]_ ([join $differences {, }])" }
}
result "clusters" [expr {[dict size $clusters] == $clusters_expected}] \
    "[dict size $clusters] found, $clusters_expected expected"
set cluster_cells [tcl::mathop::+ {*}[dict values $cluster_mix]]
set band_cells [expr {$cluster_cells + [tcl::mathop::+ {*}[dict values $delay_row_mix]]}]
result "clusters complete" [expr {![llength $incomplete] && [dict size $clusters] > 0}] \
    [string trim "[llength $incomplete] of [dict size $clusters] clusters differ from the $cluster_cells-cell mix or the band's $band_cells [join [lrange $incomplete 0 3] {; }]"]

# SHARE
set ties [llength [dict get $spares TIELOx1]]
puts [format "SHARE cells %d of %d placed cells (%.2f%%), %d spares and %d ties" \
    $spare_cells $placed_cells [expr {100.0 * $spare_cells / $placed_cells}] [expr {$spare_cells - $ties}] $ties]
puts [format "SHARE area %.1f um2 of %.1f um2 of placed cells (%.2f%%)" \
    $spare_area $placed_area [expr {100.0 * $spare_area / $placed_area}]]
puts "SHARE placed cells are those of LEF class CORE and its tie and antenna kinds, spares included, without macros, taps, end caps, fillers and decaps"

# CLOCK TREE
# The free-running part of the core tree, from the clk port through buffers and inverters.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail_to_read "no clk port or net" }
set free_running {}
set pending [list [$port getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $free_running $net]} continue
    dict set free_running $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}

# USED AND FREE SPARES
# A spare is free while every input is on its own cluster's tie, its clock pin is on the
# free-running tree and no pin takes its output. Any other spare has been used by a fix,
# which must then have cut every input of it off the ties.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} { return 0 }
        }
    }
    return 1
}
set tie_nets {}
foreach inst [dict get $spares TIELOx1] {
    regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [$iterm getNet] "$column $row" }
    }
}
set free_spares {}
set used_kinds {}
set quiet_count 0
set used_total 0
set used_on_tie {}
set use_count {}
foreach group [concat [dict keys $cluster_mix] [dict keys $clusters]] {
    dict set use_count $group {used 0 free 0}
}
dict for {kind insts} $spares {
    if {$kind eq "TIELOx1"} continue
    foreach inst $insts {
        regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row
        set free 1
        set on_tie {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                if {![dict exists $free_running $net]} { set free 0 }
                continue
            }
            if {$net eq "NULL" || [dict exists $tie_nets $net]} { lappend on_tie $pin }
            if {$net eq "NULL" || ![dict exists $tie_nets $net] || [dict get $tie_nets $net] ne "$column $row"} { set free 0 }
        }
        if {[drives_nothing $inst]} {
            incr quiet_count
        } else {
            set free 0
        }
        set use [expr {$free ? "free" : "used"}]
        foreach group [list $kind "$column $row"] {
            dict set use_count $group $use [expr {[dict get $use_count $group $use] + 1}]
        }
        if {$free} {
            dict lappend free_spares $kind $inst
            continue
        }
        incr used_total
        dict lappend used_kinds "$column $row" $kind
        if {[llength $on_tie]} { lappend used_on_tie "[$inst getName] ([join $on_tie {, }])" }
    }
}
foreach kind [dict keys $cluster_mix] {
    if {$kind eq "TIELOx1"} continue
    puts [format "USED kind %-10s %4d used %4d free" $kind {*}[dict values [dict get $use_count $kind]]]
}
foreach position [lsort -dictionary [dict keys $clusters]] {
    set listed {}
    if {[dict exists $used_kinds $position]} {
        foreach kind [lsort -unique [dict get $used_kinds $position]] {
            lappend listed "$kind [llength [lsearch -all -exact [dict get $used_kinds $position] $kind]]"
        }
    }
    puts [format "USED cluster %-5s %4d used %4d free%s" [join $position _] {*}[dict values [dict get $use_count $position]] \
        [expr {[llength $listed] ? " ([join $listed {, }])" : ""}]]
}
set free_total [tcl::mathop::+ 0 {*}[lmap insts [dict values $free_spares] { llength $insts }]]
puts "USED total $used_total used $free_total free of [expr {$used_total + $free_total}] spares,\
    [dict size $used_kinds] of [dict size $clusters] clusters with a used spare"
result "used spares" [expr {![llength $used_on_tie]}] \
    [string trim "[llength $used_on_tie] of $used_total used spares with an input on a tie or on no net [join [lrange $used_on_tie 0 4] {; }]"]

# SAMPLE POINTS
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
}
set macro_spans [lmap box $macro_boxes { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }]
set sample_lines {}
set sample_count 0
for {set y [expr {[um [$core yMin]] + $sample_pitch / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $sample_pitch}]} {
    set spans {}
    foreach span $row_spans {
        lassign $span bottom top left right
        if {$y >= $bottom && $y < $top} { lappend spans [list $left $right] }
    }
    if {![llength $spans]} continue
    set points {}
    for {set x [expr {[um [$core xMin]] + $sample_pitch / 2}]} {$x < [um [$core xMax]]} {set x [expr {$x + $sample_pitch}]} {
        set in_row 0
        foreach span $spans {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set in_row 1; break }
        }
        if {!$in_row} continue
        foreach span $macro_spans {
            lassign $span left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set in_row 0; break }
        }
        if {$in_row} { lappend points $x }
    }
    if {[llength $points]} {
        lappend sample_lines $y $points
        incr sample_count [llength $points]
    }
}
result "sample points" [expr {$sample_count > 0}] "$sample_count points every $sample_pitch um over the rows"

# REACH OF EACH KIND
# Along one sample line the distance to a spare at (sx, sy) is |x - sx| + |y - sy|, so the
# nearest spare for every point comes from one sweep from each side over the spares sorted by x.
foreach kind [dict keys $cluster_mix] {
    if {$kind eq "TIELOx1"} continue
    set insts [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}]
    set positions [lsort -real -index 0 [lmap inst $insts { centre $inst }]]
    if {![llength $positions] || !$sample_count} {
        judge "reach $kind" 0 "no free spare of this kind or no sample points" "none left"
        continue
    }
    set worst -1.0
    set worst_point {}
    foreach {y points} $sample_lines {
        set offsets [lmap position $positions { expr {abs([lindex $position 1] - $y)} }]
        set count [llength $positions]
        set nearest {}
        set best Inf
        set index 0
        foreach x $points {
            while {$index < $count && [lindex $positions $index 0] <= $x} {
                set best [expr {min($best, [lindex $offsets $index] - [lindex $positions $index 0])}]
                incr index
            }
            lappend nearest [expr {$x + $best}]
        }
        set best Inf
        set index [expr {$count - 1}]
        set point [expr {[llength $points] - 1}]
        foreach x [lreverse $points] {
            while {$index >= 0 && [lindex $positions $index 0] >= $x} {
                set best [expr {min($best, [lindex $offsets $index] + [lindex $positions $index 0])}]
                incr index -1
            }
            set reach [expr {min([lindex $nearest $point], $best - $x)}]
            if {$reach > $worst} {
                set worst $reach
                set worst_point [list $x $y]
            }
            incr point -1
        }
    }
    judge "reach $kind" [expr {$worst <= $reach_limit}] \
        [format "%.1f um at (%.1f, %.1f), limit %.0f um" $worst {*}$worst_point $reach_limit] \
        [expr {$worst <= $reach_limit ? "within" : "over"}]
}

# REGISTERS OF BOTH CHANGES
# Release 1.2's MigReq and release 1.4's periodic AckReq are both in the RTL, and each change is
# assigned as if it were to be built again on spares beside the registers that it uses. Flop
# names carry a suffix from synthesis, so each register is found by its name up to the suffix.
set registers {
    context_0    u_control.u_context_table.g_store[0].fields[256]
    context_1    u_control.u_context_table.g_store[1].fields[256]
    context_2    u_control.u_context_table.g_store[2].fields[256]
    context_3    u_control.u_context_table.g_store[3].fields[256]
    mig_req      u_datapath.u_header_builder.mig_req_q
    header_1     u_datapath.u_header_builder.g_header[1].data_q[78]
    header_2     u_datapath.u_header_builder.g_header[2].data_q[78]
    dest_ip      u_datapath.u_header_builder.dest_ip_q[86]
    periodic_0   u_control.u_context_table.g_store[0].fields[257]
    periodic_1   u_control.u_context_table.g_store[1].fields[257]
    periodic_2   u_control.u_context_table.g_store[2].fields[257]
    periodic_3   u_control.u_context_table.g_store[3].fields[257]
    ack_request  u_datapath.u_header_builder.ack_request_q
}
proc short {label} { regsub {^[^.]*\.[^.]*\.} [dict get $::registers $label] {} }
set register_names [dict values $registers]
set found {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set stem [lindex [split $name \$] 0]
    if {$stem in $register_names} { dict lappend found $stem $inst }
}
set register_insts {}
dict for {label name} $registers {
    set matches [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
    if {[llength $matches] != 1} {
        result "register $label" 0 "[llength $matches] cells named $name"
        continue
    }
    dict set register_insts $label [lindex $matches 0]
}
if {[dict size $register_insts] != [dict size $registers]} finish

# RELEASE 1.2'S CHANGE
# Each cell stands with the registers that it feeds, its part in the change and its spare
# kinds. The inverter after mig_req_q feeds both data_q[78] gates, so it must reach both
# registers. The three delay cells held the scan input of g_store[0].fields[256].
set migreq_gated {context_0 context_1 context_2 context_3 mig_req}
set migreq_change {
    context_0            "scan flop"            SDFHx1
    context_1            "scan flop"            SDFHx1
    context_2            "scan flop"            SDFHx1
    context_3            "scan flop"            SDFHx1
    mig_req              "scan flop"            SDFHx1
    {header_1 header_2}  "INV mig_req_q QN"     INVx2
    header_1             "INV dest_ip_q[86] QN" INVx2
    header_1             "AO32 as NAND3"        NAND3x1
    header_1             "AO32 as NAND2"        NAND2x1
    header_1             "AO32 as NAND2"        NAND2x1
    header_2             "AO32 as NAND3"        NAND3x1
    header_2             "AO32 as NAND2"        NAND2x1
    header_2             "AO32 as NAND2"        NAND2x1
    mig_req              "OA331 as NOR3"        NOR3x1
    mig_req              "OA331 as NOR3"        NOR3x1
    mig_req              "OA331 as NOR3"        NOR3x1
    mig_req              "OA331 as INV"         INVx2
    mig_req              "OA22 as OAI22"        OAI22x1
    mig_req              "OA22 as INV"          INVx2
    mig_req              "INV to D"             INVx2
    context_0            "delay"                {HB1xp67 HB3xp67}
    context_0            "delay"                {HB1xp67 HB3xp67}
    context_0            "delay"                {HB1xp67 HB3xp67}
}
foreach label $migreq_gated {
    lappend migreq_change $label "hold loop AO22" AO22x1 $label "hold loop INV QN" INVx2 $label "hold loop INV enable" INVx2
}

# Each new net runs from a driver to one load, either a cell of the change by its place in the
# list above or an existing register by label. Nets from other existing logic (write data,
# enables, PSN bits, the scan chain) are left out, since their drivers are not placed by the
# change.
set migreq_nets {
    0 13  1 13  2 14  3 14
    13 15  14 15  16 15  15 17  17 18  18 19  19 35
    4 5  5 7  5 10  dest_ip 6  6 7
    7 9  8 9  9 header_1  10 12  11 12  12 header_2
    20 21  21 22  22 0
}
foreach flop {0 1 2 3 4} {
    set loop [expr {23 + 3 * $flop}]
    lappend migreq_nets $flop [expr {$loop + 1}] [expr {$loop + 1}] $loop [expr {$loop + 2}] $loop $loop $flop
}

# The OA331 merge (cells 13 to 16) can stand with mig_req_q, where each context flop's QN runs
# to it, or with the context registers, where only its output runs on to the OA22. The
# inverter of mig_req_q's QN (cell 5) can stand within reach of both header registers or
# with one of them, its net to the other copy's gate then held to the feed limit by repeaters
# like any long net. Each placement gives the cells that it moves and the registers that they
# must then reach.
set merge_placements {
    "OA331 near mig_req_q"    {}
    "OA331 near the contexts" {
        13 {context_0 context_1}
        14 {context_2 context_3}
        15 {context_0 context_1 context_2 context_3}
        16 {context_0 context_1 context_2 context_3}
    }
}
set inverter_placements {
    ""                  {}
    "INV near header_1" {5 header_1}
    "INV near header_2" {5 header_2}
}
set migreq_placements {}
foreach {inverter inverter_moves} $inverter_placements {
    foreach {merge merge_moves} $merge_placements {
        set name [join [concat [expr {$inverter eq "" ? {} : [list $inverter]}] [list $merge]] ", "]
        dict set migreq_placements $name [dict merge $merge_moves $inverter_moves]
    }
}

# RELEASE 1.4'S CHANGE
# The four stored bits with their loops, the two merges and the select's NOR2 stand with the
# context registers that they read, and the PSN gates and the rule with ack_request_q. The
# select then runs from its NOR2 to the rule, through repeaters where that is longer than
# the feed limit.
set ackreq_gated {periodic_0 periodic_1 periodic_2 periodic_3}
set ackreq_change {}
foreach label $ackreq_gated {
    lappend ackreq_change $label "scan flop" SDFHx1 $label "hold loop AO22" AO22x1 \
        $label "hold loop INV QN" INVx2 $label "hold loop INV enable" INVx2
}
lappend ackreq_change \
    {periodic_0 periodic_1}                       "merge contexts 0, 1"  OAI22x1 \
    {periodic_2 periodic_3}                       "merge contexts 2, 3"  OAI22x1 \
    {periodic_0 periodic_1 periodic_2 periodic_3} "select NOR2"          NOR2x1 \
    ack_request                                   "PSN bits 0, 1 NOR2"   NOR2x1 \
    ack_request                                   "PSN bits 2, 3 NOR2"   NOR2x1 \
    ack_request                                   "PSN not 15 NAND2"     NAND2x1 \
    ack_request                                   "rule OAI22"           OAI22x1
set ackreq_nets {
    0 16  4 16  8 17  12 17  16 18  17 18  18 22
    19 21  20 21  19 22  20 22  21 22  22 ack_request
}
foreach flop {0 4 8 12} {
    lappend ackreq_nets $flop [expr {$flop + 2}] [expr {$flop + 2}] [expr {$flop + 1}] [expr {$flop + 3}] [expr {$flop + 1}] \
        [expr {$flop + 1}] $flop
}

puts "FREE $quiet_count of [expr {$spare_cells - $ties}] spares drive no pin"

# ASSIGNMENT
# Candidates are the free spares of a cell's kinds within reach of every register that it
# stands with, nearest first, less those that an earlier change has taken. Augmenting paths give
# each cell a spare whenever a full assignment exists, which a nearest-first pick alone does
# not.
proc note {line} { lappend ::assign_lines $line }

proc augment {cell} {
    global candidates_of owner visited
    foreach candidate $candidates_of($cell) {
        set inst [lindex $candidate 0]
        if {[info exists visited($inst)]} continue
        set visited($inst) 1
        if {![info exists owner($inst)] || [augment $owner($inst)]} {
            set owner($inst) $cell
            return 1
        }
    }
    return 0
}

proc assign_change {change} {
    global free_spares feed_limit register_insts taken candidates_of owner visited assigned
    array unset candidates_of
    array unset owner
    array unset assigned
    set cell_count [expr {[llength $change] / 3}]
    for {set cell 0} {$cell < $cell_count} {incr cell} {
        lassign [lrange $change [expr {3 * $cell}] [expr {3 * $cell + 2}]] labels role kinds
        set candidates {}
        foreach kind $kinds {
            if {![dict exists $free_spares $kind]} continue
            foreach inst [dict get $free_spares $kind] {
                if {[dict exists $taken $inst]} continue
                set position [centre $inst]
                set reach [tcl::mathfunc::max {*}[lmap label $labels { distance $position [centre [dict get $register_insts $label]] }]]
                if {$reach <= $feed_limit} { lappend candidates [list $inst $reach] }
            }
        }
        set candidates_of($cell) [lsort -real -index 1 $candidates]
    }
    for {set cell 0} {$cell < $cell_count} {incr cell} {
        array unset visited
        augment $cell
    }
    foreach {inst cell} [array get owner] { set assigned($cell) $inst }

    # One ASSIGN line a cell, and the counts for the judgement.
    set result [dict create unassigned 0 clusters {} loops 0 flops {} roles {}]
    set missing {}
    for {set cell 0} {$cell < $cell_count} {incr cell} {
        lassign [lrange $change [expr {3 * $cell}] [expr {3 * $cell + 2}]] labels role kinds
        if {[string match "hold loop *" $role]} { dict incr result loops }
        set register [join [lmap label $labels { short $label }] +]
        if {![info exists assigned($cell)]} {
            dict incr result unassigned
            dict incr missing [join $kinds /]
            set candidates [llength $candidates_of($cell)]
            note [format "ASSIGN %-40s %-22s %-16s %-24s %s" $register $role [join $kinds /] - \
                [expr {$candidates ? "all $candidates free within $feed_limit um taken" : "none free within $feed_limit um"}]]
            continue
        }
        set inst $assigned($cell)
        dict set taken $inst 1
        if {$role eq "scan flop"} { dict set result flops $labels [$inst getName] }
        dict set result roles $role $inst
        set reach [lindex [lsearch -exact -inline -index 0 $candidates_of($cell) $inst] 1]
        regexp {^spare_[0-9]+_[0-9]+} [$inst getName] cluster
        dict set result clusters $cluster 1
        note [format "ASSIGN %-40s %-22s %-16s %-24s %5.1f um" \
            $register $role [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}] [$inst getName] $reach]
    }
    dict set result cells $cell_count
    dict set result missing $missing
    return $result
}

# NET LENGTH
# After the assignment every new net must also stand within the feed limit, from its driver to
# its load. A longer net takes a chain of free BUFx2 repeaters with every hop within the feed
# limit, the chain with the fewest repeaters and then the least wire. The search runs over all
# free BUFx2, because a cluster moved off a macro can leave a straight run without a hop that
# is short enough. The change fails where no chain is left.
proc end_position {end} {
    global assigned register_insts
    if {[string is integer -strict $end]} {
        if {![info exists assigned($end)]} { return "" }
        return [centre $assigned($end)]
    }
    centre [dict get $register_insts $end]
}
proc end_name {change end} {
    if {![string is integer -strict $end]} { return [short $end] }
    lassign [lrange $change [expr {3 * $end}] [expr {3 * $end + 2}]] labels role
    return "$role [join $labels +]"
}
proc repeater_chain {driver target} {
    global free_spares feed_limit taken
    set positions {}
    foreach inst [expr {[dict exists $free_spares BUFx2] ? [dict get $free_spares BUFx2] : {}}] {
        if {![dict exists $taken $inst]} { dict set positions $inst [centre $inst] }
    }

    # Each repeater costs far more than any wire, so the cost orders by count, then length.
    set step 1e6
    set cost {}
    set previous {}
    dict for {inst position} $positions {
        set length [distance $driver $position]
        if {$length <= $feed_limit} {
            dict set cost $inst [expr {$step + $length}]
            dict set previous $inst ""
        }
    }
    set done {}
    set last ""
    set last_cost Inf
    while 1 {
        set current ""
        set current_cost Inf
        dict for {inst value} $cost {
            if {![dict exists $done $inst] && $value < $current_cost} {
                set current $inst
                set current_cost $value
            }
        }
        if {$current eq "" || $current_cost >= $last_cost} break
        dict set done $current 1
        set position [dict get $positions $current]
        set left [distance $position $target]
        if {$left <= $feed_limit} {
            if {$current_cost + $left < $last_cost} {
                set last $current
                set last_cost [expr {$current_cost + $left}]
            }
            continue
        }
        dict for {inst other} $positions {
            if {[dict exists $done $inst]} continue
            set length [distance $position $other]
            if {$length > $feed_limit} continue
            set value [expr {$current_cost + $step + $length}]
            if {![dict exists $cost $inst] || $value < [dict get $cost $inst]} {
                dict set cost $inst $value
                dict set previous $inst $current
            }
        }
    }

    set chain {}
    for {set inst $last} {$inst ne ""} {set inst [dict get $previous $inst]} { set chain [linsert $chain 0 $inst] }
    return $chain
}

proc repeat_nets {change nets result} {
    global feed_limit taken
    set longest 0.0
    set repeater_count 0
    set unchecked 0
    foreach {from to} $nets {
        set driver [end_position $from]
        set target [end_position $to]
        if {$driver eq "" || $target eq ""} { incr unchecked; continue }
        set length [distance $driver $target]
        if {$length <= $feed_limit} {
            set longest [expr {max($longest, $length)}]
            continue
        }
        set repeaters [repeater_chain $driver $target]
        if {![llength $repeaters]} {
            note [format "ASSIGN %-40s %-22s %-16s %-24s %s" "[end_name $change $from] net" repeater BUFx2 - \
                "no chain of free ones within $feed_limit um of each other reaches [end_name $change $to]"]
            dict incr result unassigned
            dict incr result cells
            set missing [dict get $result missing]
            dict incr missing BUFx2
            dict set result missing $missing
            set longest [expr {max($longest, $length)}]
            continue
        }
        foreach inst $repeaters {
            set segment [distance $driver [centre $inst]]
            set longest [expr {max($longest, $segment)}]
            dict set taken $inst 1
            regexp {^spare_[0-9]+_[0-9]+} [$inst getName] cluster
            dict set result clusters $cluster 1
            note [format "ASSIGN %-40s %-22s %-16s %-24s %5.1f um" "[end_name $change $from] net" repeater BUFx2 [$inst getName] $segment]
            set driver [centre $inst]
        }
        set longest [expr {max($longest, [distance $driver $target])}]
        note [format "ASSIGN %-40s %.1f um from %s with %d repeaters" "[end_name $change $from] net" $length [end_name $change $to] [llength $repeaters]]
        incr repeater_count [llength $repeaters]
        dict incr result cells [llength $repeaters]
    }
    dict set result repeaters $repeater_count
    dict set result longest $longest
    dict set result nets [expr {[llength $nets] / 2}]
    dict set result unchecked $unchecked
    return $result
}

proc change_detail {result} {
    set unchecked [dict get $result unchecked]
    format "%d of %d cells on free spares within %s um of their registers, %d of them repeaters, from %d clusters, longest of %d new nets %.1f um%s" \
        [expr {[dict get $result cells] - [dict get $result unassigned]}] [dict get $result cells] $::feed_limit \
        [dict get $result repeaters] [dict size [dict get $result clusters]] [dict get $result nets] [dict get $result longest] \
        [expr {$unchecked ? ", $unchecked nets with an unassigned end unmeasured" : ""}]
}
proc fits {result} { expr {[dict get $result unassigned] == 0 && [dict get $result unchecked] == 0} }
proc shortfall {result} {
    if {[fits $result]} { return "fits" }
    if {![dict get $result unassigned]} { return "unmeasured nets" }
    return "short of [join [lmap {kinds number} [dict get $result missing] { string cat "$number $kinds" }] {, }]"
}

proc judge_change {item result {placement ""}} {
    judge $item [fits $result] "[change_detail $result][expr {$placement eq "" ? "" : ", $placement"}]" [shortfall $result]
}

proc try_change {change nets} {
    global taken assign_lines
    set assign_lines {}
    set result [assign_change $change]
    set result [repeat_nets $change $nets $result]
    dict set result lines $assign_lines
    dict set result taken $taken
    return $result
}

# MigReq is assigned once for each placement of its merge from the same free spares. The
# placement that fits with the fewest repeaters is kept, the first on a tie. Where none fits,
# the one with the fewest cells short is kept and judged.
set taken {}
set tried {}
foreach {placement moves} $migreq_placements {
    set taken {}
    set change $migreq_change
    dict for {cell labels} $moves { lset change [expr {3 * $cell}] $labels }
    dict set tried $placement [try_change $change $migreq_nets]
}
set chosen ""
dict for {placement result} $tried {
    if {$chosen eq ""} {
        set chosen $placement
        continue
    }
    set best [dict get $tried $chosen]
    if {[fits $best]} {
        if {[fits $result] && [dict get $result repeaters] < [dict get $best repeaters]} { set chosen $placement }
    } elseif {[fits $result] || [dict get $result unassigned] < [dict get $best unassigned]} {
        set chosen $placement
    }
}
set migreq [dict get $tried $chosen]
set taken [dict get $migreq taken]
foreach line [dict get $migreq lines] { puts $line }
dict for {placement result} $tried {
    puts [format "ASSIGN %-40s %s, %s%s" "MigReq $placement" [shortfall $result] [change_detail $result] \
        [expr {$placement eq $chosen ? ", kept" : ""}]]
}
judge_change "assignment MigReq" $migreq $chosen

set ackreq [try_change $ackreq_change $ackreq_nets]
foreach line [dict get $ackreq lines] { puts $line }
judge_change "assignment AckReq" $ackreq

# CLOCK PIN MOVES
# In place of a hold loop, the spare flop's clock pin can move onto the net at the gated
# register's own clock pin, which is traced back through the tree's buffers to its gate.
proc clock_gate_of {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""}} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [plain [$inst getName]] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
foreach {change gated} [list $migreq $migreq_gated $ackreq $ackreq_gated] {
    foreach label $gated {
        set inst [dict get $register_insts $label]
        set clock_pin [$inst findITerm CLK]
        set leaf [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
        set gate [expr {$leaf eq "NULL" ? "" : [clock_gate_of $leaf]}]
        if {$gate eq ""} {
            result "clock gate $label" 0 "the clock pin of [plain [$inst getName]] traces to no clock gate"
            continue
        }
        set flop [expr {[dict exists $change flops $label] ? [dict get $change flops $label] : "-"}]
        puts [format "MOVE %-24s %-22s CLK to leaf %-28s of %s" [short $label] $flop [$leaf getName] $gate]
    }
}

foreach {name change} [list MigReq $migreq AckReq $ackreq] {
    puts [format "TOTAL %s %d cells with hold loops, %d with clock-pin moves" $name [dict get $change cells] \
        [expr {[dict get $change cells] - [dict get $change loops]}]]
}
finish
