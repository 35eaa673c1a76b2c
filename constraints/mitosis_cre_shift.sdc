# Mitosis-CRE scan shift mode, sky130

# Run the core clock at the tester's 50 ns, in phase with ring_clk, so the two domains are timed together
set core_period 50.0
set port_driver sky130_fd_sc_hd__buf_4

source constraints/core_clock.sdc
source constraints/ring_clock.sdc

# Hold scan shift on, which also opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]

# Hold the reset bypass on, so resets come straight from the pins as the tester drives them
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc
source constraints/sram_views.sdc

# Measure port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

source constraints/functional_ports_shift.sdc
source constraints/ring_port.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc
