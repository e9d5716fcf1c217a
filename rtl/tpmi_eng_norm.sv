// Engine normalization lane

module tpmi_eng_norm (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] value,
  input  logic [3:0]  shift,
  input  logic        floor_one,
  output logic [19:0] result
);

  localparam logic [19:0] MAX = 20'h7FFFF;
  localparam logic [19:0] MIN = 20'h80000;

  logic signed [31:0] shifted;
  logic               round_bit;
  logic [11:0]        excess;
  logic               fits;
  logic [19:0]        low_q;
  logic               round_q;
  logic               fits_q;
  logic               sign_q;
  logic               floor_q;
  logic [19:0]        limited;

  // shift right and keep the first dropped bit
  always_comb begin
    shifted = $signed(value) >>> shift;
    round_bit = (shift != 4'd0) && value[5'(shift) - 5'd1];
  end

  // Test the bits above the result in parallel with the shift: bit 19 + j of
  // the value must equal the sign for every j of at least the shift.
  always_comb begin
    excess = value[30:19] ^ {12{value[31]}};
    fits = (excess & (12'hFFF << shift)) == 12'd0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      low_q <= shifted[19:0];
      round_q <= round_bit;
      fits_q <= fits;
      sign_q <= value[31];
      floor_q <= floor_one;
    end
  end

  // round up and saturate to 20 bits
  always_comb begin
    if (!fits_q) begin
      limited = sign_q ? MIN : MAX;
    end else if (round_q && low_q == MAX) begin
      limited = MAX;
    end else begin
      limited = low_q + 20'(round_q);
    end
  end

  // hold the noise floor and the first pivot at 1 or more
  assign result = (floor_q && (limited[19] || limited == 20'd0)) ? 20'd1 : limited;

endmodule
