source flow/setup.tcl
load_stage 5_1_global_route propagated

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $result_dir/5_2_detail_route_drc.rpt

save_stage 5_2_detail_route
