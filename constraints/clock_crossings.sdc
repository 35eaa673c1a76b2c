# Core and ring clock crossings

# Bound clk to ring_clk paths to 12.5 ns at every level, one core period at 80 MHz and under the two core cycles
# of a sync_2ff at 100 MHz. The clocks are asynchronous in func, and every such path ends on a sync_2ff or
# carries held data that a synchronized qualifier releases two or more ring cycles later.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound ring_clk to clk paths the same way, because the core's synchronizers take at least one core period at
# either level
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop hold between the asynchronous clocks, where the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop hold in the other direction for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
