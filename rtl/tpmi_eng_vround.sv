// Elimination factor rounding

module tpmi_eng_vround (
  input  logic        clk,
  input  logic        load,
  input  logic [38:0] product,
  input  logic [4:0]  exponent,
  output logic [19:0] factor
);

  localparam logic [19:0] MAX = 20'h7FFFF;
  localparam logic [19:0] MIN = 20'h80000;

  logic [5:0]         shift;
  logic signed [38:0] shifted;
  logic               round_bit;
  logic               fits;
  logic [19:0]        low_q;
  logic               round_q;
  logic               fits_q;
  logic               sign_q;

  // shift right by 8 + e and keep the first dropped bit
  always_comb begin
    shift = 6'd8 + 6'(exponent);
    shifted = $signed(product) >>> shift;
    round_bit = product[shift - 6'd1];
    fits = (shifted[38:19] == {20{shifted[38]}});
  end

  always_ff @(posedge clk) begin
    if (load) begin
      low_q <= shifted[19:0];
      round_q <= round_bit;
      fits_q <= fits;
      sign_q <= product[38];
    end
  end

  // round up and saturate to 20 bits
  always_comb begin
    if (!fits_q) begin
      factor = sign_q ? MIN : MAX;
    end else if (round_q && low_q == MAX) begin
      factor = MAX;
    end else begin
      factor = low_q + 20'(round_q);
    end
  end

endmodule
