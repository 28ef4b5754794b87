source flow/setup.tcl
read_def $result_dir/3_3_place.def

# PICTURE
# The picture is drawn by a viewer started for this one command.
set picture [file normalize $result_dir/3_3_place.png]
gui::show "gui::set_display_controls {Nets/Power} visible false; gui::set_display_controls {Nets/Ground} visible false; save_image -width 3000 $picture" false
