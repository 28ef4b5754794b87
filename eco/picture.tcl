source flow/setup.tcl
read_def $result_dir/6_final.def

# ECO CELLS
# The new registers by their register names, and the copied gates and repair cells by the
# ECO's prefix, highlighted over the routed block.
set names {}
set channel [open $result_dir/cones.txt]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "register" && [lindex $line 2] eq "new"} { lappend names [string map {[ \\[ ] \\]} [lindex $line 1]] }
}
close $channel
set marks [lmap name [concat {eco_*} $names] { string cat "select -type Inst -name {$name} -highlight 2" }]

# A cross of 12 um over each ECO cell, so that cells of a micron stay visible in the picture.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && [$inst getName] ni $names} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    lappend marks "gui::add_ruler [expr {$x - 6}] $y [expr {$x + 6}] $y {}" "gui::add_ruler $x [expr {$y - 6}] $x [expr {$y + 6}] {}"
}
puts "picture: [llength $marks] marks"

set picture [file normalize $result_dir/6_final_eco.png]
gui::show "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; gui::set_display_controls {Nets/Signal} visible false; gui::set_display_controls {Nets/Clock} visible false; [join $marks {; }]; save_image -width 3000 $picture" false
