// Shape of the next run

module tpmi_est_shape (
  input  logic              clk,

  // sop in the first input stage
  input  logic              first_valid,
  input  logic              first_sop,
  input  logic [3:0]        first_user,
  input  logic [1:0]        first_rxport,

  // sop in the second input stage
  input  logic              second_valid,
  input  logic              second_sop,
  input  logic [3:0]        second_user,
  input  logic [1:0]        second_rxport,

  // live registers of each user
  input  logic [16*11-1:0]  cfg_zc_root,
  input  logic [16*11-1:0]  cfg_zc_len,
  input  logic [16*24-1:0]  cfg_zc_recip,
  input  logic [16*4-1:0]   cfg_ncs,
  input  logic [15:0]       cfg_comb4,
  input  logic [16*4-1:0]   cfg_groups_m1,
  input  logic [16*8-1:0]   cfg_res_per_group,
  input  logic [16*24-1:0]  cfg_noise,
  input  logic [16*2-1:0]   cfg_coherence,

  // captured shape of first_user
  input  logic [10:0]       table_root,
  input  logic [10:0]       table_length,
  input  logic [23:0]       table_recip,
  input  logic [3:0]        table_ncs,
  input  logic              table_comb4,
  input  logic [3:0]        table_groups_m1,
  input  logic [7:0]        table_res_per_group,

  // shape for the sop in the second stage
  output logic [10:0]       root,
  output logic [10:0]       length,
  output logic [23:0]       recip,
  output logic [3:0]        ncs,
  output logic              comb4,
  output logic [3:0]        groups_m1,
  output logic [7:0]        res_per_group,
  output logic [23:0]       noise,
  output logic [1:0]        coherence,

  // where the run stands after its first RE
  output logic              first_last,
  output logic              first_over,
  output logic              first_used,
  output logic [3:0]        after_group,
  output logic [7:0]        after_left,
  output logic              after_last
);

  logic        live;
  logic        ahead;
  logic [7:0]  select_res_per_group;
  logic [3:0]  select_groups_m1;

  // take the live registers at a port-0 sop, and the table otherwise
  // A port-0 sop of the same user one stage ahead writes the table at the
  // coming edge, so the shape that it holds stands in for the entry.
  assign live = first_rxport == 2'd0;
  assign ahead = second_valid && second_sop && second_rxport == 2'd0 && second_user == first_user;

  always_comb begin
    if (live) begin
      select_res_per_group = cfg_res_per_group[first_user*8 +: 8];
      select_groups_m1 = cfg_groups_m1[first_user*4 +: 4];
    end else if (ahead) begin
      select_res_per_group = res_per_group;
      select_groups_m1 = groups_m1;
    end else begin
      select_res_per_group = table_res_per_group;
      select_groups_m1 = table_groups_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && first_sop) begin
      if (live) begin
        root <= cfg_zc_root[first_user*11 +: 11];
        length <= cfg_zc_len[first_user*11 +: 11];
        recip <= cfg_zc_recip[first_user*24 +: 24];
        ncs <= cfg_ncs[first_user*4 +: 4];
        comb4 <= cfg_comb4[first_user];
        noise <= cfg_noise[first_user*24 +: 24];
        coherence <= cfg_coherence[first_user*2 +: 2];
      end else if (!ahead) begin
        root <= table_root;
        length <= table_length;
        recip <= table_recip;
        ncs <= table_ncs;
        comb4 <= table_comb4;
      end
      groups_m1 <= select_groups_m1;
      res_per_group <= select_res_per_group;
    end
  end

  // place the first RE ahead of time
  // It is group 0 with K - 1 REs left in it.
  always_ff @(posedge clk) begin
    if (first_valid && first_sop) begin
      first_last <= select_res_per_group == 8'd1 && select_groups_m1 == 4'd0;
      first_over <= select_res_per_group == 8'd0;
      first_used <= select_groups_m1 != 4'd0 || select_res_per_group >= 8'd4;
      after_group <= select_res_per_group == 8'd1 ? 4'd1 : 4'd0;
      after_left <= select_res_per_group <= 8'd1 ? 8'd0 : select_res_per_group - 8'd2;
      after_last <= (select_res_per_group == 8'd2 && select_groups_m1 == 4'd0) ||
                    (select_res_per_group == 8'd1 && select_groups_m1 == 4'd1);
    end
  end

endmodule
