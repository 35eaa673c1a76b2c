rtl/sky130/sync_2ff.v
rtl/sky130/reset_sync.v
rtl/sky130/clock_gate.v
rtl/sky130/mem_256x32.v
rtl/sky130/mem_512x32.v
rtl/ring_node.v
rtl/reg_bridge.v
rtl/ingress.v
rtl/corr_lane.v
rtl/correlator.v
rtl/averager.v
rtl/dft.v
rtl/cordic.v
rtl/peak_finder.v
rtl/result_stream.v
rtl/mitosis_cre.v
