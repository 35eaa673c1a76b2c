# Layout settings of the 100 MHz grade

# Clock the capture port's registers about 0.1 ns after the tree's mean at ss
# One clkbuf_16 in front of the 29 in_data registers (and one in front of in_valid). A clkbuf_8 gave their clock
# pins 153 ps of slew at tt, over the 150 ps limit (run g09). A later clock gains setup on the cap_valid enable
# at ss but takes the same from hold at ff, where the enable and cap_data then need delay that setup at ss
# cannot spare (runs g04 to g07).
set capture_clock_buffers {sky130_fd_sc_hd__clkbuf_16}

# Take the pins of release 1.1 exactly, so that a top can swap the grade in
set pin_list flow/pins_mitosis_cre_100.txt
