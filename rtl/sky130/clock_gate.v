// Clock gate

module clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_icg (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gclk)
  );

endmodule
