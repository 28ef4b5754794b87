source flow/setup.tcl
load_stage 2_2_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps every 5.4 um a net lift the current of the M6 straps to the bump grid. With one
# every 10.8 um the VSS drop estimate of run r09 was 2.25%, against 1.99% with 5.4 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

# BUMP GRID
# VDD and VSS bumps alternate on a 50 um checkerboard whose first centre is 25 um from the
# south-west core corner. M9 is thin, so each net has an M8 and an M9 strap every 5 um, offset
# so that four of each lie under every 20 um bump. The straps are 1.5 um wide, with the 1 um
# that the rules ask beside wires over 1 um wide. The static drop at the estimated load fell
# from 2.3% with 1.6 um straps every 10 um to 1.3%.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5 -offset 0.5

# VIAS
# Cut pitches keep the V6, V7 and V8 arrays at the spacing that the rule deck asks for.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# The SRAMs' supply pins are M4 bars along their width; the core's M5 straps cross them and
# drop vias onto them.
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not $macro_masters fakeregfile_128x64] \
    -voltage_domains CORE -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

# REQUEST QUEUE REGFILES
# The three regfiles draw the densest current of the block, and the core's M5 and M7 straps
# cross each 8.4 um regfile only once a net, which left the worst static drop at their pins.
# Each gets a stack of its own: M5 every 1.08 um, M6 every 2.7 um and M7 every 2.18 um, down
# from the M8 straps.
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_power_grid
