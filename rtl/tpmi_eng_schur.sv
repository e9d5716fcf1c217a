// Schur update lane

module tpmi_eng_schur (
  input  logic        clk,
  input  logic        hold,
  input  logic        load_low,
  input  logic        load_high,
  input  logic        subtract,
  input  logic [39:0] product,
  input  logic [19:0] target,
  output logic [19:0] updated
);

  localparam logic [19:0] MAX = 20'h7FFFF;
  localparam logic [19:0] MIN = 20'h80000;
  localparam logic [21:0] LIMIT_HIGH = 22'h1FFFFF;
  localparam logic [21:0] LIMIT_LOW = 22'h200000;

  logic [39:0] first_q;
  logic [41:0] term_a;
  logic [41:0] term_b;
  logic [22:0] low_sum;
  logic [11:0] low_bits_q;
  logic [1:0]  carry_q;
  logic [20:0] high_part;
  logic [20:0] high_part_q;
  logic [20:0] high_sum;
  logic [32:0] rounded;
  logic [21:0] limited;
  logic [21:0] limited_q;
  logic [22:0] difference;

  // keep the first product of the pair
  always_ff @(posedge clk) begin
    if (hold) begin
      first_q <= product;
    end
  end

  // add the halves apart, the low one with the rounding constant
  always_comb begin
    term_a = {{2{first_q[39]}}, first_q};
    term_b = subtract ? ~{{2{product[39]}}, product} : {{2{product[39]}}, product};
    low_sum = {2'b0, term_a[20:0]} + {2'b0, term_b[20:0]} + 23'(subtract) + 23'd256;
    high_part = term_a[41:21] + term_b[41:21];
  end

  always_ff @(posedge clk) begin
    if (load_low) begin
      low_bits_q <= low_sum[20:9];
      carry_q <= low_sum[22:21];
      high_part_q <= high_part;
    end
  end

  // carry into the high half and limit to 22 bits
  always_comb begin
    high_sum = high_part_q + 21'(carry_q);
    rounded = {high_sum, low_bits_q};
    if (rounded[32:21] == {12{rounded[32]}}) begin
      limited = rounded[21:0];
    end else begin
      limited = rounded[32] ? LIMIT_LOW : LIMIT_HIGH;
    end
  end

  always_ff @(posedge clk) begin
    if (load_high) begin
      limited_q <= limited;
    end
  end

  // subtract from the entry and saturate
  always_comb begin
    difference = {{3{target[19]}}, target} - {limited_q[21], limited_q};
    if (difference[22:19] == {4{difference[22]}}) begin
      updated = difference[19:0];
    end else begin
      updated = difference[22] ? MIN : MAX;
    end
  end

endmodule
