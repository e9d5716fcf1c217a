// Small block with a buffered clock tree, a clock gate and an SRAM

module tpmi (core_clk, axi_clk, scan_en, in_a, in_enable, out_y, axi_in, axi_out);
  input core_clk;
  input axi_clk;
  input scan_en;
  input in_a;
  input in_enable;
  output out_y;
  input axi_in;
  output axi_out;

  wire clk_root;
  wire clk_left;
  wire clk_left_2;
  wire clk_left_3;
  wire clk_right;
  wire clk_gated;
  wire a_q;
  wire a_n;
  wire b_q;
  wire enable_q;
  wire g_q;
  wire axi_q;

  BUFx4_ASAP7_75t_L clkbuf_root (.A(core_clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L clkbuf_left (.A(clk_root), .Y(clk_left));
  BUFx2_ASAP7_75t_L clkbuf_left_2 (.A(clk_left), .Y(clk_left_2));
  BUFx2_ASAP7_75t_L clkbuf_left_3 (.A(clk_left_2), .Y(clk_left_3));
  BUFx2_ASAP7_75t_L clkbuf_right (.A(clk_root), .Y(clk_right));
  ICGx1_ASAP7_75t_L gate (.CLK(clk_right), .ENA(enable_q), .SE(scan_en), .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_L \flop_a$_DFF_P_  (.CLK(clk_left_3), .D(in_a), .SE(scan_en), .SI(1'b0), .QN(a_q));
  INVx1_ASAP7_75t_L inv_a (.A(a_q), .Y(a_n));
  SDFHx1_ASAP7_75t_L \flop_b$_DFF_P_  (.CLK(clk_left_3), .D(a_n), .SE(scan_en), .SI(1'b0), .QN(b_q));
  SDFHx1_ASAP7_75t_L \flop_enable$_DFF_P_  (.CLK(clk_right), .D(in_enable), .SE(scan_en), .SI(1'b0), .QN(enable_q));
  SDFHx1_ASAP7_75t_L \flop_g$_DFF_P_  (.CLK(clk_gated), .D(b_q), .SE(scan_en), .SI(1'b0), .QN(g_q));
  BUFx2_ASAP7_75t_L out_buf (.A(g_q), .Y(out_y));
  fakeram_256x128 sram (.clk(clk_right), .ce_in(1'b0), .we_in(1'b0));
  SDFHx1_ASAP7_75t_L \flop_axi$_DFF_P_  (.CLK(axi_clk), .D(axi_in), .SE(scan_en), .SI(1'b0), .QN(axi_q));
  BUFx2_ASAP7_75t_L axi_buf (.A(axi_q), .Y(axi_out));
endmodule
