// Tap-to-group DFT

module dft (
  input clk,
  input rst_n,
  input test_en,
  input be_valid,
  output be_ready,
  input [4:0] be_chain,
  output be_busy,
  output [4:0] be_busy_chain,
  input [31:0] res_chain_busy,
  output alloc_valid,
  output [4:0] alloc_chain,
  output avg_en1,
  output [8:0] avg_addr1,
  input [31:0] avg0_rdata1,
  input [31:0] avg1_rdata1,
  output twd_en0,
  output [8:0] twd_addr0,
  input [31:0] twd_rdata0,
  output twd_en1,
  output [8:0] twd_addr1,
  input [31:0] twd_rdata1,
  output snoop_valid,
  output [4:0] snoop_chain,
  output [3:0] snoop_pair,
  output [31:0] snoop_even,
  output [31:0] snoop_odd,
  output dft_valid,
  output [4:0] dft_chain,
  output [3:0] dft_group,
  output [23:0] dft_re,
  output [23:0] dft_im,
  output idle
);

  // Multiply by one byte of a 16-bit operand
  function [23:0] times_low;
    input [15:0] a;
    input [7:0] b;
    begin
      times_low = $signed({{8{a[15]}}, a}) * $signed({16'd0, b});
    end
  endfunction

  function [23:0] times_high;
    input [15:0] a;
    input [7:0] b;
    begin
      times_high = $signed({{8{a[15]}}, a}) * $signed({{16{b[7]}}, b});
    end
  endfunction

  // Join two split products and add or subtract them
  function [32:0] combine;
    input [23:0] high1;
    input [23:0] low1;
    input [23:0] high2;
    input [23:0] low2;
    input subtract;
    reg [32:0] first;
    reg [32:0] second;
    begin
      first = {{1{high1[23]}}, high1, 8'd0} + {{9{low1[23]}}, low1};
      second = {{1{high2[23]}}, high2, 8'd0} + {{9{low2[23]}}, low2};
      combine = subtract ? first - second : first + second;
    end
  endfunction

  reg active;
  reg [4:0] chain;
  reg [7:0] count;
  reg alloc_pulse;

  wire [3:0] group = count[7:4];
  wire [3:0] pair = count[3:0];
  wire take = be_valid & be_ready;
  wire gclk;

  // Track reads, operands, partials, terms and sums
  reg [5:0] stage_valid;
  reg acc_done;
  reg out_valid;
  reg snoop_flag;

  // Carry last, first, chain and group along
  reg [10:0] tag_read1;
  reg [10:0] tag_read2;
  reg [10:0] tag_operand;
  reg [10:0] tag_partial;
  reg [10:0] tag_term;
  reg [10:0] tag_sum;
  reg [8:0] tag_acc;
  reg [3:0] snoop_pair_read1;
  reg [3:0] snoop_pair_read2;
  reg [3:0] snoop_pair_operand;

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(be_valid | active | alloc_pulse | (|stage_valid) | acc_done | out_valid | snoop_flag),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Accept a chain whose previous results have left
  assign be_ready = ~active & ~res_chain_busy[be_chain];

  // Sequence 16 groups of 16 tap pairs
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 8'd0;
      alloc_pulse <= 1'b0;
    end else begin
      alloc_pulse <= take;
      if (take) begin
        active <= 1'b1;
        count <= 8'd0;
      end else if (active) begin
        count <= count + 8'd1;
        if (count == 8'hff) begin
          active <= 1'b0;
        end
      end
    end
  end

  always @(posedge gclk) begin
    if (take) begin
      chain <= be_chain;
    end
  end

  // Read taps 2i, 2i+1 and their twiddles
  assign avg_en1 = active;
  assign avg_addr1 = {chain, pair};
  assign twd_en0 = active;
  assign twd_addr0 = {group, pair, 1'b0};
  assign twd_en1 = active;
  assign twd_addr1 = {group, pair, 1'b1};

  assign be_busy = active;
  assign be_busy_chain = chain;
  assign alloc_valid = alloc_pulse;
  assign alloc_chain = chain;

  // Advance the control pipeline
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
      acc_done <= 1'b0;
      out_valid <= 1'b0;
      snoop_flag <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], active};
      acc_done <= stage_valid[5] & tag_sum[10];
      out_valid <= acc_done;
      snoop_flag <= stage_valid[1] & (tag_read2[3:0] == 4'd0);
    end
  end

  always @(posedge gclk) begin
    tag_read1 <= {pair == 4'd15, pair == 4'd0, chain, group};
    tag_read2 <= tag_read1;
    tag_operand <= tag_read2;
    tag_partial <= tag_operand;
    tag_term <= tag_partial;
    tag_sum <= tag_term;
    if (stage_valid[5] & tag_sum[10]) begin
      tag_acc <= tag_sum[8:0];
    end
    snoop_pair_read1 <= pair;
    snoop_pair_read2 <= snoop_pair_read1;
    snoop_pair_operand <= snoop_pair_read2;
  end

  // Register the memory words
  reg [31:0] tap_even;
  reg [31:0] tap_odd;
  reg [31:0] twiddle_even;
  reg [31:0] twiddle_odd;

  always @(posedge gclk) begin
    tap_even <= avg0_rdata1;
    tap_odd <= avg1_rdata1;
    twiddle_even <= twd_rdata0;
    twiddle_odd <= twd_rdata1;
  end

  assign snoop_valid = snoop_flag;
  assign snoop_chain = tag_operand[8:4];
  assign snoop_pair = snoop_pair_operand;
  assign snoop_even = tap_even;
  assign snoop_odd = tap_odd;

  // Form partial products against the twiddle halves
  wire [15:0] hi_even = tap_even[31:16];
  wire [15:0] hq_even = tap_even[15:0];
  wire [15:0] hi_odd = tap_odd[31:16];
  wire [15:0] hq_odd = tap_odd[15:0];
  wire [15:0] cos_even = twiddle_even[31:16];
  wire [15:0] sin_even = twiddle_even[15:0];
  wire [15:0] cos_odd = twiddle_odd[31:16];
  wire [15:0] sin_odd = twiddle_odd[15:0];

  reg [23:0] ic_high_even;
  reg [23:0] ic_low_even;
  reg [23:0] qs_high_even;
  reg [23:0] qs_low_even;
  reg [23:0] is_high_even;
  reg [23:0] is_low_even;
  reg [23:0] qc_high_even;
  reg [23:0] qc_low_even;
  reg [23:0] ic_high_odd;
  reg [23:0] ic_low_odd;
  reg [23:0] qs_high_odd;
  reg [23:0] qs_low_odd;
  reg [23:0] is_high_odd;
  reg [23:0] is_low_odd;
  reg [23:0] qc_high_odd;
  reg [23:0] qc_low_odd;

  always @(posedge gclk) begin
    ic_high_even <= times_high(hi_even, cos_even[15:8]);
    ic_low_even <= times_low(hi_even, cos_even[7:0]);
    qs_high_even <= times_high(hq_even, sin_even[15:8]);
    qs_low_even <= times_low(hq_even, sin_even[7:0]);
    is_high_even <= times_high(hi_even, sin_even[15:8]);
    is_low_even <= times_low(hi_even, sin_even[7:0]);
    qc_high_even <= times_high(hq_even, cos_even[15:8]);
    qc_low_even <= times_low(hq_even, cos_even[7:0]);
    ic_high_odd <= times_high(hi_odd, cos_odd[15:8]);
    ic_low_odd <= times_low(hi_odd, cos_odd[7:0]);
    qs_high_odd <= times_high(hq_odd, sin_odd[15:8]);
    qs_low_odd <= times_low(hq_odd, sin_odd[7:0]);
    is_high_odd <= times_high(hi_odd, sin_odd[15:8]);
    is_low_odd <= times_low(hi_odd, sin_odd[7:0]);
    qc_high_odd <= times_high(hq_odd, cos_odd[15:8]);
    qc_low_odd <= times_low(hq_odd, cos_odd[7:0]);
  end

  // Form hI*C - hQ*S and hI*S + hQ*C per tap
  reg [32:0] term_re_even;
  reg [32:0] term_im_even;
  reg [32:0] term_re_odd;
  reg [32:0] term_im_odd;

  always @(posedge gclk) begin
    term_re_even <= combine(ic_high_even, ic_low_even, qs_high_even, qs_low_even, 1'b1);
    term_im_even <= combine(is_high_even, is_low_even, qc_high_even, qc_low_even, 1'b0);
    term_re_odd <= combine(ic_high_odd, ic_low_odd, qs_high_odd, qs_low_odd, 1'b1);
    term_im_odd <= combine(is_high_odd, is_low_odd, qc_high_odd, qc_low_odd, 1'b0);
  end

  // Add the tap pair
  reg [33:0] sum_re;
  reg [33:0] sum_im;

  always @(posedge gclk) begin
    sum_re <= {term_re_even[32], term_re_even} + {term_re_odd[32], term_re_odd};
    sum_im <= {term_im_even[32], term_im_even} + {term_im_odd[32], term_im_odd};
  end

  // Accumulate over the group
  reg [37:0] acc_re;
  reg [37:0] acc_im;
  wire [37:0] sum_re_wide = {{4{sum_re[33]}}, sum_re};
  wire [37:0] sum_im_wide = {{4{sum_im[33]}}, sum_im};

  always @(posedge gclk) begin
    if (stage_valid[5]) begin
      if (tag_sum[9]) begin
        acc_re <= sum_re_wide;
        acc_im <= sum_im_wide;
      end else begin
        acc_re <= acc_re + sum_re_wide;
        acc_im <= acc_im + sum_im_wide;
      end
    end
  end

  // Scale by 2^-14
  // Take bits 37 to 14 without a clamp, because a 38-bit sum shifted by 14 always fits 24 bits.
  reg [23:0] out_re;
  reg [23:0] out_im;
  reg [4:0] out_chain;
  reg [3:0] out_group;

  always @(posedge gclk) begin
    if (acc_done) begin
      out_re <= acc_re[37:14];
      out_im <= acc_im[37:14];
      out_chain <= tag_acc[8:4];
      out_group <= tag_acc[3:0];
    end
  end

  assign dft_valid = out_valid;
  assign dft_chain = out_chain;
  assign dft_group = out_group;
  assign dft_re = out_re;
  assign dft_im = out_im;
  assign idle = ~active & ~alloc_pulse & ~(|stage_valid) & ~acc_done & ~out_valid & ~snoop_flag;

endmodule
