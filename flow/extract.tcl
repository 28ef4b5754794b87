source flow/libraries.tcl
set result_dir $::env(RESULT_DIR)
set stage $::env(STAGE)

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $result_dir/$stage.def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. V1 to V8 take the platform's values for
# timing estimates (its setRC.tcl, in kilohms there) and V9 takes V8's, as sign-off extracts.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/$stage.spef.new
file rename -force $result_dir/$stage.spef.new $result_dir/$stage.spef
