// Candidate issue order

module tpmi_proj_order (
  input  logic [5:0] position,
  output logic [5:0] index,
  output logic [1:0] rank_m1
);

  logic [7:0] entry;

  // The order mixes the ranks so that a rank-3 or rank-4 candidate, which
  // takes 6 or 10 entry cycles, is followed by rank-1 candidates the engines
  // can take meanwhile. Positions 0 to 11 hold the non-coherent subset and
  // 0 to 31 the partial one, so every subset is a prefix.
  always_comb begin
    case (position)
      6'd0: entry = {2'd0, 6'd0};
      6'd1: entry = {2'd0, 6'd1};
      6'd2: entry = {2'd1, 6'd28};
      6'd3: entry = {2'd1, 6'd29};
      6'd4: entry = {2'd1, 6'd30};
      6'd5: entry = {2'd1, 6'd31};
      6'd6: entry = {2'd2, 6'd50};
      6'd7: entry = {2'd0, 6'd2};
      6'd8: entry = {2'd1, 6'd32};
      6'd9: entry = {2'd1, 6'd33};
      6'd10: entry = {2'd0, 6'd3};
      6'd11: entry = {2'd3, 6'd57};

      6'd12: entry = {2'd0, 6'd4};
      6'd13: entry = {2'd0, 6'd5};
      6'd14: entry = {2'd2, 6'd51};
      6'd15: entry = {2'd1, 6'd34};
      6'd16: entry = {2'd1, 6'd35};
      6'd17: entry = {2'd0, 6'd6};
      6'd18: entry = {2'd1, 6'd36};
      6'd19: entry = {2'd1, 6'd37};
      6'd20: entry = {2'd1, 6'd38};
      6'd21: entry = {2'd2, 6'd52};
      6'd22: entry = {2'd0, 6'd7};
      6'd23: entry = {2'd0, 6'd8};
      6'd24: entry = {2'd3, 6'd58};
      6'd25: entry = {2'd0, 6'd9};
      6'd26: entry = {2'd1, 6'd39};
      6'd27: entry = {2'd1, 6'd40};
      6'd28: entry = {2'd0, 6'd10};
      6'd29: entry = {2'd1, 6'd41};
      6'd30: entry = {2'd0, 6'd11};
      6'd31: entry = {2'd3, 6'd59};

      6'd32: entry = {2'd0, 6'd12};
      6'd33: entry = {2'd0, 6'd13};
      6'd34: entry = {2'd3, 6'd60};
      6'd35: entry = {2'd0, 6'd14};
      6'd36: entry = {2'd1, 6'd42};
      6'd37: entry = {2'd1, 6'd43};
      6'd38: entry = {2'd0, 6'd15};
      6'd39: entry = {2'd3, 6'd61};
      6'd40: entry = {2'd0, 6'd16};
      6'd41: entry = {2'd1, 6'd44};
      6'd42: entry = {2'd0, 6'd17};
      6'd43: entry = {2'd0, 6'd18};
      6'd44: entry = {2'd2, 6'd53};
      6'd45: entry = {2'd0, 6'd19};
      6'd46: entry = {2'd2, 6'd54};
      6'd47: entry = {2'd0, 6'd20};
      6'd48: entry = {2'd2, 6'd55};
      6'd49: entry = {2'd1, 6'd45};
      6'd50: entry = {2'd1, 6'd46};
      6'd51: entry = {2'd0, 6'd21};
      6'd52: entry = {2'd0, 6'd22};
      6'd53: entry = {2'd0, 6'd23};
      6'd54: entry = {2'd0, 6'd24};
      6'd55: entry = {2'd0, 6'd25};
      6'd56: entry = {2'd1, 6'd47};
      6'd57: entry = {2'd1, 6'd48};
      6'd58: entry = {2'd2, 6'd56};
      6'd59: entry = {2'd0, 6'd26};
      6'd60: entry = {2'd1, 6'd49};
      6'd61: entry = {2'd0, 6'd27};
      default: entry = '0;
    endcase
  end

  assign rank_m1 = entry[7:6];
  assign index = entry[5:0];

endmodule
