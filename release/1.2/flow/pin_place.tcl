# Pins on the edges that face their interfaces
source flow/common.tcl
load_stage 2_3_macro_place

source flow/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks

save_stage 2_4_pin_place
