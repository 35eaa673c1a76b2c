# Core clock

create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
