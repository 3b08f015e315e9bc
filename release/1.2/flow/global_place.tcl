# Timing-driven global placement, with the pins placed again once the cells have settled
source flow/common.tcl
load_stage 2_6_pdn
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

global_placement -skip_io -density $place_density

source flow/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $place_density

# Supply pins of the buffers that timing-driven placement added
global_connect
save_stage 3_1_global_place
