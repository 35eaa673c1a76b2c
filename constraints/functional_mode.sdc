# Functional mode of every sky130 level
# The level's own file sets core_period, capture_budget, result_budget and port_driver, then sources this one.

source constraints/core_clock.sdc
source constraints/ring_clock.sdc

# Hold scan shift off, since the tester drives it only in shift mode
set_case_analysis 0 [get_ports scan_en]

# Hold the reset bypass off, so resets pass through their reset_sync
set_case_analysis 0 [get_ports scan_mode]

source constraints/environment.sdc
source constraints/sram_views.sdc

# Measure port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

source constraints/capture_port.sdc
source constraints/result_port.sdc
source constraints/ring_port.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
source constraints/clock_crossings.sdc
