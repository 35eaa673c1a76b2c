# Layout settings of the 100 MHz grade

# Clock the capture port's registers after the tree's mean
set capture_clock_buffer sky130_fd_sc_hd__clkbuf_8
