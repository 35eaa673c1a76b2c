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

  wire [8:0] addr0_n = ~addr0;
  wire [8:0] addr1_n = ~addr1;
  wire [8:0] addr0_pin;
  wire [8:0] addr1_pin;
  wire [31:0] dout0;
  wire [31:0] dout1;
  reg [31:0] rdata0_reg;
  reg [31:0] rdata1_reg;

  // Drive the address pins
  // Drive each bit through its own clkinv_16, fed with the inverted address
  // and placed at the pin by the floorplan. The macro allows only 0.04 ns of
  // slew on these pins.
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_0 (.A(addr0_n[0]), .Y(addr0_pin[0]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_1 (.A(addr0_n[1]), .Y(addr0_pin[1]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_2 (.A(addr0_n[2]), .Y(addr0_pin[2]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_3 (.A(addr0_n[3]), .Y(addr0_pin[3]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_4 (.A(addr0_n[4]), .Y(addr0_pin[4]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_5 (.A(addr0_n[5]), .Y(addr0_pin[5]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_6 (.A(addr0_n[6]), .Y(addr0_pin[6]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_7 (.A(addr0_n[7]), .Y(addr0_pin[7]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_8 (.A(addr0_n[8]), .Y(addr0_pin[8]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_0 (.A(addr1_n[0]), .Y(addr1_pin[0]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_1 (.A(addr1_n[1]), .Y(addr1_pin[1]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_2 (.A(addr1_n[2]), .Y(addr1_pin[2]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_3 (.A(addr1_n[3]), .Y(addr1_pin[3]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_4 (.A(addr1_n[4]), .Y(addr1_pin[4]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_5 (.A(addr1_n[5]), .Y(addr1_pin[5]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_6 (.A(addr1_n[6]), .Y(addr1_pin[6]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_7 (.A(addr1_n[7]), .Y(addr1_pin[7]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_8 (.A(addr1_n[8]), .Y(addr1_pin[8]));

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk),
    .csb0(~en0),
    .web0(~we0),
    .wmask0(4'hf),
    .addr0(addr0_pin),
    .din0(wdata0),
    .dout0(dout0),
    .clk1(clk),
    .csb1(~en1),
    .addr1(addr1_pin),
    .dout1(dout1)
  );

  // Capture read data
  // Take dout straight into flops, because the macro holds it valid only from
  // the falling edge until just after the next rising edge.
  always @(posedge clk) begin
    rdata0_reg <= dout0;
    rdata1_reg <= dout1;
  end

  assign rdata0 = rdata0_reg;
  assign rdata1 = rdata1_reg;

endmodule
