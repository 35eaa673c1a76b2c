# Register ring clock

create_clock -name ring_clk -period 50.0 -waveform {0 25.0} [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
