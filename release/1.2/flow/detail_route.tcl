# Detailed routing along the global-route guides
source flow/common.tcl
load_stage 5_1_global_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -save_guide_updates -verbose 1

save_stage 5_2_detail_route
