name,figure,value
caledonia_seg,bench_beat_latency_cycles,9
caledonia_seg,bench_packet_cycles,66
caledonia_seg,bench_packet_cycles_early_host_1_pieces_latency_30,66
caledonia_seg,bench_packet_cycles_early_host_1_pieces_latency_40,66
caledonia_seg,bench_packet_cycles_early_host_1_pieces_latency_48,66
caledonia_seg,bench_packet_cycles_early_host_1_pieces_latency_63,66
caledonia_seg,bench_packet_cycles_early_host_2_pieces_latency_30,66
caledonia_seg,bench_packet_cycles_early_host_2_pieces_latency_40,66
caledonia_seg,bench_packet_cycles_early_host_2_pieces_latency_48,66
caledonia_seg,bench_packet_cycles_early_host_2_pieces_latency_63,66
caledonia_seg,bench_packet_cycles_first_beat_early_latency_63,66
caledonia_seg,bench_packet_cycles_one_qp,66
caledonia_seg,bench_packet_cycles_two_pieces_latency_30,66
caledonia_seg,bench_packet_cycles_two_pieces_latency_40,66
caledonia_seg,bench_packet_cycles_two_pieces_latency_48,66
caledonia_seg,bench_packet_cycles_two_pieces_latency_63,66
caledonia_seg,bench_steady_end_ns,6454.2
caledonia_seg,bench_steady_start_ns,3066.6
caledonia_seg,cell_area_um2,11338.3
caledonia_seg,core_area_um2,43773.7
caledonia_seg,die_area_um2,44910.7
caledonia_seg,excepted_endpoints,11942
caledonia_seg,exceptions,26
caledonia_seg,hold_slack_ns,0.003587
caledonia_seg,max_delays_ns,77.4
caledonia_seg,period_ns,0.8
caledonia_seg,power_mw,123.429
caledonia_seg,setup_slack_ns,0.014867
caledonia_seg,synth_cells,55449
caledonia_seg,timed_endpoints,241437
caledonia_seg,wire_length_um,816198
