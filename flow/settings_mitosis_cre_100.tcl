# Layout settings of the 100 MHz grade

# Clock the capture port's registers about 0.4 ns after the tree's mean at ss
# A clkbuf_16 drives the 29 in_data registers (and one in_valid) with a clock-pin slew that a clkbuf_8 left at
# 147 ps of the 150 ps typical limit, and a clkbuf_1 ahead of it adds the delay.
set capture_clock_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_1}
