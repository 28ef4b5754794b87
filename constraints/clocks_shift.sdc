# SHIFT CLOCKS
# Every clock runs at the shift rate in phase, so chain paths between domains are timed
# through their lockup latches.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]
create_clock -name tck -period 10000 -waveform {0 5000} [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
