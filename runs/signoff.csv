name,figure,value
caledonia_seg,bench_beat_latency_cycles,9
caledonia_seg,bench_packet_cycles,66
caledonia_seg,bench_packet_cycles_one_qp,66
caledonia_seg,bench_steady_end_ns,7282.3
caledonia_seg,bench_steady_start_ns,3303.3
caledonia_seg,cell_area_um2,11016
caledonia_seg,core_area_um2,43773.7
caledonia_seg,die_area_um2,44910.7
caledonia_seg,excepted_endpoints,11930
caledonia_seg,exceptions,25
caledonia_seg,hold_slack_ns,0.001341
caledonia_seg,max_delays_ns,71.882
caledonia_seg,period_ns,0.941176
caledonia_seg,power_mw,104.01
caledonia_seg,setup_slack_ns,0.064
caledonia_seg,synth_cells,53025
caledonia_seg,timed_endpoints,238810
caledonia_seg,wire_length_um,805406
caledonia_seg-eco,bench_beat_latency_cycles,9
caledonia_seg-eco,bench_packet_cycles,66
caledonia_seg-eco,bench_packet_cycles_one_qp,66
caledonia_seg-eco,bench_steady_end_ns,7282.3
caledonia_seg-eco,bench_steady_start_ns,3303.3
caledonia_seg-eco,cell_area_um2,11016
caledonia_seg-eco,core_area_um2,43773.7
caledonia_seg-eco,die_area_um2,44910.7
caledonia_seg-eco,excepted_endpoints,11930
caledonia_seg-eco,exceptions,25
caledonia_seg-eco,hold_slack_ns,0.001978
caledonia_seg-eco,max_delays_ns,71.882
caledonia_seg-eco,period_ns,0.941176
caledonia_seg-eco,power_mw,104.068
caledonia_seg-eco,setup_slack_ns,0.063976
caledonia_seg-eco,synth_cells,53083
caledonia_seg-eco,timed_endpoints,238862
caledonia_seg-eco,wire_length_um,809863
