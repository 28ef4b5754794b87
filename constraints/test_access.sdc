set test_clock [at_mean_arrival tck]

# TAP INPUTS
set_input_delay {*}$test_clock -max 20000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi trst_n}]

# TAP OUTPUT
# tdo is launched on the falling edge of tck, and its budget counts from that edge.
set_output_delay {*}$test_clock -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$test_clock -clock_fall -min 0 [get_ports tdo]

# TAP RESET AT THE TDO FLOP
# The tdo flop samples on the falling edge, half a period after the rising edge that trst_n's
# budget counts from, so its reset release gets one whole period instead. Its release can't
# change tdo: the flop loads 0 outside Shift-IR and Shift-DR, and the TAP controller, released
# by the same edge of trst_n, is in Test-Logic-Reset and needs four rising edges to reach a
# Shift state.
source constraints/tdo_release.sdc
set_max_delay 40000 -ignore_clock_latency -from [get_ports trst_n] -to $tdo_release

# TAP RESET INTO THE CORE
# trst_n also enters a synchronizer on clk. Its bound there is its 20 ns budget plus one core period.
set_max_delay 20800 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks clk]
