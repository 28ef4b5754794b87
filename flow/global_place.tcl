source flow/setup.tcl
load_stage 2_4_scan_insert

# GLOBAL PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven

save_stage 3_1_global_place
