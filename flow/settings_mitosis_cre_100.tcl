# Layout settings of the 100 MHz grade

# Capture registers of the grade's ingress, where cap_valid has a flop of its own
set capture_registers {u_ingress.in_data* u_ingress.cap_valid_reg*}

# Clock the capture registers from their leaves, at the tree's mean
set capture_clock_buffers {}

# Delay the capture inputs by the capture-port step alone
set capture_hold_ports {cap_valid cap_data*}

# Drive cap_ready from a strong register at its pin
set pin_registers {cap_ready u_ingress.cap_ready_reg*}

# Clock cap_ready's register ahead of its leaf
# Its leaf clocks it about 0.2 ns after the tree's mean. cap_ready then read 0.384 ns at sign-off but 0.089 to
# 0.123 ns in the hand-off views, whose reference register shares less of its clock path (run s18), and the
# hand-off constraints check failed. A clkbuf_8 of its own from the leaf's input gives it margin against any
# reference (run g17). Hung on the leaf's input net alone it broke the clock-pin slew limit (run g16).
set early_clock_registers {u_ingress.cap_ready_reg*}

# Build the tree from clusters of 28 sinks where the macro clocks pass through gates
# The tree builder moves the correlator's gate, whose branch sets the latency, so the cluster size must be checked
# again whenever revision B's placement moves. On the placement of the mended RTL the registers' mean arrival at
# ss was 3.74 ns with the tree builder's own clustering, 3.71 with 16 sinks, 3.87 with 20, 3.93 with 24,
# 3.65 with 28 and 4.80 with 32. With 24 the gate sat 0.5 mm west of the core's middle and the capture inputs
# missed setup at sign-off by 0.075 ns. The base has no such gates and keeps its own tree.
set gated_macro_tree_options {-sink_clustering_size 28}

# Take the pins of release 1.1 exactly, so that a top can swap the grade in
set pin_list flow/pins_mitosis_cre_100.txt

# Spare cells of the base
# The specification derives the count, the mix and the cluster spacing. The keep-out holds the capture port's pins,
# port buffers and capture flops, with the paths of its 30 nets between them.
set spare_clusters 64
set spare_mix {
    inv_a sky130_fd_sc_hd__inv_2
    inv_b sky130_fd_sc_hd__inv_2
    nand2 sky130_fd_sc_hd__nand2_2
    nor2 sky130_fd_sc_hd__nor2_2
    and2_a sky130_fd_sc_hd__and2_2
    and2_b sky130_fd_sc_hd__and2_2
    or2_a sky130_fd_sc_hd__or2_2
    mux2_a sky130_fd_sc_hd__mux2_2
    mux2_b sky130_fd_sc_hd__mux2_2
    mux2_c sky130_fd_sc_hd__mux2_2
    xor2 sky130_fd_sc_hd__xor2_2
    buf sky130_fd_sc_hd__buf_4
    delay sky130_fd_sc_hd__dlygate4sd3_1
    flop sky130_fd_sc_hd__sdfrtp_1
    diode sky130_fd_sc_hd__diode_2
}
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_keepout {0 515 340 615}
set spare_keepout_margin 20
set spare_distance_limit 700

# Capture-port hold trigger
# Run s21 read every capture input's ff hold 15 to 23 ps lower at sign-off than on the flow's final timing, so
# an input is delayed below 0.03 ns on the flow's timing, which leaves 7 ps of that gap in hand.
set capture_hold_margin 0.03
