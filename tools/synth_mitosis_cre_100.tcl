# Synthesis settings of the 100 MHz grade

# Give the capture port's enable 0.6 ns less than its budget
# cap_valid, with cap_ready_reg, loads the 29 in_data registers and in_valid, whose capture inputs also need hold
# delay at ff. The enable must reach them well inside the 1.9 ns that the port leaves, so synthesis builds it
# for 1.3 ns. Layout and sign-off keep the port's own budget.
set_input_delay -clock clk -max 8.7 [get_ports cap_valid]
