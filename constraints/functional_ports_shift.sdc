# Capture and result ports in scan shift

set functional_inputs [get_ports {cap_valid cap_data[*] res_ready}]
set functional_outputs [get_ports {cap_ready res_valid res_data[*] res_index[*]}]

# Bound the capture and result inputs to one shift period as asynchronous pins. The tester does not drive
# them in step with the shift clocks, and the scan flops take no data from them while scan_en is 1.
set_max_delay -ignore_clock_latency 50.0 -from $functional_inputs

# Drop the inputs' hold check for the same reason
set_false_path -hold -from $functional_inputs

# Bound the capture and result outputs to one shift period, because the tester ignores them while shifting
set_max_delay -ignore_clock_latency 50.0 -to $functional_outputs

# Drop the outputs' hold check for the same reason
set_false_path -hold -to $functional_outputs
