// Vectoring CORDIC

module cordic (
  input clk,
  input rst_n,
  input test_en,
  input dft_valid,
  input [4:0] dft_chain,
  input [3:0] dft_group,
  input [23:0] dft_re,
  input [23:0] dft_im,
  output cor_valid,
  output [4:0] cor_chain,
  output [3:0] cor_group,
  output [31:0] cor_word,
  output idle
);

  // Angles of iterations 0..15, iteration i in bits 16*i+15..16*i
  localparam [255:0] ATAN = {
    16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
    16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  reg [8:0] step;
  reg out_valid;
  reg [25:0] x;
  reg [25:0] y;
  reg [15:0] z;
  reg [4:0] chain;
  reg [3:0] group;
  reg [4:0] out_chain;
  reg [3:0] out_group;
  reg [31:0] out_word;

  wire busy = |step;
  wire iterate = |step[7:0];
  wire gclk;

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(dft_valid | busy | out_valid),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Pre-rotate the left half-plane by half a turn
  wire [25:0] re_wide = {{2{dft_re[23]}}, dft_re};
  wire [25:0] im_wide = {{2{dft_im[23]}}, dft_im};
  wire [25:0] x_start = dft_re[23] ? 26'd0 - re_wide : re_wide;
  wire [25:0] y_start = dft_re[23] ? 26'd0 - im_wide : im_wide;
  wire [15:0] z_start = dft_re[23] ? 16'h8000 : 16'h0000;

  // Select the shifted operands and angles of both iterations
  // Decode the one-hot step with AND-OR terms to keep the shifters shallow.
  reg [25:0] x_shift_first;
  reg [25:0] y_shift_first;
  reg [15:0] angle_first;
  reg [15:0] angle_second;
  reg [25:0] x_shift_second;
  reg [25:0] y_shift_second;
  reg [25:0] x_shifted;
  reg [25:0] y_shifted;
  integer k;

  always @(*) begin
    x_shift_first = 26'd0;
    y_shift_first = 26'd0;
    angle_first = 16'd0;
    angle_second = 16'd0;
    for (k = 0; k < 8; k = k + 1) begin
      x_shifted = $signed(x) >>> (2 * k);
      y_shifted = $signed(y) >>> (2 * k);
      x_shift_first = x_shift_first | (x_shifted & {26{step[k]}});
      y_shift_first = y_shift_first | (y_shifted & {26{step[k]}});
      angle_first = angle_first | (ATAN[32 * k +: 16] & {16{step[k]}});
      angle_second = angle_second | (ATAN[32 * k + 16 +: 16] & {16{step[k]}});
    end
  end

  // Rotate by the first angle
  wire up_first = ~y[25];
  wire [25:0] x_mid = up_first ? x + y_shift_first : x - y_shift_first;
  wire [25:0] y_mid = up_first ? y - x_shift_first : y + x_shift_first;
  wire [15:0] z_mid = up_first ? z + angle_first : z - angle_first;

  reg [25:0] x_mid_shifted;
  reg [25:0] y_mid_shifted;

  always @(*) begin
    x_shift_second = 26'd0;
    y_shift_second = 26'd0;
    for (k = 0; k < 8; k = k + 1) begin
      x_mid_shifted = $signed(x_mid) >>> (2 * k + 1);
      y_mid_shifted = $signed(y_mid) >>> (2 * k + 1);
      x_shift_second = x_shift_second | (x_mid_shifted & {26{step[k]}});
      y_shift_second = y_shift_second | (y_mid_shifted & {26{step[k]}});
    end
  end

  // Rotate by the second angle
  wire up_second = ~y_mid[25];
  wire [25:0] x_next = up_second ? x_mid + y_shift_second : x_mid - y_shift_second;
  wire [25:0] y_next = up_second ? y_mid - x_shift_second : y_mid + x_shift_second;
  wire [15:0] z_next = up_second ? z_mid + angle_second : z_mid - angle_second;

  // Clamp the gain to 16 bits
  wire [15:0] gain = (x[25:20] != 6'd0) ? 16'hffff : x[19:4];

  // Step through load, eight double iterations and output
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 9'd0;
      out_valid <= 1'b0;
    end else begin
      if (dft_valid) begin
        step <= 9'd1;
      end else begin
        step <= {step[7:0], 1'b0};
      end
      out_valid <= step[8];
    end
  end

  // Load and iterate the vector
  always @(posedge gclk) begin
    if (dft_valid) begin
      x <= x_start;
      y <= y_start;
      z <= z_start;
      chain <= dft_chain;
      group <= dft_group;
    end else if (iterate) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // Register the result word
  always @(posedge gclk) begin
    if (step[8]) begin
      out_word <= {gain, z};
      out_chain <= chain;
      out_group <= group;
    end
  end

  assign cor_valid = out_valid;
  assign cor_chain = out_chain;
  assign cor_group = out_group;
  assign cor_word = out_word;
  assign idle = ~busy & ~out_valid;

endmodule
