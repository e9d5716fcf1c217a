// Two-stage signed multiplier

module tpmi_mult #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] p
);

  localparam int LO_W = B_W / 2;
  localparam int HI_W = B_W - LO_W;

  logic signed [A_W+LO_W:0]   low_product;
  logic signed [A_W+HI_W-1:0] high_product;

  // form the two half products
  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[LO_W-1:0]});
    high_product <= a * $signed(b[B_W-1:LO_W]);
  end

  // add the halves
  always_ff @(posedge clk) begin
    p <= (A_W+B_W)'(high_product) * (A_W+B_W)'(2 ** LO_W) + (A_W+B_W)'(low_product);
  end

endmodule
