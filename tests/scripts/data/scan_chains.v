// Scan chains of eight small lengths

module tpmi (core_clk, axi_clk, core_rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input axi_clk;
  input core_rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire chain0_q0;
  SDFHx1_ASAP7_75t_L \chain0.flop[0]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  wire chain0_q1;
  SDFHx1_ASAP7_75t_L \chain0.flop[1]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  wire chain0_q2;
  SDFHx1_ASAP7_75t_L \chain0.flop[2]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  assign scan_out[0] = chain0_q2;

  wire chain1_q0;
  SDFHx1_ASAP7_75t_L \chain1.flop[0]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  wire chain1_q1;
  SDFHx1_ASAP7_75t_L \chain1.flop[1]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  wire chain1_q2;
  SDFHx1_ASAP7_75t_L \chain1.flop[2]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  wire chain1_q3;
  SDFHx1_ASAP7_75t_L \chain1.flop[3]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain1_q2), .QN(chain1_q3));
  assign scan_out[1] = chain1_q3;

  wire chain2_q0;
  SDFHx1_ASAP7_75t_L \chain2.flop[0]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  wire chain2_q1;
  SDFHx1_ASAP7_75t_L \chain2.flop[1]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  wire chain2_q2;
  SDFHx1_ASAP7_75t_L \chain2.flop[2]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  assign scan_out[2] = chain2_q2;

  wire chain3_q0;
  SDFHx1_ASAP7_75t_L \chain3.flop[0]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  wire chain3_q1;
  SDFHx1_ASAP7_75t_L \chain3.flop[1]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  wire chain3_q2;
  SDFHx1_ASAP7_75t_L \chain3.flop[2]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  wire chain3_q3;
  SDFHx1_ASAP7_75t_L \chain3.flop[3]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain3_q2), .QN(chain3_q3));
  assign scan_out[3] = chain3_q3;

  wire chain4_q0;
  SDFHx1_ASAP7_75t_L \chain4.flop[0]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  wire chain4_q1;
  SDFHx1_ASAP7_75t_L \chain4.flop[1]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  wire chain4_q2;
  SDFHx1_ASAP7_75t_L \chain4.flop[2]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  assign scan_out[4] = chain4_q2;

  wire chain5_q0;
  SDFHx1_ASAP7_75t_L \chain5.flop[0]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  wire chain5_q1;
  SDFHx1_ASAP7_75t_L \chain5.flop[1]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  wire chain5_q2;
  SDFHx1_ASAP7_75t_L \chain5.flop[2]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  wire chain5_q3;
  SDFHx1_ASAP7_75t_L \chain5.flop[3]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain5_q2), .QN(chain5_q3));
  assign scan_out[5] = chain5_q3;

  wire chain6_q0;
  SDFHx1_ASAP7_75t_L \chain6.flop[0]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  wire chain6_q1;
  SDFHx1_ASAP7_75t_L \chain6.flop[1]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  wire chain6_q2;
  SDFHx1_ASAP7_75t_L \chain6.flop[2]  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  assign scan_out[6] = chain6_q2;

  wire chain7_q0;
  SDFHx1_ASAP7_75t_L \chain7.flop[0]  (.CLK(axi_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  wire chain7_q1;
  SDFHx1_ASAP7_75t_L \chain7.flop[1]  (.CLK(axi_clk), .D(core_rst_n), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  assign scan_out[7] = chain7_q1;
endmodule
