# TDO FLOP RESET PIN
# The flop is found by its RTL name, since synthesis adds a suffix of its own, and a longer
# name such as u_tap.tdo_next is passed over. The bound goes to the flop's one asynchronous pin
# that no tie cell holds, because the mapped cell decides whether that pin is a set or a reset
# and what it is called. A flop or pin that is missing or found twice stops the run.
set tdo_flop {}
foreach cell [get_cells -quiet {u_tap.tdo*}] {
    if {![regexp {^u_tap\.tdo[A-Za-z0-9_\[]} [get_full_name $cell]]} { lappend tdo_flop $cell }
}
if {[llength $tdo_flop] != 1} { error "[llength $tdo_flop] cells are named as the register u_tap.tdo" }
set tdo_release {}
foreach pin [all_registers -async_pins] {
    if {[get_full_name [$pin instance]] ne [get_full_name $tdo_flop]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
        set driver_inputs [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
        if {![llength $driver_inputs]} continue
    }
    lappend tdo_release $pin
}
if {[llength $tdo_release] != 1} { error "the flop of u_tap.tdo has [llength $tdo_release] untied asynchronous pins" }
