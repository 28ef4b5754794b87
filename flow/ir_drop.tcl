source flow/setup.tcl
set stage $::env(IR_STAGE)
load_stage $stage
estimate_parasitics -placement

# ACTIVITY
# Payload and packet data are random beats at full rate, so inputs switch every other cycle;
# the logic behind them takes a fifth of the cycles, about what the ICRC and realigner see.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.2
report_power -corner typical

# MACROS
# Each macro is charged its own Liberty power and 3 mW on top, as the sign-off configuration
# charges it.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + 0.003}] -corner typical
}

# FEED POINTS
# Each rail is fed at the points under its bumps that the sign-off configuration lists.
set config [open signoff/caledonia_seg.toml]
set text [read $config]
close $config
set supply 0.7
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> points]} { error "no sources for $net" }
    set sources [open $result_dir/ir_$net.vsrc w]
    foreach {point x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $points] {
        puts $sources "$x, $y, 1.5, [expr {$net eq "VDD" ? $supply : 0}]"
    }
    close $sources
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0 -corner typical
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typical -vsrc $result_dir/ir_$net.vsrc \
        -voltage_file $result_dir/ir_$net.csv
}
