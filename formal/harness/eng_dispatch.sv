// Engine dispatch of rank-4 candidates

module miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         g_valid,
  input  logic [107:0] g_diag,
  input  logic [161:0] g_off_re,
  input  logic [161:0] g_off_im,
  input  logic [38:0]  g_ctx
);

  logic       g_ready;
  logic [1:0] res_valid;
  logic       offered;
  logic [1:0] offered_rank_m1;

  // Engine 1's own inputs are probed, so that the check follows the wiring
  // that the harness takes from tpmi.sv.
  formal_unit unit (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .g_valid(g_valid), .g_ready(g_ready), .g_diag(g_diag), .g_off_re(g_off_re), .g_off_im(g_off_im),
    .g_ctx(g_ctx), .res_valid(res_valid),
    .\u_eng[1].u_eng.in_valid (offered), .\u_eng[1].u_eng.in_rank_m1 (offered_rank_m1)
  );

  // hold the power-up reset for two cycles, then check
  logic [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  // check that engine 1 is never offered a rank-4 candidate
  always @* begin
    if (cycle != 2'd2) assume (rst);
    else assert (!(offered && offered_rank_m1 == 2'd3));
  end

endmodule
