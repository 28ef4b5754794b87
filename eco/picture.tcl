source flow/setup.tcl
read_def $result_dir/6_final.def

# USED SPARES AND ECO NETS
# The spares that the fix uses and the nets that it routed again, from the edit's record,
# highlighted over the block without its other wires. A cross of 12 um marks each used spare,
# so that cells of a micron stay visible.
set spares {}
set nets {}
set section ""
set channel [open $result_dir/7_1_eco_spares.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^(spares used|scan|hold mended|hold left|nets rerouted) } $line -> section]} continue
    if {$section eq "spares used"} { lappend spares [string trim [lindex [split $line |] 1]] }
    if {$section eq "nets rerouted"} { lappend nets [string trim $line] }
}
close $channel
if {![llength $spares] || ![llength $nets]} { error "the edit's record lists no spare or no net" }

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set marks {}
foreach name $nets {
    lappend marks "select -type Net -name {$name} -highlight 1"
}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no spare $name in the layout" }
    lappend marks "select -type Inst -name {$name} -highlight 2"
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    lappend marks "gui::add_ruler [expr {$x - 6}] $y [expr {$x + 6}] $y {}" "gui::add_ruler $x [expr {$y - 6}] $x [expr {$y + 6}] {}"
}
puts "picture: [llength $spares] spares, [llength $nets] nets"

set picture [file normalize $result_dir/6_final_eco.png]
gui::show "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; gui::set_display_controls {Nets/Clock} visible false; gui::set_display_controls {Nets/Signal} visible false; [join $marks {; }]; save_image -width 3000 $picture" false
