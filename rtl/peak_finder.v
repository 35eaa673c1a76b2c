// Peak tap and sub-tap delay

module peak_finder (
  input clk,
  input rst_n,
  input test_en,
  input clear,
  input snoop_valid,
  input [4:0] snoop_chain,
  input [3:0] snoop_pair,
  input [31:0] snoop_even,
  input [31:0] snoop_odd,
  input [4:0] table_addr,
  output [31:0] table_rdata,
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

  // Add two split squares
  // Sum modulo 2^32, which is exact because the power never exceeds 2^31.
  function [31:0] power;
    input [23:0] i_high;
    input [23:0] i_low;
    input [23:0] q_high;
    input [23:0] q_low;
    begin
      power = {i_high, 8'd0} + {{8{i_low[23]}}, i_low} + {q_high, 8'd0} + {{8{q_low[23]}}, q_low};
    end
  endfunction

  reg square_valid;
  reg power_valid;
  reg window_flush;
  reg candidate_valid;
  reg best_done;
  reg [7:0] divide_step;
  reg write_pending;
  reg [31:0] entry_valid;
  wire gclk;

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clear | snoop_valid | square_valid | power_valid | window_flush | candidate_valid
            | best_done | (|divide_step) | write_pending),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Split the squares of both taps
  reg [3:0] square_pair;
  reg [4:0] chain;
  reg [23:0] ei_high;
  reg [23:0] ei_low;
  reg [23:0] eq_high;
  reg [23:0] eq_low;
  reg [23:0] oi_high;
  reg [23:0] oi_low;
  reg [23:0] oq_high;
  reg [23:0] oq_low;

  always @(posedge gclk) begin
    square_pair <= snoop_pair;
    ei_high <= times_high(snoop_even[31:16], snoop_even[31:24]);
    ei_low <= times_low(snoop_even[31:16], snoop_even[23:16]);
    eq_high <= times_high(snoop_even[15:0], snoop_even[15:8]);
    eq_low <= times_low(snoop_even[15:0], snoop_even[7:0]);
    oi_high <= times_high(snoop_odd[31:16], snoop_odd[31:24]);
    oi_low <= times_low(snoop_odd[31:16], snoop_odd[23:16]);
    oq_high <= times_high(snoop_odd[15:0], snoop_odd[15:8]);
    oq_low <= times_low(snoop_odd[15:0], snoop_odd[7:0]);
    if (snoop_valid & (snoop_pair == 4'd0)) begin
      chain <= snoop_chain;
    end
  end

  // Sum the tap powers
  reg [3:0] power_pair;
  reg [31:0] power_even;
  reg [31:0] power_odd;

  always @(posedge gclk) begin
    power_pair <= square_pair;
    power_even <= power(ei_high, ei_low, eq_high, eq_low);
    power_odd <= power(oi_high, oi_low, oq_high, oq_low);
  end

  // Hold the previous pair and the odd tap before it
  // Judge the pair in the window when the next pair has its power. This relies on the snooped pairs
  // arriving on consecutive cycles.
  reg [3:0] window_pair;
  reg [31:0] window_even;
  reg [31:0] window_odd;
  reg [31:0] window_left;

  always @(posedge gclk) begin
    if (power_valid) begin
      window_pair <= power_pair;
      window_even <= power_even;
      window_odd <= power_odd;
      window_left <= window_odd;
    end
  end

  // Pick the stronger tap of the pair with its neighbours
  wire judge = (power_valid & (power_pair != 4'd0)) | window_flush;
  wire even_wins = window_even >= window_odd;

  reg candidate_first;
  reg candidate_last;
  reg [4:0] candidate_tap;
  reg [31:0] candidate_power;
  reg [31:0] candidate_left;
  reg [31:0] candidate_right;

  always @(posedge gclk) begin
    if (judge) begin
      candidate_first <= window_pair == 4'd0;
      candidate_last <= window_pair == 4'd15;
      candidate_tap <= {window_pair, ~even_wins};
      candidate_power <= even_wins ? window_even : window_odd;
      candidate_left <= even_wins ? window_left : window_even;
      candidate_right <= even_wins ? window_odd : power_even;
    end
  end

  // Keep the lowest tap with the largest power
  reg [4:0] best_tap;
  reg [31:0] best_power;
  reg [31:0] best_left;
  reg [31:0] best_right;

  always @(posedge gclk) begin
    if (candidate_valid & (candidate_first | (candidate_power > best_power))) begin
      best_tap <= candidate_tap;
      best_power <= candidate_power;
      best_left <= candidate_left;
      best_right <= candidate_right;
    end
  end

  // Form the numerator magnitude and the denominator
  wire [32:0] rise = {1'b0, best_right} - {1'b0, best_left};
  wire [32:0] fall = {1'b0, best_left} - {1'b0, best_right};
  wire [32:0] den_next = {best_power, 1'b0} - {1'b0, best_left} - {1'b0, best_right};

  reg num_negative;
  reg at_edge;
  reg [4:0] peak_tap;
  reg [32:0] den;
  reg [33:0] remainder;
  reg [7:0] quotient;

  // Divide |num| * 128 by den, one quotient bit per cycle
  // The first step compares |num| itself because the dividend already carries the factor 128.
  wire [33:0] dividend = divide_step[0] ? remainder : {remainder[32:0], 1'b0};
  wire [34:0] trial = {1'b0, dividend} - {2'b00, den};
  wire fits = ~trial[34];

  always @(posedge gclk) begin
    if (best_done) begin
      num_negative <= rise[32];
      at_edge <= (best_tap == 5'd0) | (best_tap == 5'd31);
      peak_tap <= best_tap;
      den <= den_next;
      remainder <= {1'b0, rise[32] ? fall : rise};
      quotient <= 8'd0;
    end else if (|divide_step) begin
      remainder <= fits ? trial[33:0] : dividend;
      quotient <= {quotient[6:0], fits};
    end
  end

  // Clamp the fraction
  wire [7:0] fraction_magnitude = (~num_negative & quotient[7]) ? 8'd127 : quotient;
  wire [7:0] fraction_signed = num_negative ? 8'd0 - quotient : fraction_magnitude;
  wire [7:0] fraction = (at_edge | (den == 33'd0)) ? 8'd0 : fraction_signed;

  // Step the control flags
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      window_flush <= 1'b0;
      candidate_valid <= 1'b0;
      best_done <= 1'b0;
      divide_step <= 8'd0;
      write_pending <= 1'b0;
    end else begin
      square_valid <= snoop_valid;
      power_valid <= square_valid;
      window_flush <= power_valid & (power_pair == 4'd15);
      candidate_valid <= judge;
      best_done <= candidate_valid & candidate_last;
      divide_step <= {divide_step[6:0], best_done};
      write_pending <= divide_step[7];
    end
  end

  // Write the table entry
  reg [4:0] entry_tap [0:31];
  reg [7:0] entry_fraction [0:31];

  always @(posedge gclk) begin
    if (write_pending) begin
      entry_tap[chain] <= peak_tap;
      entry_fraction[chain] <= fraction;
    end
  end

  // Mark entries valid, invalidate all on clear
  // Let a clear win over a write in the same cycle to avoid keeping an entry computed before the clear.
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 32'd0;
    end else if (clear) begin
      entry_valid <= 32'd0;
    end else if (write_pending) begin
      entry_valid[chain] <= 1'b1;
    end
  end

  // Read the table
  // Invalid entries read as zero so that never-written fields do not leave the block.
  wire selected_valid = entry_valid[table_addr];

  assign table_rdata = selected_valid ? {1'b1, 18'd0, entry_tap[table_addr], entry_fraction[table_addr]} : 32'd0;
  assign idle = ~square_valid & ~power_valid & ~window_flush & ~candidate_valid & ~best_done
              & ~(|divide_step) & ~write_pending;

endmodule
