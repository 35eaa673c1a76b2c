// Reset synchronizer

module reset_sync (
  input clk,
  input rst_n_pin,
  input scan_mode,
  output rst_n_out
);

  reg stage1_reg;
  reg stage2_reg;

  // Synchronize both edges of the pin
  // These flops have no asynchronous clear, so the output changes only at a
  // clock edge and the whole domain enters and leaves reset together.
  always @(posedge clk) begin
    stage1_reg <= rst_n_pin;
    stage2_reg <= stage1_reg;
  end

  // Bypass in test mode
  // Use a kit mux so that synthesis cannot merge the reset with other logic.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0(stage2_reg),
    .A1(rst_n_pin),
    .S(scan_mode),
    .X(rst_n_out)
  );

endmodule
