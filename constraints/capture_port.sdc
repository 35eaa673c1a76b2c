# Capture port, west edge

set capture_inputs [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$core_arrival -max 8.1 $capture_inputs
set_input_delay {*}$core_arrival -min 0.0 $capture_inputs
set_output_delay {*}$core_arrival -max 8.1 [get_ports cap_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports cap_ready]
