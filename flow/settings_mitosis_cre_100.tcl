# Layout settings of the 100 MHz grade

# Capture registers of the grade's ingress, where cap_valid has a flop of its own
set capture_registers {u_ingress.in_data* u_ingress.cap_valid_reg*}

# Clock the capture registers from their leaves, at the tree's mean
set capture_clock_buffers {}

# Delay the capture inputs by the capture-port step alone
set capture_hold_ports {cap_valid cap_data*}

# Drive cap_ready from a strong register at its pin
set pin_registers {cap_ready u_ingress.cap_ready_reg*}

# Take the pins of release 1.1 exactly, so that a top can swap the grade in
set pin_list flow/pins_mitosis_cre_100.txt
