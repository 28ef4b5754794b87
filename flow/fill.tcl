source flow/setup.tcl
load_stage 5_3_antenna propagated

# FILL
# Plain fillers of each threshold flavour, to match the implants beside them; the decap cells
# carry M1 obstructions that the routed wires do not allow for.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

check_design 1
save_stage 5_4_fill
