// Clock gating bad case with spare flops

module mitosis_cre (clk, ring_clk, scan_en, d, q);
 input clk;
 input ring_clk;
 input scan_en;
 input d;
 output [21:0] q;

 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_0_ring_clk;
 wire gclk_averager;
 wire gclk_cordic;
 wire gclk_correlator;
 wire gclk_ingress;
 wire gclk_dft;
 wire gclk_peak;
 wire gclk_result;
 wire gclk_bridge;
 wire gclk_ring;
 wire clknet_leaf_0_gclk_ingress;
 wire enable;
 wire spare_00_zero;
 wire spare_00_one;
 wire spare_01_zero;
 wire spare_01_one;
 wire spare_02_zero;
 wire spare_02_one;

 sky130_fd_sc_hd__clkbuf_16 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
 sky130_fd_sc_hd__clkbuf_8 clkbuf_leaf_0_clk (.A(clknet_0_clk), .X(clknet_leaf_0_clk));
 sky130_fd_sc_hd__clkbuf_16 clkbuf_0_ring_clk (.A(ring_clk), .X(clknet_0_ring_clk));
 sky130_fd_sc_hd__buf_2 enable_buffer (.A(d), .X(enable));

 sky130_fd_sc_hd__sdlclkp_1 \u_averager.u_clock_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_averager));
 sky130_fd_sc_hd__sdlclkp_1 \u_cordic.u_clock_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_cordic));
 sky130_fd_sc_hd__sdlclkp_1 \u_correlator.u_clock_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_correlator));
 sky130_fd_sc_hd__sdlclkp_1 \u_ingress.u_clock_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_ingress));
 sky130_fd_sc_hd__sdlclkp_1 \u_dft.u_clock_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_dft));
 sky130_fd_sc_hd__sdlclkp_1 \u_peak_finder.u_clock_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_peak));
 sky130_fd_sc_hd__sdlclkp_1 \u_result_stream.u_clock_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_result));
 sky130_fd_sc_hd__sdlclkp_1 \u_reg_bridge/u_bank_gate/u_icg  (.CLK(clknet_leaf_0_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_bridge));
 sky130_fd_sc_hd__sdlclkp_1 \u_ring_node/u_bank_gate/u_icg  (.CLK(clknet_0_ring_clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk_ring));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf_0_gclk_ingress (.A(gclk_ingress), .X(clknet_leaf_0_gclk_ingress));

 sky130_fd_sc_hd__sdfxtp_1 \u_averager.busy$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_averager), .Q(q[0]));
 sky130_fd_sc_hd__sdfxtp_1 \u_cordic.step[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_cordic), .Q(q[1]));
 sky130_fd_sc_hd__sdfxtp_1 \u_correlator.g_lane[0].u_lane.acc_i[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_correlator), .Q(q[2]));
 sky130_fd_sc_hd__sdfxtp_1 \u_ingress.busy$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_gclk_ingress), .Q(q[3]));
 sky130_fd_sc_hd__sdfxtp_1 \u_dft.active$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_dft), .Q(q[4]));
 sky130_fd_sc_hd__sdfxtp_1 \u_peak_finder.busy$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_peak), .Q(q[5]));
 sky130_fd_sc_hd__sdfxtp_1 \u_result_stream.streaming$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_result), .Q(q[6]));
 sky130_fd_sc_hd__sdfxtp_1 \u_reg_bridge/access_addr[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_bridge), .Q(q[7]));
 sky130_fd_sc_hd__sdfxtp_1 \u_reg_bridge/access_addr[1]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_bridge), .Q(q[8]));
 sky130_fd_sc_hd__sdfxtp_1 \u_reg_bridge/access_addr[2]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_bridge), .Q(q[9]));
 sky130_fd_sc_hd__sdfxtp_1 \u_reg_bridge/access_addr[3]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_bridge), .Q());
 sky130_fd_sc_hd__sdfrtp_1 \u_reg_bridge/ack_reg$_DFF_PN0_  (.D(d), .SCD(d), .SCE(scan_en), .RESET_B(d), .CLK(clknet_leaf_0_clk), .Q(q[10]));
 sky130_fd_sc_hd__sdfxtp_1 \u_ring_node/burst_len[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_ring), .Q(q[11]));
 sky130_fd_sc_hd__sdfxtp_1 \u_ring_node/burst_len[1]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(gclk_ring), .Q(q[12]));
 sky130_fd_sc_hd__sdfxtp_1 \u_ring_node/out_valid$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_0_ring_clk), .Q(q[13]));
 sky130_fd_sc_hd__sdfxtp_1 \u_core_reset/stage1_reg$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q(q[14]));
 sky130_fd_sc_hd__sdfxtp_1 \u_ring_reset/stage1_reg$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_0_ring_clk), .Q(q[15]));
 sky130_fd_sc_hd__sdfxtp_1 \u_cap_mem0/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q(q[16]));
 sky130_fd_sc_hd__sdfxtp_1 \u_cap_mem1/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q(q[17]));
 sky130_fd_sc_hd__sdfxtp_1 \u_ref_mem0/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q(q[18]));
 sky130_fd_sc_hd__sdfxtp_1 \u_ref_mem1/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q());
 sky130_fd_sc_hd__sdfxtp_1 \u_avg_mem0/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q());
 sky130_fd_sc_hd__sdfxtp_1 \u_avg_mem1/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q());
 sky130_fd_sc_hd__sdfxtp_1 \u_twiddle_mem/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q());
 sky130_fd_sc_hd__sdfxtp_1 \u_result_mem/rdata0_reg[0]$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .CLK(clknet_leaf_0_clk), .Q());

 // Spares on a leaf of the ingress gate and on the ring node's gate, which count in those units
 sky130_fd_sc_hd__conb_1 spare_00_tie (.HI(spare_00_one), .LO(spare_00_zero));
 sky130_fd_sc_hd__sdfrtp_1 spare_00_flop (.D(spare_00_zero), .SCD(d), .SCE(scan_en), .RESET_B(spare_00_one), .CLK(clknet_leaf_0_gclk_ingress), .Q(q[19]));
 sky130_fd_sc_hd__conb_1 spare_01_tie (.HI(spare_01_one), .LO(spare_01_zero));
 sky130_fd_sc_hd__sdfrtp_1 spare_01_flop (.D(spare_01_zero), .SCD(d), .SCE(scan_en), .RESET_B(spare_01_one), .CLK(gclk_ring), .Q(q[20]));

 // Put one spare on the free clock, the planted fault
 sky130_fd_sc_hd__conb_1 spare_02_tie (.HI(spare_02_one), .LO(spare_02_zero));
 sky130_fd_sc_hd__sdfrtp_1 spare_02_flop (.D(spare_02_zero), .SCD(d), .SCE(scan_en), .RESET_B(spare_02_one), .CLK(clknet_leaf_0_clk), .Q(q[21]));
endmodule
