proc stop {what} {
    puts "FAIL read $what"
    puts "PORT SLACK FAIL"
    exit 1
}

foreach name {SIGNOFF_DEF SIGNOFF_SPEF MODE CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { stop "CORNER is '$corner', not SS, TT or FF" }
foreach file [list $::env(SIGNOFF_DEF) $::env(SIGNOFF_SPEF) constraints/$mode.sdc] {
    if {![file readable $file]} { stop "cannot read $file" }
}

# LAYOUT, ONE CORNER AND ONE MODE
if {[catch {
    source flow/libraries.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat [corner_libraries $corner] $macro_libraries] { read_liberty $lib }
    read_def $::env(SIGNOFF_DEF)
    read_spef $::env(SIGNOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
} message]} { stop $message }

# PORT GROUPS
# Each group's inputs and outputs, with the delay that the constraints give them.
set groups {
    requests      {req_valid req_data[*]}          {req_ready}
    read_requests {rdreq_ready}                     {rdreq_valid rdreq_addr[*] rdreq_len[*] rdreq_lkey[*] rdreq_last}
    payload       {pld_tvalid pld_tdata[*] pld_tkeep[*] pld_tlast} {pld_tready}
    packets       {pkt_tready}                      {pkt_tvalid pkt_tdata[*] pkt_tkeep[*] pkt_tlast}
    register_port {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
    tap           {tms tdi}                         {tdo}
    scan          {scan_in[*]}                      {scan_out[*]}
}

proc worst {delay options} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options]
    if {![llength $paths]} { return "" }
    set slack [get_property [lindex $paths 0] slack]
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return $slack
}

set unread 0
foreach {group inputs outputs} $groups {
    foreach {direction names} [list in $inputs out $outputs] {
        set ports [get_ports $names]
        if {![llength $ports]} { stop "no port of $group $direction" }
        set options [expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]
        set setup [worst max $options]
        set hold [worst min $options]
        if {$setup eq "" && $hold eq ""} {
            puts [format "port %-14s %-3s untimed in %s" $group $direction $mode]
            incr unread
            continue
        }
        puts [format "port %-14s %-3s setup %10s ps  hold %10s ps  (%s at %s)" $group $direction \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $mode $corner]
    }
}
puts "PORT SLACK DONE"
