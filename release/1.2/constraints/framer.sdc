# Decision stream to the framer, on core_clk
set_input_delay {*}$core_outside -max 500 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]

set dec_outputs [get_ports {dec_valid dec_chan* dec_i* dec_q* dec_lock}]
set_output_delay {*}$core_outside -max 500 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs
