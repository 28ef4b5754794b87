source flow/setup.tcl

read_verilog $result_dir/1_synth.v
link_design caledonia_seg
read_sdc constraints/flow.sdc

# OUTLINE
# Fixed at RTL freeze: the synthesized cells and macros (20,111 um2) fill 45.9% of a core of
# 420.012 x 104.22 um, 386 rows.
set margin 1.08
set core_width 420.012
set core_height 104.22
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

# Flush macros stand just below the core edge, with their origin on the 48 nm grid of the M4
# tracks, where their pins land on tracks.
proc flush_north {height} {
    global core_height margin
    expr {floor(($core_height + $margin - $height - 0.03) / 0.048 + 1e-6) * 0.048 - $margin}
}
set north [flush_north 46.8]

# Configuration memories: QP context and gather entries face each other over a shared channel
# at the south edge; the address vectors stand at the north edge, pins towards control.
put_macro fakeram_256x128 *u_qpc_ram* 47.0 0 MY
put_macro fakeram_256x128 *u_sge_ram* 83.72 0 R0
put_macro fakeram7_64x256 *u_av_ram* 114.5 $north MY

# Request queue below the req_* pins: rq0 and rq1 face each other, rq2 stands behind rq1.
# The regfiles draw the densest current of the block, so the group is centred between the
# VDD bump at x 175 um and the VSS bump at x 225 um of the upper row.
# The regfiles' dense M4 pins can't be reached where an M5 strap pair runs within a micron of
# their edge, so each pin edge stands between two pairs of the 5.4 um strap pitch.
set rq_north [flush_north 33.6]
put_macro fakeregfile_128x64 *u_rq_ram0* 172.8 $rq_north MY
put_macro fakeregfile_128x64 *u_rq_ram1* 198.156 $rq_north R0
put_macro fakeregfile_128x64 *u_rq_ram2* 210.796 $rq_north MY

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
