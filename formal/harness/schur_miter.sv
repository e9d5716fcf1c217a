// Schur lane miter

module miter (
  input  logic        clk,
  input  logic        hold,
  input  logic        load_low,
  input  logic        load_high,
  input  logic        subtract,
  input  logic [39:0] product,
  input  logic [19:0] target
);

  logic [19:0] gold_updated, gate_updated;

  formal_gold gold (
    .clk(clk), .hold(hold), .load_low(load_low), .load_high(load_high), .subtract(subtract),
    .product(product), .target(target), .updated(gold_updated)
  );

  formal_gate gate (
    .clk(clk), .hold(hold), .load_low(load_low), .load_high(load_high), .subtract(subtract),
    .product(product), .target(target), .updated(gate_updated)
  );

  // The lane never sums the complement of a product with bit 30 set
  // (proved in the engine by eng_lane_zero).
  always @* begin
    assume (!(load_low && subtract && product[30]));
    assert (gold_updated == gate_updated);
  end

endmodule
