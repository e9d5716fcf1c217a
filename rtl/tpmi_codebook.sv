// Uplink codebook ROM

module tpmi_codebook (
  input  logic [5:0]  index,
  output logic [1:0]  rank_m1,
  output logic [1:0]  scale,
  output logic [47:0] matrix
);

  // entry codes (bit 0 nonzero, bit 1 negative, bit 2 imaginary)
  localparam logic [2:0] ZR = 3'b000;
  localparam logic [2:0] P1 = 3'b001;
  localparam logic [2:0] M1 = 3'b011;
  localparam logic [2:0] PJ = 3'b101;
  localparam logic [2:0] MJ = 3'b111;

  // scale codes for s = 4, 8, 12, 16
  localparam logic [1:0] S4 = 2'd0;
  localparam logic [1:0] S8 = 2'd1;
  localparam logic [1:0] S12 = 2'd2;
  localparam logic [1:0] S16 = 2'd3;

  logic [51:0] entry;

  // Precoders of 3GPP TS 38.211, clause 6.3.1.5, Tables 6.3.1.5-3, -5, -6
  // and -7 (four antenna ports, transform precoding disabled), without the
  // normalization. Each line holds the rank minus 1, the scale code and V row
  // by row (antenna port 0 first), four columns a row, unused columns zero.
  always_comb begin
    case (index)
      6'd0: entry = {2'd0, S4, P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd1: entry = {2'd0, S4, ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd2: entry = {2'd0, S4, ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd3: entry = {2'd0, S4, ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR};
      6'd4: entry = {2'd0, S4, P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd5: entry = {2'd0, S4, P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd6: entry = {2'd0, S4, P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd7: entry = {2'd0, S4, P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd8: entry = {2'd0, S4, ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR};
      6'd9: entry = {2'd0, S4, ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  M1, ZR, ZR, ZR};
      6'd10: entry = {2'd0, S4, ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  PJ, ZR, ZR, ZR};
      6'd11: entry = {2'd0, S4, ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  MJ, ZR, ZR, ZR};
      6'd12: entry = {2'd0, S4, P1, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  P1, ZR, ZR, ZR};
      6'd13: entry = {2'd0, S4, P1, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  PJ, ZR, ZR, ZR};
      6'd14: entry = {2'd0, S4, P1, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  M1, ZR, ZR, ZR};
      6'd15: entry = {2'd0, S4, P1, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  MJ, ZR, ZR, ZR};
      6'd16: entry = {2'd0, S4, P1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR};
      6'd17: entry = {2'd0, S4, P1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  M1, ZR, ZR, ZR};
      6'd18: entry = {2'd0, S4, P1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR};
      6'd19: entry = {2'd0, S4, P1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  P1, ZR, ZR, ZR};
      6'd20: entry = {2'd0, S4, P1, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  M1, ZR, ZR, ZR};
      6'd21: entry = {2'd0, S4, P1, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  MJ, ZR, ZR, ZR};
      6'd22: entry = {2'd0, S4, P1, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  P1, ZR, ZR, ZR};
      6'd23: entry = {2'd0, S4, P1, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  PJ, ZR, ZR, ZR};
      6'd24: entry = {2'd0, S4, P1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR};
      6'd25: entry = {2'd0, S4, P1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  PJ, ZR, ZR, ZR,  P1, ZR, ZR, ZR};
      6'd26: entry = {2'd0, S4, P1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  M1, ZR, ZR, ZR,  PJ, ZR, ZR, ZR};
      6'd27: entry = {2'd0, S4, P1, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  MJ, ZR, ZR, ZR,  M1, ZR, ZR, ZR};
      6'd28: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd29: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd30: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, P1, ZR, ZR};
      6'd31: entry = {2'd1, S4, ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  ZR, ZR, ZR, ZR};
      6'd32: entry = {2'd1, S4, ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  ZR, P1, ZR, ZR};
      6'd33: entry = {2'd1, S4, ZR, ZR, ZR, ZR,  ZR, ZR, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR};
      6'd34: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, MJ, ZR, ZR};
      6'd35: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, PJ, ZR, ZR};
      6'd36: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  MJ, ZR, ZR, ZR,  ZR, P1, ZR, ZR};
      6'd37: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  MJ, ZR, ZR, ZR,  ZR, M1, ZR, ZR};
      6'd38: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  M1, ZR, ZR, ZR,  ZR, MJ, ZR, ZR};
      6'd39: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  M1, ZR, ZR, ZR,  ZR, PJ, ZR, ZR};
      6'd40: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  PJ, ZR, ZR, ZR,  ZR, P1, ZR, ZR};
      6'd41: entry = {2'd1, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  PJ, ZR, ZR, ZR,  ZR, M1, ZR, ZR};
      6'd42: entry = {2'd1, S8, P1, P1, ZR, ZR,  P1, P1, ZR, ZR,  P1, M1, ZR, ZR,  P1, M1, ZR, ZR};
      6'd43: entry = {2'd1, S8, P1, P1, ZR, ZR,  P1, P1, ZR, ZR,  PJ, MJ, ZR, ZR,  PJ, MJ, ZR, ZR};
      6'd44: entry = {2'd1, S8, P1, P1, ZR, ZR,  PJ, PJ, ZR, ZR,  P1, M1, ZR, ZR,  PJ, MJ, ZR, ZR};
      6'd45: entry = {2'd1, S8, P1, P1, ZR, ZR,  PJ, PJ, ZR, ZR,  PJ, MJ, ZR, ZR,  M1, P1, ZR, ZR};
      6'd46: entry = {2'd1, S8, P1, P1, ZR, ZR,  M1, M1, ZR, ZR,  P1, M1, ZR, ZR,  M1, P1, ZR, ZR};
      6'd47: entry = {2'd1, S8, P1, P1, ZR, ZR,  M1, M1, ZR, ZR,  PJ, MJ, ZR, ZR,  MJ, PJ, ZR, ZR};
      6'd48: entry = {2'd1, S8, P1, P1, ZR, ZR,  MJ, MJ, ZR, ZR,  P1, M1, ZR, ZR,  MJ, PJ, ZR, ZR};
      6'd49: entry = {2'd1, S8, P1, P1, ZR, ZR,  MJ, MJ, ZR, ZR,  PJ, MJ, ZR, ZR,  P1, M1, ZR, ZR};
      6'd50: entry = {2'd2, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  ZR, ZR, P1, ZR,  ZR, ZR, ZR, ZR};
      6'd51: entry = {2'd2, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  P1, ZR, ZR, ZR,  ZR, ZR, P1, ZR};
      6'd52: entry = {2'd2, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  M1, ZR, ZR, ZR,  ZR, ZR, P1, ZR};
      6'd53: entry = {2'd2, S12, P1, P1, P1, ZR,  P1, M1, P1, ZR,  P1, P1, M1, ZR,  P1, M1, M1, ZR};
      6'd54: entry = {2'd2, S12, P1, P1, P1, ZR,  P1, M1, P1, ZR,  PJ, PJ, MJ, ZR,  PJ, MJ, MJ, ZR};
      6'd55: entry = {2'd2, S12, P1, P1, P1, ZR,  M1, P1, M1, ZR,  P1, P1, M1, ZR,  M1, P1, P1, ZR};
      6'd56: entry = {2'd2, S12, P1, P1, P1, ZR,  M1, P1, M1, ZR,  PJ, PJ, MJ, ZR,  MJ, PJ, PJ, ZR};
      6'd57: entry = {2'd3, S4, P1, ZR, ZR, ZR,  ZR, P1, ZR, ZR,  ZR, ZR, P1, ZR,  ZR, ZR, ZR, P1};
      6'd58: entry = {2'd3, S8, P1, P1, ZR, ZR,  ZR, ZR, P1, P1,  P1, M1, ZR, ZR,  ZR, ZR, P1, M1};
      6'd59: entry = {2'd3, S8, P1, P1, ZR, ZR,  ZR, ZR, P1, P1,  PJ, MJ, ZR, ZR,  ZR, ZR, PJ, MJ};
      6'd60: entry = {2'd3, S16, P1, P1, P1, P1,  P1, M1, P1, M1,  P1, P1, M1, M1,  P1, M1, M1, P1};
      6'd61: entry = {2'd3, S16, P1, P1, P1, P1,  P1, M1, P1, M1,  PJ, PJ, MJ, MJ,  PJ, MJ, MJ, PJ};
      default: entry = '0;
    endcase
  end

  assign rank_m1 = entry[51:50];
  assign scale = entry[49:48];
  assign matrix = entry[47:0];

endmodule
