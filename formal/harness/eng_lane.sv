// Lane 1 products of an engine without entry (4,1)

module miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [5:0]   in_index,
  input  logic [1:0]   in_rank_m1,
  input  logic [1:0]   in_scale,
  input  logic [123:0] in_diag,
  input  logic [185:0] in_off_re,
  input  logic [185:0] in_off_im,
  input  logic [38:0]  in_ctx
);

  logic         in_ready;
  logic         res_valid;
  logic [5:0]   res_index;
  logic [14:0]  res_score;
  logic [38:0]  res_ctx;
  logic [4:0]   schur_subtract;
  logic [4:0]   schur_low;
  logic [199:0] schur_product;

  formal_unit unit (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .in_valid(in_valid), .in_ready(in_ready), .in_index(in_index), .in_rank_m1(in_rank_m1),
    .in_scale(in_scale), .in_diag(in_diag), .in_off_re(in_off_re), .in_off_im(in_off_im), .in_ctx(in_ctx),
    .res_valid(res_valid), .res_index(res_index), .res_score(res_score), .res_ctx(res_ctx),
    .schur_subtract(schur_subtract), .schur_low(schur_low), .schur_product(schur_product)
  );

  // hold the power-up reset for two cycles, then check
  logic [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) cycle <= cycle + 2'd1;
  end

  // Offered candidates have entry (4,1) zero (assumption Z, which engine 1
  // has by eng_dispatch and proj_zero_entry). Then lane 1 never takes the
  // complement of a product with bit 30 set.
  always @* begin
    if (in_valid) begin
      assume (in_off_re[92:62] == 31'd0);
      assume (in_off_im[92:62] == 31'd0);
    end
    if (cycle != 2'd2) assume (rst);
    else if (schur_subtract[1] && schur_low[1]) assert (!schur_product[70]);
  end

endmodule
