# Channelizer sample stream and carrier phase error, on core_clk
set cin_inputs [get_ports {cin_valid cin_chan* cin_i* cin_q*}]
set_input_delay {*}$core_outside -max 400 $cin_inputs
set_input_delay {*}$core_outside -min 0 $cin_inputs
set_output_delay {*}$core_outside -max 400 [get_ports cin_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cin_ready]

set perr_outputs [get_ports {perr_valid perr_chan* perr_phase*}]
set_output_delay {*}$core_outside -max 400 $perr_outputs
set_output_delay {*}$core_outside -min 0 $perr_outputs
