// Unused entries of the projection's candidates

module miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         g_valid,
  input  logic [107:0] g_diag,
  input  logic [161:0] g_off_re,
  input  logic [161:0] g_off_im,
  input  logic [38:0]  g_ctx,
  input  logic [1:0]   cand_ready
);

  logic         g_ready;
  logic [1:0]   cand_valid;
  logic [5:0]   cand_index;
  logic [1:0]   cand_rank_m1;
  logic [1:0]   cand_scale;
  logic [123:0] cand_diag;
  logic [185:0] cand_off_re;
  logic [185:0] cand_off_im;
  logic [38:0]  cand_ctx;

  formal_unit unit (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .g_valid(g_valid), .g_ready(g_ready), .g_diag(g_diag), .g_off_re(g_off_re), .g_off_im(g_off_im),
    .g_ctx(g_ctx), .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_index(cand_index),
    .cand_rank_m1(cand_rank_m1), .cand_scale(cand_scale), .cand_diag(cand_diag),
    .cand_off_re(cand_off_re), .cand_off_im(cand_off_im), .cand_ctx(cand_ctx)
  );

  // hold the power-up reset for two cycles, then check
  logic [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  // Entry (4,1), the third of cand_off, is zero in every offered candidate
  // of rank 1 to 3 (assumption Z of eng_lane_zero).
  always @* begin
    if (cycle != 2'd2) assume (rst);
    else if (cand_valid != 2'b00 && cand_rank_m1 != 2'd3) begin
      assert (cand_off_re[92:62] == 31'd0);
      assert (cand_off_im[92:62] == 31'd0);
    end
  end

  // reach a candidate of rank 1 to 3, and one of rank 4 with entry (4,1) set
  always @* begin
    if (cycle == 2'd2) begin
      cover (cand_valid != 2'b00 && cand_rank_m1 != 2'd3);
      cover (cand_valid != 2'b00 && cand_rank_m1 == 2'd3 && cand_off_re[92:62] != 31'd0);
    end
  end

endmodule
