// CLEAR property of the ingress

module clear_property (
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

  wire cap_ready;
  wire [1:0] capw_en;
  wire [8:0] capw_addr;
  wire [31:0] capw_data;
  wire [1:0] buf_full;
  wire [4:0] buf0_chain;
  wire [4:0] buf1_chain;
  wire chain_error;
  wire [4:0] error_burst_chain;
  wire [4:0] error_sample_chain;
  wire [15:0] discard_count;
  wire [15:0] burst_count;
  wire idle;

  ingress u_ingress (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .cap_valid(cap_valid), .cap_ready(cap_ready), .cap_data(cap_data),
    .running(running), .start(start), .start_search(start_search), .clear(clear),
    .cfg_burst_len(cfg_burst_len),
    .capw_en(capw_en), .capw_addr(capw_addr), .capw_data(capw_data),
    .buf_full(buf_full), .buf0_chain(buf0_chain), .buf1_chain(buf1_chain),
    .buf_release(buf_release), .chain_error(chain_error),
    .error_burst_chain(error_burst_chain), .error_sample_chain(error_sample_chain),
    .discard_count(discard_count), .burst_count(burst_count), .idle(idle));

  // Start from reset
  always @* begin
    if ($initstate)
      assume (!rst_n);
  end

  // Note each clk edge that took a CLEAR
  reg clear_taken = 1'b0;

  always @(posedge clk)
    clear_taken <= clear && rst_n;

  // Both counters read 0 until the next edge
  always @* begin
    if (clear_taken) begin
      cleared_discard_count: assert (discard_count == 16'd0);
      cleared_burst_count: assert (burst_count == 16'd0);
    end
  end

  // Run a second ingress without CLEAR beside the first
  // The two differ only in their counters until the first CLEAR, so the second one's counters show a discard or a
  // burst end that the first one's CLEAR overrides.
  wire [15:0] shadow_discard_count;
  wire [15:0] shadow_burst_count;

  ingress u_shadow (
    .clk(clk), .rst_n(rst_n), .test_en(test_en),
    .cap_valid(cap_valid), .cap_ready(), .cap_data(cap_data),
    .running(running), .start(start), .start_search(start_search), .clear(1'b0),
    .cfg_burst_len(cfg_burst_len),
    .capw_en(), .capw_addr(), .capw_data(),
    .buf_full(), .buf0_chain(), .buf1_chain(),
    .buf_release(buf_release), .chain_error(),
    .error_burst_chain(), .error_sample_chain(),
    .discard_count(shadow_discard_count), .burst_count(shadow_burst_count), .idle());

  reg clear_before = 1'b0;
  reg [15:0] discard_count_before = 16'd0;
  reg [15:0] burst_count_before = 16'd0;
  reg [15:0] shadow_discard_before = 16'd0;
  reg [15:0] shadow_burst_before = 16'd0;

  always @(posedge clk) begin
    clear_before <= clear_before || clear_taken;
    discard_count_before <= discard_count;
    burst_count_before <= burst_count;
    shadow_discard_before <= shadow_discard_count;
    shadow_burst_before <= shadow_burst_count;
  end

  // Reach a first CLEAR on a discard and on a burst end, each over a count above 0
  always @* begin
    if (clear_taken && !clear_before && rst_n) begin
      discard_under_clear: cover (discard_count_before != 16'd0 && shadow_discard_count == shadow_discard_before + 16'd1);
      burst_end_under_clear: cover (burst_count_before != 16'd0 && shadow_burst_count == shadow_burst_before + 16'd1);
    end
  end

endmodule
