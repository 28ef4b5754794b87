# CORE CLOCK
create_clock -name clk -period 800 -waveform {0 400} [get_ports clk]

# REGISTER PORT CLOCK
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]

# TAP CLOCK
create_clock -name tck -period 40000 -waveform {0 20000} [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CROSSINGS
# The three clocks are asynchronous. Every crossing passes a two-flop synchronizer or is held
# data qualified by one, so each direction is bounded to one core period for setup and left
# without a hold check, which has no meaning between unrelated clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
