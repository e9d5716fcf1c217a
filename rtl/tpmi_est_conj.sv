// Conjugate multiply

module tpmi_est_conj (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [31:0]        in_re,
  input  logic signed [15:0] in_cos,
  input  logic signed [15:0] in_sin,
  output logic               out_valid,
  output logic signed [17:0] out_real,
  output logic signed [17:0] out_imag,
  output logic               active
);

  logic signed [15:0] re_i;
  logic signed [15:0] re_q;
  logic signed [31:0] i_cos;
  logic signed [31:0] q_sin;
  logic signed [31:0] i_sin;
  logic signed [31:0] q_cos;
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;

  // low halves and their carries
  logic [16:0]        real_low;
  logic [16:0]        imag_low;
  logic signed [16:0] i_cos_high;
  logic signed [16:0] q_sin_high;
  logic signed [16:0] i_sin_high;
  logic signed [16:0] q_cos_high;
  logic [1:0]         real_carry;
  logic [1:0]         imag_carry;

  assign re_i = signed'(in_re[15:0]);
  assign re_q = signed'(in_re[31:16]);

  // form the four products
  tpmi_mult #(.A_W(16), .B_W(16)) u_i_cos (.clk(clk), .a(re_i), .b(in_cos), .p(i_cos));
  tpmi_mult #(.A_W(16), .B_W(16)) u_q_sin (.clk(clk), .a(re_q), .b(in_sin), .p(q_sin));
  tpmi_mult #(.A_W(16), .B_W(16)) u_i_sin (.clk(clk), .a(re_i), .b(in_sin), .p(i_sin));
  tpmi_mult #(.A_W(16), .B_W(16)) u_q_cos (.clk(clk), .a(re_q), .b(in_cos), .p(q_cos));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_2 <= in_valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      out_valid <= valid_4;
    end
  end

  // add the low 15 bits with the rounding half
  // The real part adds 2^15 to keep the borrow non-negative, and takes it
  // back off the high half.
  assign real_low = {2'b01, i_cos[14:0]} - {2'b00, q_sin[14:0]} + 17'h4000;
  assign imag_low = {2'b00, i_sin[14:0]} + {2'b00, q_cos[14:0]} + 17'h4000;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      real_carry <= real_low[16:15];
      imag_carry <= imag_low[16:15];
      i_cos_high <= i_cos[31:15];
      q_sin_high <= q_sin[31:15];
      i_sin_high <= i_sin[31:15];
      q_cos_high <= q_cos[31:15];
    end
  end

  // add the high halves
  always_ff @(posedge clk) begin
    if (valid_4) begin
      out_real <= 18'(i_cos_high) - 18'(q_sin_high) + 18'(real_carry) - 18'sd1;
      out_imag <= 18'(i_sin_high) + 18'(q_cos_high) + 18'(imag_carry);
    end
  end

  assign active = in_valid || valid_2 || valid_3 || valid_4 || out_valid;

endmodule
