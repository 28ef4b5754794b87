source flow/setup.tcl
load_stage 3_3_place

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# CLUSTER
# The cells of one cluster stand in four rows of about 3 um, centred on the cluster's point,
# so that every cell lies within 2 um of it before legalization. In a single row the end cells
# would stand 6.1 um out. The tie sits in the middle of the block to keep its net short.
set cluster_rows {
    {SDFHx1 SDFHx1 BUFx2 INVx2}
    {ICGx3 XOR2x1 TIELOx1 NAND3x1 INVx2 INVx2}
    {NOR3x1 AOI22x1 OAI22x1 AO22x1 AO22x1 INVx2 BUFx2}
    {NAND2x1 NAND2x1 NOR2x1 NOR2x1 BUFx2 BUFx2 HB1xp67 HB1xp67 HB3xp67 INVx2 INVx2}
}

# DELAY ROW
# Release 1.4's hold fix took every delay cell under the staging macros, where the pld_tdata
# ends crowd into the channels, and left 90 ends with none in reach, most of the rest beside
# the request queue's req_data registers. The clusters around the staging and request queue
# macros get a fifth row of delay cells, as wide as the widest row above.
set delay_row [concat [lrepeat 8 HB1xp67] [lrepeat 4 HB3xp67]]
set band_rows [concat $cluster_rows [list $delay_row]]

proc master_of {cell} {
    set master [$::db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_L" }
    return $master
}
proc widths_of {rows} {
    lmap cells $rows { tcl::mathop::+ {*}[lmap cell $cells { um [[master_of $cell] getWidth] }] }
}

# Keep-outs are tested with the taller cluster of the band for every cluster.
set row_height [um [[master_of INVx2] getHeight]]
set half_width [expr {[tcl::mathfunc::max {*}[widths_of $band_rows]] / 2}]
set half_height [expr {[llength $band_rows] * $row_height / 2}]

# CORE, ROWS AND MACROS
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# KEEP-OUTS
# A cluster keeps off each macro's 2 um halo and off the pin-access strip that the floorplan
# keeps free up to 5.5 um beyond the pin edge, which is the west edge in R0 and MX.
set halo 2.0
set pin_strip 5.5
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    lappend macro_boxes [list [expr {[um [$box xMin]] - ($pins_west ? $pin_strip : $halo)}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + ($pins_west ? $halo : $pin_strip)}] [expr {[um [$box yMax]] + $halo}]]
}

# STAGING AND REQUEST QUEUE MACROS
set band_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {\.u_(staging|request_queue)\.} [$inst getName]]} { lappend band_boxes [$inst getBBox] }
}
if {![llength $band_boxes]} { error "no staging or request queue macros in the block" }
set band_x1 [tcl::mathfunc::min {*}[lmap box $band_boxes { um [$box xMin] }]]
set band_y1 [tcl::mathfunc::min {*}[lmap box $band_boxes { um [$box yMin] }]]
set band_x2 [tcl::mathfunc::max {*}[lmap box $band_boxes { um [$box xMax] }]]
set band_y2 [tcl::mathfunc::max {*}[lmap box $band_boxes { um [$box yMax] }]]

proc touched_macros {x y} {
    global macro_boxes half_width half_height
    set touched {}
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x + $half_width > $x1 && $x - $half_width < $x2 && $y + $half_height > $y1 && $y - $half_height < $y2} {
            lappend touched $box
        }
    }
    return $touched
}

proc manhattan {x1 y1 x2 y2} { expr {abs($x1 - $x2) + abs($y1 - $y2)} }

# GRID POINTS
set columns 14
set rows 4
set pitch_x [expr {($core_x2 - $core_x) / $columns}]
set pitch_y [expr {($core_y2 - $core_y) / $rows}]
puts [format "spares: %d x %d clusters at a pitch of %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]

# The band is every grid point within one pitch of those macros' bounding box, taken
# before any point moves off a macro.
set points [dict create]
set on_macro {}
set band {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
        if {$x >= $band_x1 - $pitch_x && $x <= $band_x2 + $pitch_x &&
            $y >= $band_y1 - $pitch_y && $y <= $band_y2 + $pitch_y} {
            lappend band "$column $row"
        }
        if {[llength [touched_macros $x $y]]} {
            lappend on_macro [list $column $row $x $y]
        } else {
            dict set points "$column $row" [list $x $y]
        }
    }
}

# POINTS ON MACROS
# A point whose cluster would touch a keep-out moves onto the line just outside it, to its
# nearest place there that keeps the cluster in the core, off every keep-out and 10 um from
# the clusters already set. The spacing matters where macros abut: the point on the staging
# macro u_stage_b1_lo would otherwise land on its west neighbour's cluster.
set cluster_spacing 10.0
foreach entry $on_macro {
    lassign $entry column row x y
    set best ""
    set best_distance inf
    foreach box [touched_macros $x $y] {
        lassign $box x1 y1 x2 y2
        set left [expr {$x1 - $half_width - 0.5}]
        set bottom [expr {$y1 - $half_height - 0.5}]
        set right [expr {$x2 + $half_width + 0.5}]
        set top [expr {$y2 + $half_height + 0.5}]
        set candidates {}
        for {set along $left} {$along <= $right} {set along [expr {$along + $row_height}]} {
            lappend candidates $along $bottom $along $top
        }
        for {set along $bottom} {$along <= $top} {set along [expr {$along + $row_height}]} {
            lappend candidates $left $along $right $along
        }
        lappend candidates $left $y $right $y $x $bottom $x $top
        foreach {candidate_x candidate_y} $candidates {
            set distance [manhattan $x $y $candidate_x $candidate_y]
            if {$distance >= $best_distance} continue
            if {$candidate_x - $half_width < $core_x || $candidate_x + $half_width > $core_x2 ||
                $candidate_y - $half_height < $core_y || $candidate_y + $half_height > $core_y2} continue
            if {[llength [touched_macros $candidate_x $candidate_y]]} continue
            set crowded 0
            foreach other [dict values $points] {
                if {[manhattan $candidate_x $candidate_y {*}$other] < $cluster_spacing} { set crowded 1; break }
            }
            if {$crowded} continue
            set best [list $candidate_x $candidate_y]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no place for cluster $column $row off the macro at ([format %.2f $x], [format %.2f $y])" }
    dict set points "$column $row" $best
    puts [format "spares: cluster %d %d moved off a macro from (%.2f, %.2f) to (%.2f, %.2f) um" \
        $column $row $x $y {*}$best]
}

# CLUSTERS
# Every input goes to the cluster's own tie, and the clock pins of the flops and the clock
# gate to clk, on the free-running branch, so the tree builder takes them as sinks.
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set tie_nets {}
set spare_point [dict create]
dict for {position point} $points {
    lassign $position column row
    lassign $point x y
    set prefix spare_${column}_${row}
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    lappend tie_nets $tie_net
    set rows_here [expr {$position in $band ? $band_rows : $cluster_rows}]
    set bottom_row [expr {round(($y - $core_y) / $row_height - [llength $rows_here] / 2.0)}]
    set count [dict create]
    foreach cells $rows_here width [widths_of $rows_here] {
        set row_y [expr {$core_y + $bottom_row * $row_height}]
        set orient [dict get $row_orient [dbu $row_y]]
        set cell_x [expr {$core_x + round(($x - $width / 2 - $core_x) / $site_width) * $site_width}]
        foreach cell $cells {
            set master [master_of $cell]
            set kind [string tolower [regsub {x[0-9p]+$} $cell {}]]
            set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
            dict incr count $kind
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
            $inst setOrient $orient
            $inst setLocation [dbu $cell_x] [dbu $row_y]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && $cell eq "TIELOx1"} { $iterm connect $tie_net }
                if {![$iterm isInputSignal]} continue
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock_net : $tie_net}]
            }
            lappend spares $inst
            dict set spare_point [$inst getName] $point
            set cell_x [expr {$cell_x + [um [$master getWidth]]}]
        }
        incr bottom_row
    }
}
global_connect

# LEGALIZATION
detailed_placement
check_placement

set grid_limit 6.0
set worst 0.0
set worst_name ""
foreach inst $spares {
    set box [$inst getBBox]
    set centre_x [expr {[um [$box xMin]] + [um [$box getDX]] / 2.0}]
    set centre_y [expr {[um [$box yMin]] + [um [$box getDY]] / 2.0}]
    set distance [manhattan $centre_x $centre_y {*}[dict get $spare_point [$inst getName]]]
    if {$distance > $worst} { set worst $distance; set worst_name [$inst getName] }
}
puts [format "spares: %d cells in %d clusters, %d of them with the delay row, farthest %.2f um from its point (%s)" \
    [llength $spares] [dict size $points] [llength $band] $worst $worst_name]
if {$worst > $grid_limit} { error "$worst_name stands [format %.2f $worst] um from its point, over $grid_limit um" }

# FIXING
# The flops and the clock gate stay open to the tree builder, which can't connect the clock
# pin of a dont_touch cell. The clock tree stage sets dont_touch on them.
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
}
foreach net $tie_nets { $net setDoNotTouch 1 }

check_design 1

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 3_4_spares
