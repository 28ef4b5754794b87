source flow/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# Spreads ports evenly, in the order given, over a span of an edge given in core coordinates.
proc spread_pins {ports edge from to} {
    global core_x core_y die_top
    set count [llength $ports]
    set step [expr {double($to - $from) / max($count, 1)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set layer M5; set location [list [expr {$core_x + $along}] $die_top] }
            south { set layer M5; set location [list [expr {$core_x + $along}] 0] }
            west  { set layer M4; set location [list 0 [expr {$core_y + $along}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Byte lanes of a stream, each strobe beside its byte, byte 0 first.
proc stream_lanes {prefix first last} {
    set ports {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        lappend ports "${prefix}_tkeep\[$byte\]"
        for {set bit 0} {$bit < 8} {incr bit} { lappend ports "${prefix}_tdata\[[expr {8 * $byte + $bit}]\]" }
    }
    return $ports
}

# NORTH: HOST READ REQUESTS
# They stand east of the address vector memory's pin edge, so their wires from the gather
# walker don't crowd the gap between the configuration memories.
spread_pins [concat rdreq_valid rdreq_ready rdreq_last [bus rdreq_len 13] [bus rdreq_lkey 32] [bus rdreq_addr 64]] \
    north 138 161

# NORTH: WORK REQUESTS, OVER THE REQUEST QUEUE
spread_pins [concat req_valid req_ready [bus req_data 192]] north 162 206

# NORTH: CORE CLOCK AND RESET
spread_pins {clk rst_n} north 209.5 210.5

# NORTH: PAYLOAD, EACH HALF OVER ITS STAGING CHANNEL
spread_pins {pld_tvalid pld_tready pld_tlast} north 227 229
spread_pins [stream_lanes pld 0 31] north 229 323.5
spread_pins [stream_lanes pld 32 63] north 323.5 420

# SOUTH: PACKETS, BYTE 0 AT THE WEST
spread_pins {pkt_tvalid pkt_tready pkt_tlast} south 227 229
spread_pins [stream_lanes pkt 0 63] south 229 420

# WEST: SCAN
set scan_ports {scan_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} { lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread_pins $scan_ports west 4 30

# WEST: REGISTER PORT
spread_pins [concat reg_clk reg_rst_n reg_req reg_we [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]] \
    west 34 82

# WEST: TAP
spread_pins {tck trst_n tms tdi tdo} west 86 96

save_stage 2_2_pins
