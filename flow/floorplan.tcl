source flow/setup.tcl

read_verilog $result_dir/1_synth.v
link_design caledonia_seg
read_sdc constraints/flow.sdc

# OUTLINE
# Trial core of 420 x 105 um, to be fixed at RTL freeze from 46% utilization.
set margin 1.08
set core_width 420.012
set core_height 105.03
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_wire_values

# MACROS
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one $master named $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc put_macro {master pattern x y orientation} {
    global margin
    set inst [find_macro $master $pattern]
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $margin}] [expr {$y + $margin}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

set ram_height 46.8
# Flush macros stand one M4 track below the core edge, where their pins land on tracks.
set north [expr {$core_height - $ram_height - 0.03}]

# Configuration memories: QP context and gather entries face each other over a shared channel
# at the south edge; the address vectors stand at the north edge, pins towards control.
put_macro fakeram_256x128 *u_qpc_ram* 47.0 0 MY
put_macro fakeram_256x128 *u_sge_ram* 83.72 0 R0
put_macro fakeram7_64x256 *u_av_ram* 114.5 $north MY

# Request queue under the req_* pins: rq0 and rq1 face each other, rq2 stands behind rq1.
# The regfiles' dense M4 pins can't be reached where an M5 strap pair runs within a micron of
# their edge, so each pin edge stands between two pairs of the 5.4 um strap pitch.
set rq_north [expr {$core_height - 33.6 - 0.03}]
put_macro fakeregfile_128x64 *u_rq_ram0* 162.0 $rq_north MY
put_macro fakeregfile_128x64 *u_rq_ram1* 187.356 $rq_north R0
put_macro fakeregfile_128x64 *u_rq_ram2* 199.996 $rq_north MY

# Payload staging: two facing pairs around 30 um channels, the row flush with the north-east corner.
put_macro fakeram7_64x256 *u_stage_b0_lo* 227.012 $north MY
put_macro fakeram7_64x256 *u_stage_b1_lo* 290.262 $north R0
put_macro fakeram7_64x256 *u_stage_b0_hi* 323.512 $north MY
put_macro fakeram7_64x256 *u_stage_b1_hi* 386.762 $north R0

# HALOS
# Rows stop 2 um from every macro. On the pin edge a further 3 um of the rows, short of the
# endcaps, are kept free by the placer, so the M4 pins can be reached from M5 through the gap.
# The blockage is soft because the taps stand in those rows.
cut_rows -halo_width_x 2 -halo_width_y 2
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] in {R0 MX}} {
        create_blockage -soft -region [list [expr {$x1 - 5.5}] $y1 [expr {$x1 - 2.5}] $y2]
    } else {
        create_blockage -soft -region [list [expr {$x2 + 2.5}] $y1 [expr {$x2 + 5.5}] $y2]
    }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage 2_1_floorplan
