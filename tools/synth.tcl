set result_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $result_dir

source flow/libraries.tcl
set_thread_count 8

# LIBRARIES
# The slow corner of every flavour first, since the first file sets the units; macros last.
read_liberty {*}[corner_libraries SS]
read_liberty {*}$macro_libraries
set_dont_use $dont_use_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
read_rtl -top caledonia_seg {*}$sources

# REGISTERS
# Registers keep their names and polarity for the scan script and the equivalence check, and
# none is merged or dropped as constant, since the RTL check compares them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# CLOCK GATES
# The gate wrappers' cells stay, also those that a constant holds open.
set_dont_touch [get_cells -hierarchical *.u_icg]

# SYNTHESIS
synthesize -effort high -stages $result_dir/stages

# REPORTS
report_results > $result_dir/synth_results.txt
report_cell_usage > $result_dir/synth_cells.txt
report_checks -path_count 20 > $result_dir/synth_paths.txt

write_netlist $result_dir/1_synth.v
