// Base-2 logarithm in units of 1/256

module tpmi_log2 (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [18:0] in_value,
  output logic [12:0] out_log
);

  logic        stage;
  logic [4:0]  exponent;
  logic [18:0] mantissa;
  logic [4:0]  exponent_q;
  logic [6:0]  index_q;
  logic [7:0]  fraction;

  // delay the valid
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= 1'b0;
    end else begin
      stage <= in_valid;
    end
  end

  // normalize the value
  always_comb begin
    exponent = 5'd0;
    for (int b = 0; b < 19; b++) begin
      if (in_value[b]) begin
        exponent = 5'(b);
      end
    end
    mantissa = in_value << (5'd18 - exponent);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      exponent_q <= exponent;
      index_q <= mantissa[17:11];
    end
  end

  // look up the fraction
  always_comb begin
    case (index_q)
      7'd0: fraction = 8'd1;
      7'd1: fraction = 8'd4;
      7'd2: fraction = 8'd7;
      7'd3: fraction = 8'd10;
      7'd4: fraction = 8'd13;
      7'd5: fraction = 8'd16;
      7'd6: fraction = 8'd18;
      7'd7: fraction = 8'd21;
      7'd8: fraction = 8'd24;
      7'd9: fraction = 8'd26;
      7'd10: fraction = 8'd29;
      7'd11: fraction = 8'd32;
      7'd12: fraction = 8'd34;
      7'd13: fraction = 8'd37;
      7'd14: fraction = 8'd40;
      7'd15: fraction = 8'd42;
      7'd16: fraction = 8'd45;
      7'd17: fraction = 8'd47;
      7'd18: fraction = 8'd50;
      7'd19: fraction = 8'd52;
      7'd20: fraction = 8'd55;
      7'd21: fraction = 8'd57;
      7'd22: fraction = 8'd60;
      7'd23: fraction = 8'd62;
      7'd24: fraction = 8'd65;
      7'd25: fraction = 8'd67;
      7'd26: fraction = 8'd69;
      7'd27: fraction = 8'd72;
      7'd28: fraction = 8'd74;
      7'd29: fraction = 8'd77;
      7'd30: fraction = 8'd79;
      7'd31: fraction = 8'd81;
      7'd32: fraction = 8'd84;
      7'd33: fraction = 8'd86;
      7'd34: fraction = 8'd88;
      7'd35: fraction = 8'd90;
      7'd36: fraction = 8'd93;
      7'd37: fraction = 8'd95;
      7'd38: fraction = 8'd97;
      7'd39: fraction = 8'd99;
      7'd40: fraction = 8'd102;
      7'd41: fraction = 8'd104;
      7'd42: fraction = 8'd106;
      7'd43: fraction = 8'd108;
      7'd44: fraction = 8'd110;
      7'd45: fraction = 8'd112;
      7'd46: fraction = 8'd114;
      7'd47: fraction = 8'd117;
      7'd48: fraction = 8'd119;
      7'd49: fraction = 8'd121;
      7'd50: fraction = 8'd123;
      7'd51: fraction = 8'd125;
      7'd52: fraction = 8'd127;
      7'd53: fraction = 8'd129;
      7'd54: fraction = 8'd131;
      7'd55: fraction = 8'd133;
      7'd56: fraction = 8'd135;
      7'd57: fraction = 8'd137;
      7'd58: fraction = 8'd139;
      7'd59: fraction = 8'd141;
      7'd60: fraction = 8'd143;
      7'd61: fraction = 8'd145;
      7'd62: fraction = 8'd147;
      7'd63: fraction = 8'd149;
      7'd64: fraction = 8'd151;
      7'd65: fraction = 8'd153;
      7'd66: fraction = 8'd155;
      7'd67: fraction = 8'd156;
      7'd68: fraction = 8'd158;
      7'd69: fraction = 8'd160;
      7'd70: fraction = 8'd162;
      7'd71: fraction = 8'd164;
      7'd72: fraction = 8'd166;
      7'd73: fraction = 8'd168;
      7'd74: fraction = 8'd169;
      7'd75: fraction = 8'd171;
      7'd76: fraction = 8'd173;
      7'd77: fraction = 8'd175;
      7'd78: fraction = 8'd177;
      7'd79: fraction = 8'd178;
      7'd80: fraction = 8'd180;
      7'd81: fraction = 8'd182;
      7'd82: fraction = 8'd184;
      7'd83: fraction = 8'd185;
      7'd84: fraction = 8'd187;
      7'd85: fraction = 8'd189;
      7'd86: fraction = 8'd191;
      7'd87: fraction = 8'd192;
      7'd88: fraction = 8'd194;
      7'd89: fraction = 8'd196;
      7'd90: fraction = 8'd198;
      7'd91: fraction = 8'd199;
      7'd92: fraction = 8'd201;
      7'd93: fraction = 8'd203;
      7'd94: fraction = 8'd204;
      7'd95: fraction = 8'd206;
      7'd96: fraction = 8'd208;
      7'd97: fraction = 8'd209;
      7'd98: fraction = 8'd211;
      7'd99: fraction = 8'd212;
      7'd100: fraction = 8'd214;
      7'd101: fraction = 8'd216;
      7'd102: fraction = 8'd217;
      7'd103: fraction = 8'd219;
      7'd104: fraction = 8'd220;
      7'd105: fraction = 8'd222;
      7'd106: fraction = 8'd224;
      7'd107: fraction = 8'd225;
      7'd108: fraction = 8'd227;
      7'd109: fraction = 8'd228;
      7'd110: fraction = 8'd230;
      7'd111: fraction = 8'd231;
      7'd112: fraction = 8'd233;
      7'd113: fraction = 8'd234;
      7'd114: fraction = 8'd236;
      7'd115: fraction = 8'd238;
      7'd116: fraction = 8'd239;
      7'd117: fraction = 8'd241;
      7'd118: fraction = 8'd242;
      7'd119: fraction = 8'd244;
      7'd120: fraction = 8'd245;
      7'd121: fraction = 8'd247;
      7'd122: fraction = 8'd248;
      7'd123: fraction = 8'd249;
      7'd124: fraction = 8'd251;
      7'd125: fraction = 8'd252;
      7'd126: fraction = 8'd254;
      7'd127: fraction = 8'd255;
      default: fraction = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage) begin
      out_log <= {exponent_q, fraction};
    end
  end

endmodule
