# Scan chain ports, west edge

# Give the tester 40 % of the core period on each side, as on the ring
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]
