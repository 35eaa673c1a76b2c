# Mitosis-CRE functional mode, sky130, releases 1.0 and 1.1 (80 MHz)

# The level's period and port budgets, set here and nowhere else
set core_period 12.5
set capture_budget 8.1
set result_budget 5.6
set port_driver sky130_fd_sc_hd__buf_4

source constraints/functional_mode.sdc
