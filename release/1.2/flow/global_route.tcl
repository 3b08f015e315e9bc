# Global routing on M2 to M7, then repair with global-route parasitics at SS (setup) and FF
# (hold), with the moved cells' nets routed again, stopped by any overflow that remains
source flow/common.tcl
load_stage 4_2_cts
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $flow_dir/reports/5_1_congestion.rpt

# Slack before repair
estimate_parasitics -global_routing
report_to $flow_dir/reports/5_1_global_route_before.txt {
  puts "Global-route parasitics before repair, propagated clocks; setup at WC, hold at BC\n"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
}

# Slew and capacitance first, then setup and hold; the cells that move are legalized and
# their nets routed again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

save_stage 5_1_global_route

# Slack with global-route parasitics after repair
estimate_parasitics -global_routing
report_to $flow_dir/reports/5_1_global_route.txt {
  puts "Global-route parasitics after repair, propagated clocks; setup at WC, hold at BC\n"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -digits 1
  report_design_area
}
puts [exec head -8 $flow_dir/reports/5_1_global_route.txt]
