// 512 x 32 two-port memory

module mem_512x32 (
  input clk,
  input en0,
  input we0,
  input [8:0] addr0,
  input [31:0] wdata0,
  output [31:0] rdata0,
  input en1,
  input [8:0] addr1,
  output [31:0] rdata1
);

  wire [31:0] dout0;
  wire [31:0] dout1;
  reg [31:0] rdata0_reg;
  reg [31:0] rdata1_reg;

  // Port A reads or writes, port B reads, BIST tied off
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(en0),
    .A_WEN(we0),
    .A_REN(en0 & ~we0),
    .A_ADDR(addr0),
    .A_DIN(wdata0),
    .A_DLY(1'b1),
    .A_DOUT(dout0),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(en1),
    .B_WEN(1'b0),
    .B_REN(en1),
    .B_ADDR(addr1),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout1),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Capture read data
  always @(posedge clk) begin
    rdata0_reg <= dout0;
    rdata1_reg <= dout1;
  end

  assign rdata0 = rdata0_reg;
  assign rdata1 = rdata1_reg;

endmodule
