rtl/ihp/sync_2ff.v
rtl/ihp/reset_sync.v
rtl/ihp/clock_gate.v
rtl/ihp/mem_256x32.v
rtl/ihp/mem_512x32.v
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
