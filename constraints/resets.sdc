# Reset pins

# Clock each reset pin by its own domain, at no delay, so that the bound below has a start
set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]

# Bound both resets as asynchronous pins. In func they reach only their reset_sync, and in shift scan_mode
# takes them straight to the flops' reset pins, so 10 ns is a fifth of the shift period.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n ring_rst_n}]

# Drop their hold check, which has no meaning for a pin that no clock launches
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
