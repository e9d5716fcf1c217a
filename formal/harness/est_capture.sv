// Estimator capture against the busy users

module miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [2:0]   in_carrier,
  input  logic [3:0]   in_user,
  input  logic [1:0]   in_rxport,
  input  logic [31:0]  in_re,
  input  logic [2:0]   cfg_carrier,
  input  logic [15:0]  cfg_user_en,
  input  logic [175:0] cfg_zc_root,
  input  logic [175:0] cfg_zc_len,
  input  logic [383:0] cfg_zc_recip,
  input  logic [63:0]  cfg_ncs,
  input  logic [15:0]  cfg_comb4,
  input  logic [63:0]  cfg_groups_m1,
  input  logic [127:0] cfg_res_per_group,
  input  logic [383:0] cfg_noise,
  input  logic [31:0]  cfg_coherence,
  input  logic [31:0]  cfg_max_rank,
  input  logic [15:0]  busy_users,
  input  logic [3:0]   param_user
);

  logic       capture;
  logic [3:0] stage_user;

  formal_unit unit (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .in_valid(in_valid), .in_sop(in_sop), .in_eop(in_eop), .in_carrier(in_carrier), .in_user(in_user),
    .in_rxport(in_rxport), .in_re(in_re),
    .cfg_carrier(cfg_carrier), .cfg_user_en(cfg_user_en), .cfg_zc_root(cfg_zc_root), .cfg_zc_len(cfg_zc_len),
    .cfg_zc_recip(cfg_zc_recip), .cfg_ncs(cfg_ncs), .cfg_comb4(cfg_comb4), .cfg_groups_m1(cfg_groups_m1),
    .cfg_res_per_group(cfg_res_per_group), .cfg_noise(cfg_noise), .cfg_coherence(cfg_coherence),
    .cfg_max_rank(cfg_max_rank), .busy_users(busy_users), .param_user(param_user),
    .capture(capture), .stage_user(stage_user)
  );

  // A capture writes the user's limit at the coming edge, and the cycle
  // before it must have shown the user not busy (assumption T of the
  // scheduler miter).
  logic [15:0] busy_before;
  logic        started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    busy_before <= busy_users;
  end

  always @* begin
    if (started && capture) assert (!busy_before[stage_user]);
  end

endmodule
