// Pivot reciprocal

module tpmi_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [18:0] in_pivot,
  output logic        out_valid,
  output logic [17:0] out_rho,
  output logic [4:0]  out_exp
);

  localparam logic [18:0] ONE = 19'h20000;

  logic [7:1]         stage;
  logic [4:0]         exponent;
  logic [18:0]        mantissa;
  logic [18:0]        mantissa_q;
  logic [6:0][4:0]    exponent_q;
  logic [16:0]        seed;
  logic [3:1][16:0]   seed_q;
  logic [17:0]        operand_a;
  logic [19:0]        operand_b;
  logic signed [37:0] product;
  logic [17:0]        estimate;
  logic [18:0]        correction;
  logic [20:0]        refined;

  // shift the stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], in_valid};
    end
  end

  // The multiplier takes the first product at stage 1 and the second at
  // stage 4, so two pivots must never enter 3 cycles apart.
  // synthesis translate_off
  // Check only once a reset held for two edges has acted. Every flop starts
  // at a random value, the reset taps included, and a tap that starts at 1
  // resets one unit alone.
  logic reset_held = 1'b0;
  logic reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= rst;
    if (rst && reset_held)
      reset_acted <= 1'b1;
    if (!rst && reset_acted)
      assert (!(stage[1] && stage[4]));
  end
  // synthesis translate_on

  // normalize the pivot
  always_comb begin
    exponent = 5'd0;
    for (int b = 0; b < 19; b++) begin
      if (in_pivot[b]) begin
        exponent = 5'(b);
      end
    end
    mantissa = in_pivot << (5'd18 - exponent);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mantissa_q <= mantissa;
      exponent_q[0] <= exponent;
    end
    for (int s = 1; s < 7; s++) begin
      if (stage[s]) begin
        exponent_q[s] <= exponent_q[s-1];
      end
    end
  end

  // look up the seed
  always_comb begin
    case (mantissa_q[17:11])
      7'd0: seed = 17'd130562;
      7'd1: seed = 17'd129554;
      7'd2: seed = 17'd128561;
      7'd3: seed = 17'd127583;
      7'd4: seed = 17'd126620;
      7'd5: seed = 17'd125672;
      7'd6: seed = 17'd124738;
      7'd7: seed = 17'd123817;
      7'd8: seed = 17'd122910;
      7'd9: seed = 17'd122016;
      7'd10: seed = 17'd121135;
      7'd11: seed = 17'd120267;
      7'd12: seed = 17'd119411;
      7'd13: seed = 17'd118567;
      7'd14: seed = 17'd117735;
      7'd15: seed = 17'd116914;
      7'd16: seed = 17'd116105;
      7'd17: seed = 17'd115307;
      7'd18: seed = 17'd114520;
      7'd19: seed = 17'd113744;
      7'd20: seed = 17'd112978;
      7'd21: seed = 17'd112222;
      7'd22: seed = 17'd111477;
      7'd23: seed = 17'd110741;
      7'd24: seed = 17'd110015;
      7'd25: seed = 17'd109298;
      7'd26: seed = 17'd108590;
      7'd27: seed = 17'd107892;
      7'd28: seed = 17'd107203;
      7'd29: seed = 17'd106522;
      7'd30: seed = 17'd105850;
      7'd31: seed = 17'd105186;
      7'd32: seed = 17'd104531;
      7'd33: seed = 17'd103884;
      7'd34: seed = 17'd103244;
      7'd35: seed = 17'd102613;
      7'd36: seed = 17'd101989;
      7'd37: seed = 17'd101373;
      7'd38: seed = 17'd100764;
      7'd39: seed = 17'd100162;
      7'd40: seed = 17'd99568;
      7'd41: seed = 17'd98981;
      7'd42: seed = 17'd98400;
      7'd43: seed = 17'd97826;
      7'd44: seed = 17'd97259;
      7'd45: seed = 17'd96699;
      7'd46: seed = 17'd96145;
      7'd47: seed = 17'd95597;
      7'd48: seed = 17'd95055;
      7'd49: seed = 17'd94520;
      7'd50: seed = 17'd93990;
      7'd51: seed = 17'd93466;
      7'd52: seed = 17'd92949;
      7'd53: seed = 17'd92436;
      7'd54: seed = 17'd91930;
      7'd55: seed = 17'd91429;
      7'd56: seed = 17'd90933;
      7'd57: seed = 17'd90443;
      7'd58: seed = 17'd89958;
      7'd59: seed = 17'd89478;
      7'd60: seed = 17'd89004;
      7'd61: seed = 17'd88534;
      7'd62: seed = 17'd88069;
      7'd63: seed = 17'd87609;
      7'd64: seed = 17'd87154;
      7'd65: seed = 17'd86704;
      7'd66: seed = 17'd86258;
      7'd67: seed = 17'd85817;
      7'd68: seed = 17'd85380;
      7'd69: seed = 17'd84948;
      7'd70: seed = 17'd84520;
      7'd71: seed = 17'd84096;
      7'd72: seed = 17'd83677;
      7'd73: seed = 17'd83262;
      7'd74: seed = 17'd82850;
      7'd75: seed = 17'd82443;
      7'd76: seed = 17'd82040;
      7'd77: seed = 17'd81641;
      7'd78: seed = 17'd81246;
      7'd79: seed = 17'd80854;
      7'd80: seed = 17'd80466;
      7'd81: seed = 17'd80082;
      7'd82: seed = 17'd79702;
      7'd83: seed = 17'd79325;
      7'd84: seed = 17'd78952;
      7'd85: seed = 17'd78582;
      7'd86: seed = 17'd78215;
      7'd87: seed = 17'd77853;
      7'd88: seed = 17'd77493;
      7'd89: seed = 17'd77137;
      7'd90: seed = 17'd76784;
      7'd91: seed = 17'd76434;
      7'd92: seed = 17'd76087;
      7'd93: seed = 17'd75744;
      7'd94: seed = 17'd75403;
      7'd95: seed = 17'd75066;
      7'd96: seed = 17'd74731;
      7'd97: seed = 17'd74400;
      7'd98: seed = 17'd74072;
      7'd99: seed = 17'd73746;
      7'd100: seed = 17'd73423;
      7'd101: seed = 17'd73103;
      7'd102: seed = 17'd72786;
      7'd103: seed = 17'd72472;
      7'd104: seed = 17'd72160;
      7'd105: seed = 17'd71851;
      7'd106: seed = 17'd71545;
      7'd107: seed = 17'd71241;
      7'd108: seed = 17'd70940;
      7'd109: seed = 17'd70641;
      7'd110: seed = 17'd70345;
      7'd111: seed = 17'd70051;
      7'd112: seed = 17'd69760;
      7'd113: seed = 17'd69471;
      7'd114: seed = 17'd69184;
      7'd115: seed = 17'd68900;
      7'd116: seed = 17'd68618;
      7'd117: seed = 17'd68339;
      7'd118: seed = 17'd68062;
      7'd119: seed = 17'd67787;
      7'd120: seed = 17'd67514;
      7'd121: seed = 17'd67243;
      7'd122: seed = 17'd66975;
      7'd123: seed = 17'd66709;
      7'd124: seed = 17'd66444;
      7'd125: seed = 17'd66182;
      7'd126: seed = 17'd65922;
      7'd127: seed = 17'd65664;
      default: seed = 17'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      seed_q[1] <= seed;
    end
    if (stage[2]) begin
      seed_q[2] <= seed_q[1];
    end
    if (stage[3]) begin
      seed_q[3] <= seed_q[2];
    end
  end

  // form x rho0, then the Newton correction z = 2^18 - y
  always_comb begin
    estimate = 18'(product[35:18]) + 18'(product[17]);
    correction = 19'h40000 - 19'(estimate);
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      operand_a <= {1'b0, seed};
      operand_b <= {1'b0, mantissa_q};
    end else if (stage[4]) begin
      operand_a <= {1'b0, seed_q[3]};
      operand_b <= {1'b0, correction};
    end
  end

  tpmi_mult #(.A_W(18), .B_W(20)) u_mult (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .p(product)
  );

  // round rho0 z and clamp to [1, 2^17]
  always_comb begin
    refined = 21'(product[37:17]) + 21'(product[16]);
    if (refined > 21'(ONE)) begin
      out_rho = 18'(ONE);
    end else if (refined == 21'd0) begin
      out_rho = 18'd1;
    end else begin
      out_rho = refined[17:0];
    end
  end

  assign out_valid = stage[7];
  assign out_exp = exponent_q[6];

endmodule
