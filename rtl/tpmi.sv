// Faience-TPMI top

module tpmi
  import tpmi_pkg::*;
(
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        srs_in_valid,
  input  logic        srs_in_sop,
  input  logic        srs_in_eop,
  input  logic [2:0]  srs_in_carrier,
  input  logic [3:0]  srs_in_user,
  input  logic [1:0]  srs_in_rxport,
  input  logic [31:0] srs_in_re,
  output logic        srs_out_valid,
  output logic        srs_out_sop,
  output logic        srs_out_eop,
  output logic [2:0]  srs_out_carrier,
  output logic [3:0]  srs_out_user,
  output logic [1:0]  srs_out_rxport,
  output logic [31:0] srs_out_re,
  input  logic        rpt_in_valid,
  input  logic [63:0] rpt_in_data,
  output logic        rpt_in_ready,
  output logic        rpt_out_valid,
  output logic [63:0] rpt_out_data,
  input  logic        rpt_out_ready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst;
  logic axi_rst;

  // west stage to the estimator
  logic        west_valid;
  logic        west_sop;
  logic        west_eop;
  logic [2:0]  west_carrier;
  logic [3:0]  west_user;
  logic [1:0]  west_rxport;
  logic [31:0] west_re;

  // register file to the core
  logic [2:0]              cfg_carrier;
  logic [N_USERS-1:0]      cfg_user_en;
  logic [N_USERS*11-1:0]   cfg_zc_root;
  logic [N_USERS*11-1:0]   cfg_zc_len;
  logic [N_USERS*24-1:0]   cfg_zc_recip;
  logic [N_USERS*4-1:0]    cfg_ncs;
  logic [N_USERS-1:0]      cfg_comb4;
  logic [N_USERS*4-1:0]    cfg_groups_m1;
  logic [N_USERS*8-1:0]    cfg_res_per_group;
  logic [N_USERS*24-1:0]   cfg_noise;
  logic [N_USERS*2-1:0]    cfg_coherence;

  // counters and status
  logic        clear;
  logic [1:0]  run_drops;
  logic [1:0]  occ_drops;
  logic        report_event;
  logic        status_busy;
  logic [15:0] run_drop_count;
  logic [15:0] occ_drop_count;
  logic [15:0] report_count;
  logic [16:0] status;

  // estimator and scheduler
  logic [N_USERS-1:0] busy_users;
  logic               wr_valid;
  logic [1:0]         wr_rxport;
  logic [7:0]         wr_addr;
  logic [127:0]       wr_data;
  logic               occ_done;
  logic [3:0]         occ_user;
  logic [3:0]         param_user;
  logic [3:0]         param_groups_m1;
  logic [1:0]         param_coherence;
  logic [NOISE_W-1:0] param_noise;
  logic [2:0]         param_carrier;

  // group reads
  logic         rd_valid;
  logic         rd_ready;
  logic [7:0]   rd_addr;
  ctx_t         rd_ctx;
  logic         h_valid;
  logic         h_ready;
  logic [511:0] h_data;
  ctx_t         h_ctx;

  // Gram to projection
  logic             g_valid;
  logic             g_ready;
  logic [4*G_W-1:0] g_diag;
  logic [6*G_W-1:0] g_off_re;
  logic [6*G_W-1:0] g_off_im;
  ctx_t             g_ctx;

  // candidates to the engines
  logic [N_ENG-1:0] cand_valid;
  logic [N_ENG-1:0] cand_ready;
  logic [5:0]       cand_index;
  logic [1:0]       cand_rank_m1;
  logic [1:0]       cand_scale;
  logic [4*A_W-1:0] cand_diag;
  logic [6*A_W-1:0] cand_off_re;
  logic [6*A_W-1:0] cand_off_im;
  ctx_t             cand_ctx;

  // engine results to the scorer
  logic [N_ENG-1:0]         res_valid;
  logic [N_ENG*6-1:0]       res_index;
  logic [N_ENG*SCORE_W-1:0] res_score;
  logic [N_ENG*CTX_W-1:0]   res_ctx;

  // scorer
  logic        loc_valid;
  logic        loc_ready;
  logic [63:0] loc_data;
  logic        done_valid;
  logic        done_bank;
  logic [3:0]  done_user;

  // reset pipelines
  tpmi_reset u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  tpmi_reset u_axi_reset (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .rst(axi_rst)
  );

  // SRS pass-through
  tpmi_srs_chain u_srs_chain (
    .clk(core_clk),
    .rst(core_rst),
    .in_valid(srs_in_valid),
    .in_sop(srs_in_sop),
    .in_eop(srs_in_eop),
    .in_carrier(srs_in_carrier),
    .in_user(srs_in_user),
    .in_rxport(srs_in_rxport),
    .in_re(srs_in_re),
    .west_valid(west_valid),
    .west_sop(west_sop),
    .west_eop(west_eop),
    .west_carrier(west_carrier),
    .west_user(west_user),
    .west_rxport(west_rxport),
    .west_re(west_re),
    .out_valid(srs_out_valid),
    .out_sop(srs_out_sop),
    .out_eop(srs_out_eop),
    .out_carrier(srs_out_carrier),
    .out_user(srs_out_user),
    .out_rxport(srs_out_rxport),
    .out_re(srs_out_re)
  );

  // report chain
  tpmi_rpt_chain u_rpt_chain (
    .clk(core_clk),
    .rst(core_rst),
    .in_valid(rpt_in_valid),
    .in_ready(rpt_in_ready),
    .in_data(rpt_in_data),
    .loc_valid(loc_valid),
    .loc_ready(loc_ready),
    .loc_data(loc_data),
    .out_valid(rpt_out_valid),
    .out_ready(rpt_out_ready),
    .out_data(rpt_out_data)
  );

  // AXI slave and register file
  tpmi_regs u_regs (
    .clk(axi_clk),
    .rst(axi_rst),
    .scan_en(scan_en),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .run_drop_count(run_drop_count),
    .occ_drop_count(occ_drop_count),
    .report_count(report_count),
    .status(status),
    .clear(clear),
    .cfg_carrier(cfg_carrier),
    .cfg_user_en(cfg_user_en),
    .cfg_zc_root(cfg_zc_root),
    .cfg_zc_len(cfg_zc_len),
    .cfg_zc_recip(cfg_zc_recip),
    .cfg_ncs(cfg_ncs),
    .cfg_comb4(cfg_comb4),
    .cfg_groups_m1(cfg_groups_m1),
    .cfg_res_per_group(cfg_res_per_group),
    .cfg_noise(cfg_noise),
    .cfg_coherence(cfg_coherence)
  );

  // core counters and status
  tpmi_counters u_counters (
    .clk(core_clk),
    .rst(core_rst),
    .run_drops(run_drops),
    .occ_drops(occ_drops),
    .report_event(report_event),
    .status_busy(status_busy),
    .busy_users(busy_users),
    .clear(clear),
    .run_drop_count(run_drop_count),
    .occ_drop_count(occ_drop_count),
    .report_count(report_count),
    .status(status)
  );

  // SRS estimator
  tpmi_est u_est (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(west_valid),
    .in_sop(west_sop),
    .in_eop(west_eop),
    .in_carrier(west_carrier),
    .in_user(west_user),
    .in_rxport(west_rxport),
    .in_re(west_re),
    .cfg_carrier(cfg_carrier),
    .cfg_user_en(cfg_user_en),
    .cfg_zc_root(cfg_zc_root),
    .cfg_zc_len(cfg_zc_len),
    .cfg_zc_recip(cfg_zc_recip),
    .cfg_ncs(cfg_ncs),
    .cfg_comb4(cfg_comb4),
    .cfg_groups_m1(cfg_groups_m1),
    .cfg_res_per_group(cfg_res_per_group),
    .cfg_noise(cfg_noise),
    .cfg_coherence(cfg_coherence),
    .busy_users(busy_users),
    .wr_valid(wr_valid),
    .wr_rxport(wr_rxport),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .occ_done(occ_done),
    .occ_user(occ_user),
    .param_user(param_user),
    .param_groups_m1(param_groups_m1),
    .param_coherence(param_coherence),
    .param_noise(param_noise),
    .param_carrier(param_carrier),
    .run_drops(run_drops),
    .occ_drops(occ_drops)
  );

  // scheduler
  tpmi_sched u_sched (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .occ_done(occ_done),
    .occ_user(occ_user),
    .param_user(param_user),
    .param_groups_m1(param_groups_m1),
    .param_coherence(param_coherence),
    .param_noise(param_noise),
    .param_carrier(param_carrier),
    .busy_users(busy_users),
    .status_busy(status_busy),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_ctx(rd_ctx),
    .done_valid(done_valid),
    .done_bank(done_bank),
    .done_user(done_user)
  );

  // channel buffer
  tpmi_chbuf u_chbuf (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_rxport(wr_rxport),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_ctx(rd_ctx),
    .h_valid(h_valid),
    .h_ready(h_ready),
    .h_data(h_data),
    .h_ctx(h_ctx)
  );

  // Gram
  tpmi_gram u_gram (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .h_valid(h_valid),
    .h_ready(h_ready),
    .h_data(h_data),
    .h_ctx(h_ctx),
    .g_valid(g_valid),
    .g_ready(g_ready),
    .g_diag(g_diag),
    .g_off_re(g_off_re),
    .g_off_im(g_off_im),
    .g_ctx(g_ctx)
  );

  // projection
  tpmi_proj u_proj (
    .clk(core_clk),
    .rst(core_rst),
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

  // inverse engines
  for (genvar i = 0; i < N_ENG; i++) begin : u_eng
    tpmi_eng u_eng (
      .clk(core_clk),
      .rst(core_rst),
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
      .res_index(res_index[i*6 +: 6]),
      .res_score(res_score[i*SCORE_W +: SCORE_W]),
      .res_ctx(res_ctx[i*CTX_W +: CTX_W])
    );
  end

  // scorer
  tpmi_score u_score (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_score(res_score),
    .res_ctx(res_ctx),
    .loc_valid(loc_valid),
    .loc_ready(loc_ready),
    .loc_data(loc_data),
    .done_valid(done_valid),
    .done_bank(done_bank),
    .done_user(done_user),
    .report_event(report_event)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
