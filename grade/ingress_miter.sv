// Ingress equivalence miter

module ingress_miter (
  input clk,
  input rst_n,
  input test_en,
  input cap_valid,
  input [28:0] cap_data,
  input running,
  input start,
  input start_search,
  input [9:0] cfg_burst_len,
  input [1:0] buf_release);

  wire release_cap_ready, grade_cap_ready;
  wire [1:0] release_capw_en, grade_capw_en;
  wire [8:0] release_capw_addr, grade_capw_addr;
  wire [31:0] release_capw_data, grade_capw_data;
  wire [1:0] release_buf_full, grade_buf_full;
  wire [4:0] release_buf0_chain, grade_buf0_chain;
  wire [4:0] release_buf1_chain, grade_buf1_chain;
  wire release_chain_error, grade_chain_error;
  wire [4:0] release_error_burst_chain, grade_error_burst_chain;
  wire [4:0] release_error_sample_chain, grade_error_sample_chain;
  wire [15:0] release_discard_count, grade_discard_count;
  wire [15:0] release_burst_count, grade_burst_count;
  wire release_idle, grade_idle;

  // Both copies on the same inputs
  ingress_release_1_1 u_release (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .cap_valid(cap_valid), .cap_ready(release_cap_ready), .cap_data(cap_data),
    .running(running), .start(start), .start_search(start_search), .cfg_burst_len(cfg_burst_len),
    .capw_en(release_capw_en), .capw_addr(release_capw_addr), .capw_data(release_capw_data),
    .buf_full(release_buf_full), .buf0_chain(release_buf0_chain), .buf1_chain(release_buf1_chain),
    .buf_release(buf_release), .chain_error(release_chain_error),
    .error_burst_chain(release_error_burst_chain), .error_sample_chain(release_error_sample_chain),
    .discard_count(release_discard_count), .burst_count(release_burst_count), .idle(release_idle));

  ingress_grade u_grade (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .cap_valid(cap_valid), .cap_ready(grade_cap_ready), .cap_data(cap_data),
    .running(running), .start(start), .start_search(start_search), .cfg_burst_len(cfg_burst_len),
    .capw_en(grade_capw_en), .capw_addr(grade_capw_addr), .capw_data(grade_capw_data),
    .buf_full(grade_buf_full), .buf0_chain(grade_buf0_chain), .buf1_chain(grade_buf1_chain),
    .buf_release(buf_release), .chain_error(grade_chain_error),
    .error_burst_chain(grade_error_burst_chain), .error_sample_chain(grade_error_sample_chain),
    .discard_count(grade_discard_count), .burst_count(grade_burst_count), .idle(grade_idle));

  // Start from reset
  // The output registers without a reset come up with any value, so both copies are assumed to power up with the
  // same one. Every other register without a reset is loaded before it is read, which the proof itself covers.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
      assume (release_capw_addr == grade_capw_addr);
      assume (release_capw_data == grade_capw_data);
      assume (release_buf0_chain == grade_buf0_chain);
      assume (release_buf1_chain == grade_buf1_chain);
      assume (release_error_burst_chain == grade_error_burst_chain);
      assume (release_error_sample_chain == grade_error_sample_chain);
    end
  end

  // Compare every output
  always @* begin
    equal_cap_ready: assert (release_cap_ready == grade_cap_ready);
    equal_capw_en: assert (release_capw_en == grade_capw_en);
    equal_capw_addr: assert (release_capw_addr == grade_capw_addr);
    equal_capw_data: assert (release_capw_data == grade_capw_data);
    equal_buf_full: assert (release_buf_full == grade_buf_full);
    equal_buf0_chain: assert (release_buf0_chain == grade_buf0_chain);
    equal_buf1_chain: assert (release_buf1_chain == grade_buf1_chain);
    equal_chain_error: assert (release_chain_error == grade_chain_error);
    equal_error_burst_chain: assert (release_error_burst_chain == grade_error_burst_chain);
    equal_error_sample_chain: assert (release_error_sample_chain == grade_error_sample_chain);
    equal_discard_count: assert (release_discard_count == grade_discard_count);
    equal_burst_count: assert (release_burst_count == grade_burst_count);
    equal_idle: assert (release_idle == grade_idle);
  end

endmodule

// Gate cell of the kit
// The kit's own model is a UDP, which the proof cannot read. This one has the cell's function: the enable is
// latched while CLK is low and the gated clock is CLK while the latch holds 1.
module sky130_fd_sc_hd__sdlclkp_1 (
  input CLK,
  input GATE,
  input SCE,
  output GCLK);

  reg enable_latched;

  always @* begin
    if (!CLK)
      enable_latched = GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
