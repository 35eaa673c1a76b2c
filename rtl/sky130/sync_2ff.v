// Two-flop synchronizer

module sync_2ff #(
  parameter WIDTH = 1
) (
  input clk,
  input rst_n,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1_reg;
  reg [WIDTH-1:0] stage2_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_reg <= {WIDTH{1'b0}};
      stage2_reg <= {WIDTH{1'b0}};
    end else begin
      stage1_reg <= d;
      stage2_reg <= stage1_reg;
    end
  end

  assign q = stage2_reg;

endmodule
