# Layout settings of the 100 MHz grade

# Clock the capture port's registers about 0.15 ns after the tree's mean at ss
# One clkbuf_8 in front of the 29 in_data registers (and one in front of in_valid). A later clock gains setup on
# the cap_valid enable at ss but takes the same from hold at ff, where the enable and cap_data then need delay
# that setup at ss cannot spare (runs g04 to g07).
set capture_clock_buffers {sky130_fd_sc_hd__clkbuf_8}

# Take the pins of release 1.1 exactly, so that a top can swap the grade in
set pin_list flow/pins_mitosis_cre_100.txt
