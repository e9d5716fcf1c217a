// Projection and engines as wired in tpmi

module tpmi_dispatch
  import tpmi_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               g_valid,
  output logic               g_ready,
  input  logic [4*G_W-1:0]   g_diag,
  input  logic [6*G_W-1:0]   g_off_re,
  input  logic [6*G_W-1:0]   g_off_im,
  input  ctx_t               g_ctx,
  output logic [N_ENG-1:0]   cand_valid,
  output logic [1:0]         cand_rank_m1,
  output logic [N_ENG-1:0]   res_valid
);

  logic [N_ENG-1:0] cand_ready;
  logic [5:0]       cand_index;
  logic [1:0]       cand_scale;
  logic [4*A_W-1:0] cand_diag;
  logic [6*A_W-1:0] cand_off_re;
  logic [6*A_W-1:0] cand_off_im;
  ctx_t             cand_ctx;

  tpmi_proj u_proj (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .g_valid(g_valid),
    .g_ready(g_ready),
    .g_diag(g_diag),
    .g_off_re(g_off_re),
    .g_off_im(g_off_im),
    .g_ctx(g_ctx),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_index(cand_index),
    .cand_rank_m1(cand_rank_m1),
    .cand_scale(cand_scale),
    .cand_diag(cand_diag),
    .cand_off_re(cand_off_re),
    .cand_off_im(cand_off_im),
    .cand_ctx(cand_ctx)
  );

  for (genvar i = 0; i < N_ENG; i++) begin : u_eng
    tpmi_eng u_eng (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(cand_valid[i]),
      .in_ready(cand_ready[i]),
      .in_index(cand_index),
      .in_rank_m1(cand_rank_m1),
      .in_scale(cand_scale),
      .in_diag(cand_diag),
      .in_off_re(cand_off_re),
      .in_off_im(cand_off_im),
      .in_ctx(cand_ctx),
      .res_valid(res_valid[i]),
      .res_index(),
      .res_score(),
      .res_ctx()
    );
  end

endmodule
