// Small block with an SRAM between two banks of flops

module tpmi (core_clk, scan_en, in_a, in_b, out_y);
  input core_clk;
  input scan_en;
  input in_a;
  input in_b;
  output out_y;

  wire clk_root;
  wire clk_flops_1;
  wire clk_flops_2;
  wire clk_flops_3;
  wire clk_flops;
  wire clk_macro;
  wire addr_q;
  wire addr_late;
  wire data_q;
  wire data_late;
  wire enable_q;
  wire enable_late;
  wire [127:0] read_data;
  wire read_q;

  BUFx4_ASAP7_75t_L clkbuf_root (.A(core_clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L clkbuf_flops_1 (.A(clk_root), .Y(clk_flops_1));
  BUFx2_ASAP7_75t_L clkbuf_flops_2 (.A(clk_flops_1), .Y(clk_flops_2));
  BUFx2_ASAP7_75t_L clkbuf_flops_3 (.A(clk_flops_2), .Y(clk_flops_3));
  BUFx2_ASAP7_75t_L clkbuf_flops (.A(clk_flops_3), .Y(clk_flops));
  ICGx1_ASAP7_75t_L gate_macro (.CLK(clk_root), .ENA(enable_q), .SE(scan_en), .GCLK(clk_macro));
  SDFHx1_ASAP7_75t_L flop_addr (.CLK(clk_flops), .D(in_a), .SE(scan_en), .SI(1'b0), .QN(addr_q));
  HB4xp67_ASAP7_75t_L hold_addr (.A(addr_q), .Y(addr_late));
  SDFHx1_ASAP7_75t_L flop_data (.CLK(clk_flops), .D(in_b), .SE(scan_en), .SI(1'b0), .QN(data_q));
  HB4xp67_ASAP7_75t_L hold_data (.A(data_q), .Y(data_late));
  SDFHx1_ASAP7_75t_L flop_enable (.CLK(clk_flops), .D(in_a), .SE(scan_en), .SI(1'b0), .QN(enable_q));
  HB4xp67_ASAP7_75t_L hold_enable (.A(enable_q), .Y(enable_late));
  fakeram_256x128 sram (.clk(clk_macro), .ce_in(enable_late), .we_in(enable_late), .addr_in({7'b0000000, addr_late}),
    .wd_in({127'b0, data_late}), .rd_out(read_data));
  SDFHx1_ASAP7_75t_L flop_read (.CLK(clk_flops), .D(read_data[0]), .SE(scan_en), .SI(1'b0), .QN(read_q));
  BUFx2_ASAP7_75t_L out_buf (.A(read_q), .Y(out_y));
endmodule
