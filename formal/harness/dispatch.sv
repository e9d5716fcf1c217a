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
  output logic [N_ENG-1:0]   res_valid
);

  // wiring of u_proj and u_eng, taken from tpmi.sv

endmodule
