// Ingress outputs beside the counters, CLEAR free

module others_miter (
  input clk,
  input rst_n,
  input test_en,
  input cap_valid,
  input [28:0] cap_data,
  input running,
  input start,
  input start_search,
  input clear,
  input [9:0] cfg_burst_len,
  input [1:0] buf_release);

  wire grade_cap_ready, release_cap_ready;
  wire [1:0] grade_capw_en, release_capw_en;
  wire [8:0] grade_capw_addr, release_capw_addr;
  wire [31:0] grade_capw_data, release_capw_data;
  wire [1:0] grade_buf_full, release_buf_full;
  wire [4:0] grade_buf0_chain, release_buf0_chain;
  wire [4:0] grade_buf1_chain, release_buf1_chain;
  wire grade_chain_error, release_chain_error;
  wire [4:0] grade_error_burst_chain, release_error_burst_chain;
  wire [4:0] grade_error_sample_chain, release_error_sample_chain;
  wire [15:0] grade_discard_count, release_discard_count;
  wire [15:0] grade_burst_count, release_burst_count;
  wire grade_idle, release_idle;

  // Both copies on the same inputs, CLEAR on the 1.4 copy alone
  ingress_grade u_grade (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .cap_valid(cap_valid), .cap_ready(grade_cap_ready), .cap_data(cap_data),
    .running(running), .start(start), .start_search(start_search), .cfg_burst_len(cfg_burst_len),
    .capw_en(grade_capw_en), .capw_addr(grade_capw_addr), .capw_data(grade_capw_data),
    .buf_full(grade_buf_full), .buf0_chain(grade_buf0_chain), .buf1_chain(grade_buf1_chain),
    .buf_release(buf_release), .chain_error(grade_chain_error),
    .error_burst_chain(grade_error_burst_chain), .error_sample_chain(grade_error_sample_chain),
    .discard_count(grade_discard_count), .burst_count(grade_burst_count), .idle(grade_idle));

  ingress_release_1_4 u_release (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .cap_valid(cap_valid), .cap_ready(release_cap_ready), .cap_data(cap_data),
    .running(running), .start(start), .start_search(start_search), .clear(clear),
    .cfg_burst_len(cfg_burst_len),
    .capw_en(release_capw_en), .capw_addr(release_capw_addr), .capw_data(release_capw_data),
    .buf_full(release_buf_full), .buf0_chain(release_buf0_chain), .buf1_chain(release_buf1_chain),
    .buf_release(buf_release), .chain_error(release_chain_error),
    .error_burst_chain(release_error_burst_chain), .error_sample_chain(release_error_sample_chain),
    .discard_count(release_discard_count), .burst_count(release_burst_count), .idle(release_idle));

  // Start from reset
  // The output registers without a reset come up with any value, so both copies are assumed to power up with the
  // same one.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
      assume (grade_capw_addr == release_capw_addr);
      assume (grade_capw_data == release_capw_data);
      assume (grade_buf0_chain == release_buf0_chain);
      assume (grade_buf1_chain == release_buf1_chain);
      assume (grade_error_burst_chain == release_error_burst_chain);
      assume (grade_error_sample_chain == release_error_sample_chain);
    end
  end

  // Compare every output but the two counters
  always @* begin
    equal_cap_ready: assert (grade_cap_ready == release_cap_ready);
    equal_capw_en: assert (grade_capw_en == release_capw_en);
    equal_capw_addr: assert (grade_capw_addr == release_capw_addr);
    equal_capw_data: assert (grade_capw_data == release_capw_data);
    equal_buf_full: assert (grade_buf_full == release_buf_full);
    equal_buf0_chain: assert (grade_buf0_chain == release_buf0_chain);
    equal_buf1_chain: assert (grade_buf1_chain == release_buf1_chain);
    equal_chain_error: assert (grade_chain_error == release_chain_error);
    equal_error_burst_chain: assert (grade_error_burst_chain == release_error_burst_chain);
    equal_error_sample_chain: assert (grade_error_sample_chain == release_error_sample_chain);
    equal_idle: assert (grade_idle == release_idle);
  end

  // Reach a CLEAR that opens the 1.4 gate alone and clears a count above 0
  // The grade's gate is shut exactly when its ports show it out of reset, stopped, idle and without ready or error.
  wire grade_gate_shut = rst_n && !running && !start && grade_idle && !grade_cap_ready && !grade_chain_error;
  reg idle_clear_taken = 1'b0;

  always @(posedge clk)
    idle_clear_taken <= clear && grade_gate_shut;

  always @* begin
    if (idle_clear_taken)
      idle_clear: cover (grade_burst_count != 16'd0 && release_burst_count == 16'd0);
  end

endmodule
