// Gate cell of the kit

// The kit's own model is a UDP, which the proof tool cannot read. This one has the cell's function: the enable
// is latched while CLK is low, and the gated clock is CLK while the latch holds 1.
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
