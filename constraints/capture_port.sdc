# Capture port, west edge, with the level's budget outside the block

set capture_inputs [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$core_arrival -max $capture_budget $capture_inputs
set_input_delay {*}$core_arrival -min 0.0 $capture_inputs
set_output_delay {*}$core_arrival -max $capture_budget [get_ports cap_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports cap_ready]
