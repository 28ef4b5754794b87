source flow/setup.tcl
load_stage 5_2_detail_route propagated

# ANTENNAS
# The kit's technology LEF states no antenna rules and its library has no diode, so the check
# must find nothing; the stage stops if it does rather than leave a fault unrepaired.
set violations [check_antennas -report_file $result_dir/5_3_antenna.rpt]
puts "antenna violations: $violations"
if {$violations} { error "$violations antenna violations, and the kit has no diode to repair them" }

save_stage 5_3_antenna
