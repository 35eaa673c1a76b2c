// Mitosis-CRE top

module mitosis_cre #(
  parameter LANES = 8,
  parameter RING_ID = 4'h0
) (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input cap_valid,
  output cap_ready,
  input [28:0] cap_data,
  output res_valid,
  input res_ready,
  output [31:0] res_data,
  output [8:0] res_index,
  input ring_in_valid,
  input ring_in_write,
  input ring_in_served,
  input ring_in_error,
  input [15:0] ring_in_addr,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output ring_out_write,
  output ring_out_served,
  output ring_out_error,
  output [15:0] ring_out_addr,
  output [31:0] ring_out_data,
  input scan_en,
  input scan_mode,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  // Synchronize resets
  wire core_rst_n;
  wire ring_rst_n_sync;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_pin(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_rst_n_sync)
  );

  // Register path
  wire cfg_enable;
  wire clear_toggle;
  wire err_clear_toggle;
  wire [9:0] cfg_burst_len_ring;
  wire [7:0] cfg_win_offset_ring;
  wire [15:0] cfg_mode_ring;
  wire req;
  wire req_write;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire ack;
  wire [31:0] ack_rdata;
  wire ack_error;
  wire core_idle;
  wire core_in_reset;

  ring_node #(
    .RING_ID(RING_ID)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .test_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_served(ring_in_served),
    .ring_in_error(ring_in_error),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_served(ring_out_served),
    .ring_out_error(ring_out_error),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .cfg_enable(cfg_enable),
    .clear_toggle(clear_toggle),
    .err_clear_toggle(err_clear_toggle),
    .cfg_burst_len(cfg_burst_len_ring),
    .cfg_win_offset(cfg_win_offset_ring),
    .cfg_mode(cfg_mode_ring),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_idle(core_idle),
    .core_in_reset(core_in_reset)
  );

  wire running;
  wire start;
  wire start_search;
  wire [9:0] burst_len;
  wire [7:0] win_offset;
  wire [1:0] ref_sel;
  wire [3:0] corr_shift;
  wire [2:0] avg_shift;
  wire clear;
  wire chain_error;
  wire [15:0] discard_count;
  wire [15:0] burst_count;
  wire units_idle;
  wire [1:0] bridge_ref_en0;
  wire bridge_ref_we0;
  wire [7:0] bridge_ref_addr0;
  wire [31:0] bridge_ref_wdata0;
  wire bridge_twd_en0;
  wire bridge_twd_we0;
  wire [8:0] bridge_twd_addr0;
  wire [31:0] bridge_twd_wdata0;
  wire [4:0] peak_addr;
  wire [31:0] peak_rdata;
  wire [31:0] ref0_rdata0;
  wire [31:0] ref1_rdata0;
  wire [31:0] twd_rdata0;

  reg_bridge u_reg_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cfg_enable(cfg_enable),
    .clear_toggle(clear_toggle),
    .err_clear_toggle(err_clear_toggle),
    .cfg_burst_len_ring(cfg_burst_len_ring),
    .cfg_win_offset_ring(cfg_win_offset_ring),
    .cfg_mode_ring(cfg_mode_ring),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_idle_out(core_idle),
    .core_in_reset(core_in_reset),
    .running(running),
    .start(start),
    .start_search(start_search),
    .burst_len(burst_len),
    .win_offset(win_offset),
    .ref_sel(ref_sel),
    .corr_shift(corr_shift),
    .avg_shift(avg_shift),
    .clear(clear),
    .chain_error(chain_error),
    .discard_count(discard_count),
    .burst_count(burst_count),
    .units_idle(units_idle),
    .ref_en0(bridge_ref_en0),
    .ref_we0(bridge_ref_we0),
    .ref_addr0(bridge_ref_addr0),
    .ref_wdata0(bridge_ref_wdata0),
    .ref0_rdata0(ref0_rdata0),
    .ref1_rdata0(ref1_rdata0),
    .twd_en0(bridge_twd_en0),
    .twd_we0(bridge_twd_we0),
    .twd_addr0(bridge_twd_addr0),
    .twd_wdata0(bridge_twd_wdata0),
    .twd_rdata0(twd_rdata0),
    .peak_addr(peak_addr),
    .peak_rdata(peak_rdata)
  );

  // Capture front end
  wire [1:0] capw_en;
  wire [8:0] capw_addr;
  wire [31:0] capw_data;
  wire [1:0] buf_full;
  wire [4:0] buf0_chain;
  wire [4:0] buf1_chain;
  wire [1:0] buf_release;
  wire ingress_idle;

  ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_data(cap_data),
    .running(running),
    .start(start),
    .start_search(start_search),
    .cfg_burst_len(burst_len),
    .capw_en(capw_en),
    .capw_addr(capw_addr),
    .capw_data(capw_data),
    .buf_full(buf_full),
    .buf0_chain(buf0_chain),
    .buf1_chain(buf1_chain),
    .buf_release(buf_release),
    .chain_error(chain_error),
    .discard_count(discard_count),
    .burst_count(burst_count),
    .idle(ingress_idle)
  );

  // Correlator
  wire [1:0] capr0_en;
  wire [8:0] capr0_addr;
  wire [1:0] capr1_en;
  wire [8:0] capr1_addr;
  wire [31:0] cap0_rdata0;
  wire [31:0] cap1_rdata0;
  wire [31:0] cap0_rdata1;
  wire [31:0] cap1_rdata1;
  wire [1:0] ref_en1;
  wire [7:0] ref_addr1;
  wire [31:0] ref0_rdata1;
  wire [31:0] ref1_rdata1;
  wire fold_valid;
  wire fold_ready;
  wire [4:0] fold_chain;
  wire [3:0] fold_pass;
  wire fold_last;
  wire [LANES*32-1:0] fold_taps;
  wire correlator_idle;

  correlator #(
    .LANES(LANES)
  ) u_correlator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cfg_win_offset(win_offset),
    .cfg_ref_sel(ref_sel),
    .cfg_corr_shift(corr_shift),
    .buf_full(buf_full),
    .buf0_chain(buf0_chain),
    .buf1_chain(buf1_chain),
    .buf_release(buf_release),
    .capr0_en(capr0_en),
    .capr0_addr(capr0_addr),
    .cap0_rdata0(cap0_rdata0),
    .cap1_rdata0(cap1_rdata0),
    .capr1_en(capr1_en),
    .capr1_addr(capr1_addr),
    .cap0_rdata1(cap0_rdata1),
    .cap1_rdata1(cap1_rdata1),
    .ref_en1(ref_en1),
    .ref_addr1(ref_addr1),
    .ref0_rdata1(ref0_rdata1),
    .ref1_rdata1(ref1_rdata1),
    .fold_valid(fold_valid),
    .fold_ready(fold_ready),
    .fold_chain(fold_chain),
    .fold_pass(fold_pass),
    .fold_last(fold_last),
    .fold_taps(fold_taps),
    .idle(correlator_idle)
  );

  // Averager
  wire [1:0] avg_en0;
  wire [1:0] avg_we0;
  wire [8:0] avg_addr0;
  wire [31:0] avg_wdata0;
  wire [31:0] avg0_rdata0;
  wire [31:0] avg1_rdata0;
  wire be_valid;
  wire be_ready;
  wire [4:0] be_chain;
  wire be_busy;
  wire [4:0] be_busy_chain;
  wire averager_idle;

  averager #(
    .LANES(LANES)
  ) u_averager (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cfg_avg_shift(avg_shift),
    .clear(clear),
    .fold_valid(fold_valid),
    .fold_ready(fold_ready),
    .fold_chain(fold_chain),
    .fold_pass(fold_pass),
    .fold_last(fold_last),
    .fold_taps(fold_taps),
    .avg_en0(avg_en0),
    .avg_we0(avg_we0),
    .avg_addr0(avg_addr0),
    .avg_wdata0(avg_wdata0),
    .avg0_rdata0(avg0_rdata0),
    .avg1_rdata0(avg1_rdata0),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_chain(be_chain),
    .be_busy(be_busy),
    .be_busy_chain(be_busy_chain),
    .idle(averager_idle)
  );

  // DFT
  wire [31:0] res_chain_busy;
  wire alloc_valid;
  wire [4:0] alloc_chain;
  wire avg_en1;
  wire [8:0] avg_addr1;
  wire [31:0] avg0_rdata1;
  wire [31:0] avg1_rdata1;
  wire dft_twd_en0;
  wire [8:0] dft_twd_addr0;
  wire twd_en1;
  wire [8:0] twd_addr1;
  wire [31:0] twd_rdata1;
  wire snoop_valid;
  wire [4:0] snoop_chain;
  wire [3:0] snoop_pair;
  wire [31:0] snoop_even;
  wire [31:0] snoop_odd;
  wire dft_valid;
  wire [4:0] dft_chain;
  wire [3:0] dft_group;
  wire [23:0] dft_re;
  wire [23:0] dft_im;
  wire dft_idle;

  dft u_dft (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_chain(be_chain),
    .be_busy(be_busy),
    .be_busy_chain(be_busy_chain),
    .res_chain_busy(res_chain_busy),
    .alloc_valid(alloc_valid),
    .alloc_chain(alloc_chain),
    .avg_en1(avg_en1),
    .avg_addr1(avg_addr1),
    .avg0_rdata1(avg0_rdata1),
    .avg1_rdata1(avg1_rdata1),
    .twd_en0(dft_twd_en0),
    .twd_addr0(dft_twd_addr0),
    .twd_rdata0(twd_rdata0),
    .twd_en1(twd_en1),
    .twd_addr1(twd_addr1),
    .twd_rdata1(twd_rdata1),
    .snoop_valid(snoop_valid),
    .snoop_chain(snoop_chain),
    .snoop_pair(snoop_pair),
    .snoop_even(snoop_even),
    .snoop_odd(snoop_odd),
    .dft_valid(dft_valid),
    .dft_chain(dft_chain),
    .dft_group(dft_group),
    .dft_re(dft_re),
    .dft_im(dft_im),
    .idle(dft_idle)
  );

  // CORDIC
  wire cor_valid;
  wire [4:0] cor_chain;
  wire [3:0] cor_group;
  wire [31:0] cor_word;
  wire cordic_idle;

  cordic u_cordic (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .dft_valid(dft_valid),
    .dft_chain(dft_chain),
    .dft_group(dft_group),
    .dft_re(dft_re),
    .dft_im(dft_im),
    .cor_valid(cor_valid),
    .cor_chain(cor_chain),
    .cor_group(cor_group),
    .cor_word(cor_word),
    .idle(cordic_idle)
  );

  // Peak finder
  wire peak_idle;

  peak_finder u_peak_finder (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .clear(clear),
    .snoop_valid(snoop_valid),
    .snoop_chain(snoop_chain),
    .snoop_pair(snoop_pair),
    .snoop_even(snoop_even),
    .snoop_odd(snoop_odd),
    .table_addr(peak_addr),
    .table_rdata(peak_rdata),
    .idle(peak_idle)
  );

  // Result stream
  wire res_en0;
  wire res_we0;
  wire [8:0] res_addr0;
  wire [31:0] res_wdata0;
  wire res_en1;
  wire [8:0] res_addr1;
  wire [31:0] res_rdata1;
  wire result_idle;

  result_stream u_result_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_chain(alloc_chain),
    .res_chain_busy(res_chain_busy),
    .cor_valid(cor_valid),
    .cor_chain(cor_chain),
    .cor_group(cor_group),
    .cor_word(cor_word),
    .res_en0(res_en0),
    .res_we0(res_we0),
    .res_addr0(res_addr0),
    .res_wdata0(res_wdata0),
    .res_en1(res_en1),
    .res_addr1(res_addr1),
    .res_rdata1(res_rdata1),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_index(res_index),
    .idle(result_idle)
  );

  assign units_idle = ingress_idle & correlator_idle & averager_idle & dft_idle & cordic_idle & peak_idle & result_idle;

  // Capture buffers
  // Share port 0 between the ingress writes and the correlator's window
  // preload. The two never use one buffer in the same cycle.
  mem_512x32 u_cap_mem0 (
    .clk(clk),
    .en0(capw_en[0] | capr0_en[0]),
    .we0(capw_en[0]),
    .addr0(capw_en[0] ? capw_addr : capr0_addr),
    .wdata0(capw_data),
    .rdata0(cap0_rdata0),
    .en1(capr1_en[0]),
    .addr1(capr1_addr),
    .rdata1(cap0_rdata1)
  );

  mem_512x32 u_cap_mem1 (
    .clk(clk),
    .en0(capw_en[1] | capr0_en[1]),
    .we0(capw_en[1]),
    .addr0(capw_en[1] ? capw_addr : capr0_addr),
    .wdata0(capw_data),
    .rdata0(cap1_rdata0),
    .en1(capr1_en[1]),
    .addr1(capr1_addr),
    .rdata1(cap1_rdata1)
  );

  // Reference tables
  mem_256x32 u_ref_mem0 (
    .clk(clk),
    .en0(bridge_ref_en0[0]),
    .we0(bridge_ref_we0),
    .addr0(bridge_ref_addr0),
    .wdata0(bridge_ref_wdata0),
    .rdata0(ref0_rdata0),
    .en1(ref_en1[0]),
    .addr1(ref_addr1),
    .rdata1(ref0_rdata1)
  );

  mem_256x32 u_ref_mem1 (
    .clk(clk),
    .en0(bridge_ref_en0[1]),
    .we0(bridge_ref_we0),
    .addr0(bridge_ref_addr0),
    .wdata0(bridge_ref_wdata0),
    .rdata0(ref1_rdata0),
    .en1(ref_en1[1]),
    .addr1(ref_addr1),
    .rdata1(ref1_rdata1)
  );

  // Averages
  mem_512x32 u_avg_mem0 (
    .clk(clk),
    .en0(avg_en0[0]),
    .we0(avg_we0[0]),
    .addr0(avg_addr0),
    .wdata0(avg_wdata0),
    .rdata0(avg0_rdata0),
    .en1(avg_en1),
    .addr1(avg_addr1),
    .rdata1(avg0_rdata1)
  );

  mem_512x32 u_avg_mem1 (
    .clk(clk),
    .en0(avg_en0[1]),
    .we0(avg_we0[1]),
    .addr0(avg_addr0),
    .wdata0(avg_wdata0),
    .rdata0(avg1_rdata0),
    .en1(avg_en1),
    .addr1(avg_addr1),
    .rdata1(avg1_rdata1)
  );

  // Twiddle table
  // Select port 0 on the bridge enable rather than on running, because the
  // DFT still reads here while the pipeline drains after a disable. The
  // bridge takes the port only while stopped and idle.
  mem_512x32 u_twiddle_mem (
    .clk(clk),
    .en0(bridge_twd_en0 | dft_twd_en0),
    .we0(bridge_twd_en0 & bridge_twd_we0),
    .addr0(bridge_twd_en0 ? bridge_twd_addr0 : dft_twd_addr0),
    .wdata0(bridge_twd_wdata0),
    .rdata0(twd_rdata0),
    .en1(twd_en1),
    .addr1(twd_addr1),
    .rdata1(twd_rdata1)
  );

  // Result slots
  wire [31:0] unused_result_rdata0;

  mem_512x32 u_result_mem (
    .clk(clk),
    .en0(res_en0),
    .we0(res_we0),
    .addr0(res_addr0),
    .wdata0(res_wdata0),
    .rdata0(unused_result_rdata0),
    .en1(res_en1),
    .addr1(res_addr1),
    .rdata1(res_rdata1)
  );

  // Tie off scan
  // The flow stitches the chains and rewires these ports.
  wire [7:0] unused_scan_in = scan_in;

  assign scan_out = 8'd0;

endmodule
