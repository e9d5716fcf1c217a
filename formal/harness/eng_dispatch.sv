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
  logic [1:0] cand_valid;
  logic [1:0] cand_rank_m1;
  logic [1:0] res_valid;

  formal_unit unit (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .g_valid(g_valid), .g_ready(g_ready), .g_diag(g_diag), .g_off_re(g_off_re), .g_off_im(g_off_im),
    .g_ctx(g_ctx), .cand_valid(cand_valid), .cand_rank_m1(cand_rank_m1), .res_valid(res_valid)
  );

  // hold the power-up reset for two cycles, then check
  logic [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  // check that engine 1 is never offered a rank-4 candidate
  always @* begin
    if (cycle != 2'd2) assume (rst);
    else assert (!(cand_valid[1] && cand_rank_m1 == 2'd3));
  end

endmodule
