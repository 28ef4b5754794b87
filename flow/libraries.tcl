set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LOGIC FLAVOURS
# Flops and clock buffers come from LVT; SLVT is allowed for logic and held under 35% of cells.
# Of RVT only the clock gate that the RTL instantiates is used.
set logic_flavours {LVT SLVT}

# A layout session passes the folder of the clock-gate copies (see flow.mk), which replace the
# platform's sequential libraries of the same names.
proc corner_libraries {corner {sequential_dir ""}} {
    global lib_dir logic_flavours
    set files {}
    foreach flavour $logic_flavours {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
    set sequential_dir [expr {$sequential_dir eq "" ? $lib_dir : $sequential_dir}]
    lappend files $sequential_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    lappend files $sequential_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    return $files
}

# MACROS
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set macro_libraries [lmap master $macro_masters { file join $lib_dir $master.lib }]
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L SL R} { file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

# CELLS KEPT OUT
# Flops without a scan twin, latches, and the platform's congested small cells.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFF*_ASAP7_75t_R
}
