// Correlator lane

module corr_lane (
  input clk,
  input rst_n,
  input window_shift,
  input window_load,
  input shadow_shift,
  input mac,
  input first,
  input last,
  input [23:0] window_in,
  input [23:0] shadow_in,
  input [15:0] reference,
  input [3:0] corr_shift,
  output [23:0] window_out,
  output [23:0] shadow_out,
  output [31:0] tap);

  reg [23:0] window;
  reg [23:0] shadow;
  reg [15:0] reference_local;
  reg [31:0] tap_reg;

  reg mac_mul;
  reg first_mul;
  reg last_mul;
  reg mac_sum;
  reg first_sum;
  reg last_sum;
  reg mac_acc;
  reg first_acc;
  reg last_acc;
  reg dump;

  reg signed [19:0] product_ii;
  reg signed [19:0] product_qq;
  reg signed [19:0] product_qi;
  reg signed [19:0] product_iq;
  reg signed [20:0] sum_i;
  reg signed [20:0] sum_q;
  reg signed [29:0] acc_i;
  reg signed [29:0] acc_q;

  wire signed [11:0] sample_i = window[23:12];
  wire signed [11:0] sample_q = window[11:0];
  wire signed [7:0] reference_i = reference_local[15:8];
  wire signed [7:0] reference_q = reference_local[7:0];

  wire signed [29:0] term_i = {{9{sum_i[20]}}, sum_i};
  wire signed [29:0] term_q = {{9{sum_q[20]}}, sum_q};
  wire signed [29:0] scaled_i = acc_i >>> corr_shift;
  wire signed [29:0] scaled_q = acc_q >>> corr_shift;

  function [15:0] saturate;
    input [29:0] value;
    begin
      if (value[29:15] == {15{value[15]}})
        saturate = value[15:0];
      else if (value[29])
        saturate = 16'h8000;
      else
        saturate = 16'h7fff;
    end
  endfunction

  // Shift or reload the sample window
  always @(posedge clk) begin
    if (window_load)
      window <= shadow;
    else if (window_shift)
      window <= window_in;
  end

  always @(posedge clk) begin
    if (shadow_shift)
      shadow <= shadow_in;
  end

  always @(posedge clk) begin
    reference_local <= reference;
  end

  // Step the lane tokens
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_mul <= 1'b0;
      first_mul <= 1'b0;
      last_mul <= 1'b0;
      mac_sum <= 1'b0;
      first_sum <= 1'b0;
      last_sum <= 1'b0;
      mac_acc <= 1'b0;
      first_acc <= 1'b0;
      last_acc <= 1'b0;
      dump <= 1'b0;
    end else begin
      mac_mul <= mac;
      first_mul <= first;
      last_mul <= last;
      mac_sum <= mac_mul;
      first_sum <= first_mul;
      last_sum <= last_mul;
      mac_acc <= mac_sum;
      first_acc <= first_sum;
      last_acc <= last_sum;
      dump <= last_acc;
    end
  end

  // Multiply by the conjugate reference
  always @(posedge clk) begin
    product_ii <= sample_i * reference_i;
    product_qq <= sample_q * reference_q;
    product_qi <= sample_q * reference_i;
    product_iq <= sample_i * reference_q;
  end

  always @(posedge clk) begin
    sum_i <= product_ii + product_qq;
    sum_q <= product_qi - product_iq;
  end

  // Accumulate one pass
  always @(posedge clk) begin
    if (mac_acc) begin
      if (first_acc) begin
        acc_i <= term_i;
        acc_q <= term_q;
      end else begin
        acc_i <= acc_i + term_i;
        acc_q <= acc_q + term_q;
      end
    end
  end

  // Scale and saturate into the output register
  always @(posedge clk) begin
    if (dump)
      tap_reg <= {saturate(scaled_i), saturate(scaled_q)};
  end

  assign window_out = window;
  assign shadow_out = shadow;
  assign tap = tap_reg;

endmodule
