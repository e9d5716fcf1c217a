// Projection entry adder

module tpmi_proj_adder
  import tpmi_pkg::*;
(
  input  logic              clk,
  input  logic              term_load,
  input  logic              sum_load,
  input  logic [16*G_W-1:0] term_x,
  input  logic [16*G_W-1:0] term_y,
  input  logic [15:0]       use_term,
  input  logic [15:0]       use_y,
  input  logic [15:0]       negate,
  input  logic [4:0]        negate_count,
  output logic [A_W-1:0]    sum
);

  logic [A_W-1:0] terms [17];
  logic [A_W-1:0] first_level [12];
  logic [A_W-1:0] second_level [8];
  logic [A_W-1:0] third_level [6];
  logic [A_W-1:0] fourth_level [4];
  logic [A_W-1:0] rows [4];
  logic [A_W-1:0] fifth_level [2];
  logic [A_W-1:0] sixth_level [2];

  // add three rows in carry-save form
  function automatic void compress(
    input  logic [A_W-1:0] first,
    input  logic [A_W-1:0] second,
    input  logic [A_W-1:0] third,
    output logic [A_W-1:0] partial,
    output logic [A_W-1:0] carry
  );
    logic [A_W-2:0] majority;
    partial = first ^ second ^ third;
    majority = (first[A_W-2:0] & second[A_W-2:0]) | (first[A_W-2:0] & third[A_W-2:0]) | (second[A_W-2:0] & third[A_W-2:0]);
    carry = {majority, 1'b0};
  endfunction

  // Negated terms are inverted here and their ones come in as the last row,
  // the count of negated terms, so no term needs an adder of its own. The
  // sum wraps at A_W bits.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [G_W-1:0] value;
      value = use_y[k] ? term_y[k*G_W +: G_W] : term_x[k*G_W +: G_W];
      value = use_term[k] ? value : '0;
      terms[k] = A_W'(signed'(value)) ^ {A_W{negate[k]}};
    end
    terms[16] = A_W'(negate_count);

    // reduce 17 rows to 4
    for (int k = 0; k < 5; k++) begin
      compress(terms[3*k], terms[3*k+1], terms[3*k+2], first_level[2*k], first_level[2*k+1]);
    end
    first_level[10] = terms[15];
    first_level[11] = terms[16];
    for (int k = 0; k < 4; k++) begin
      compress(first_level[3*k], first_level[3*k+1], first_level[3*k+2], second_level[2*k], second_level[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      compress(second_level[3*k], second_level[3*k+1], second_level[3*k+2], third_level[2*k], third_level[2*k+1]);
    end
    third_level[4] = second_level[6];
    third_level[5] = second_level[7];
    for (int k = 0; k < 2; k++) begin
      compress(third_level[3*k], third_level[3*k+1], third_level[3*k+2], fourth_level[2*k], fourth_level[2*k+1]);
    end
  end

  // hold the four rows
  always_ff @(posedge clk) begin
    if (term_load) begin
      rows <= fourth_level;
    end
  end

  // reduce to 2 rows and add
  always_comb begin
    compress(rows[0], rows[1], rows[2], fifth_level[0], fifth_level[1]);
    compress(fifth_level[0], fifth_level[1], rows[3], sixth_level[0], sixth_level[1]);
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum <= sixth_level[0] + sixth_level[1];
    end
  end

endmodule
