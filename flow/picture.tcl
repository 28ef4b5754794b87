source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place"}]
read_def $result_dir/$stage.def

# PICTURE
# The picture is drawn by a viewer started for this one command, without the supply nets,
# which would hide the cells and signal wires under M8 and M9.
set picture [file normalize $result_dir/$stage.png]
gui::show "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; save_image -width 3000 $picture" false
