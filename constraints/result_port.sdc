# Result port, east edge, with the level's budget outside the block

set result_outputs [get_ports {res_valid res_data[*] res_index[*]}]
set_input_delay {*}$core_arrival -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max $result_budget $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs
