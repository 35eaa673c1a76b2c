# Mitosis-CRE functional mode, sky130, the 100 MHz grade

# The level's period and port budgets, set here and nowhere else. The port budgets stay those of 80 MHz in ns,
# because the front-end's capture-memory read and the consumer beyond the result port do not get faster.
set core_period 10.0
set capture_budget 8.1
set result_budget 5.6
set port_driver sky130_fd_sc_hd__buf_4

source constraints/functional_mode.sdc
