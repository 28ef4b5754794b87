source flow/setup.tcl
load_stage 4_1_clock_tree propagated shift
estimate_parasitics -placement

# HOLD IN SHIFT
# In shift the three clocks run in phase at 10 ns and hold is checked on the data that cross
# between them and on rst_n, which the flow's own constraints leave out as asynchronous. Hold
# is repaired here against the shift constraints; setup has 5 ns to spare in that mode.
report_corners
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
report_corners

save_stage 4_2_shift_hold
