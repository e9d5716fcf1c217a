// Small block with a gated counter bank and one free-running register

module tpmi (core_clk, scan_en, run, busy);
  input core_clk;
  input scan_en;
  input run;
  output busy;

  wire gated_clk;
  wire run_q;
  wire run_n;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire q6;
  wire q7;

  SDFHx1_ASAP7_75t_L \run_q$_DFF_P_  (.CLK(core_clk), .D(run), .SE(scan_en), .SI(1'b0), .QN(run_n));
  INVx1_ASAP7_75t_L run_inv (.A(run_n), .Y(run_q));
  ICGx1_ASAP7_75t_L gate (.CLK(core_clk), .ENA(run_q), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L \bank[0]$_DFF_P_  (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(1'b0), .QN(q0));
  SDFHx1_ASAP7_75t_L \bank[1]$_DFF_P_  (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(1'b0), .QN(q1));
  SDFHx1_ASAP7_75t_L \bank[2]$_DFF_P_  (.CLK(gated_clk), .D(q2), .SE(scan_en), .SI(1'b0), .QN(q2));
  SDFHx1_ASAP7_75t_L \bank[3]$_DFF_P_  (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(1'b0), .QN(q3));
  SDFHx1_ASAP7_75t_L \bank[4]$_DFF_P_  (.CLK(gated_clk), .D(q4), .SE(scan_en), .SI(1'b0), .QN(q4));
  SDFHx1_ASAP7_75t_L \bank[5]$_DFF_P_  (.CLK(gated_clk), .D(q5), .SE(scan_en), .SI(1'b0), .QN(q5));
  SDFHx1_ASAP7_75t_L \bank[6]$_DFF_P_  (.CLK(gated_clk), .D(q6), .SE(scan_en), .SI(1'b0), .QN(q6));
  SDFHx1_ASAP7_75t_L \bank[7]$_DFF_P_  (.CLK(gated_clk), .D(q7), .SE(scan_en), .SI(1'b0), .QN(q7));
  BUFx2_ASAP7_75t_L busy_buf (.A(q7), .Y(busy));
endmodule
