# Simulator command lines of the project's own checks

CHECK_THREADS := 4
CHECK_SKY130_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_IHP_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Four-state run on sky130 RTL or a netlist: $(call check_sim_sky130,FILE_LIST,TOP)
check_sim_sky130 = poppy sim --threads $(CHECK_THREADS) -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(CHECK_SKY130_CELLS)/primitives.v -v $(CHECK_SKY130_CELLS)/sky130_fd_sc_hd.v -f $(1) --top $(2)

# Top-level bench on a netlist of each kit: $(call check_sim_sky130_bench,FILE_LIST)
# Registers start at random values, because the kit's reset flop model turns unknown at a falling
# clock edge while its reset is still unknown, and the bench reports that as an output moving
# between edges. The unknown-output check covers the four-state start.
check_sim_sky130_bench = $(call check_sim_sky130,$(1),tb_mitosis_cre) -initreg random:1
check_sim_ihp_bench = poppy sim --threads $(CHECK_THREADS) -DFUNCTIONAL -initreg random:1 \
	-v $(CHECK_IHP_CELLS)/sg13g2_udp.v -v $(CHECK_IHP_CELLS)/sg13g2_stdcell.v \
	-v $(CHECK_IHP_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v -v $(CHECK_IHP_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	-v $(CHECK_IHP_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v -f $(1) --top tb_mitosis_cre

# Netlist of a layout database: $(call write_layout_netlist,LAYOUT,NETLIST)
write_layout_netlist = EXPORT_LAYOUT=$(1) EXPORT_NETLIST=$(2) $(LAYPNR) -log $(basename $(2))_export.log \
	scripts/export_netlist.tcl
