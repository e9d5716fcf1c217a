// SRS estimator

module tpmi_est
  import tpmi_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // stream from the west chain stage
  input  logic              in_valid,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [2:0]        in_carrier,
  input  logic [3:0]        in_user,
  input  logic [1:0]        in_rxport,
  input  logic [31:0]       in_re,

  // live register values
  input  logic [2:0]        cfg_carrier,
  input  logic [15:0]       cfg_user_en,
  input  logic [16*11-1:0]  cfg_zc_root,
  input  logic [16*11-1:0]  cfg_zc_len,
  input  logic [16*24-1:0]  cfg_zc_recip,
  input  logic [16*4-1:0]   cfg_ncs,
  input  logic [15:0]       cfg_comb4,
  input  logic [16*4-1:0]   cfg_groups_m1,
  input  logic [16*8-1:0]   cfg_res_per_group,
  input  logic [16*24-1:0]  cfg_noise,
  input  logic [16*2-1:0]   cfg_coherence,

  // users queued or being scored
  input  logic [15:0]       busy_users,

  // channel-buffer write
  output logic              wr_valid,
  output logic [1:0]        wr_rxport,
  output logic [7:0]        wr_addr,
  output logic [127:0]      wr_data,

  // complete occasion
  output logic              occ_done,
  output logic [3:0]        occ_user,

  // captured parameters of one user
  input  logic [3:0]        param_user,
  output logic [3:0]        param_groups_m1,
  output logic [1:0]        param_coherence,
  output logic [NOISE_W-1:0] param_noise,
  output logic [2:0]        param_carrier,

  // counter events
  output logic [1:0]        run_drops,
  output logic [1:0]        occ_drops
);

  localparam int STAGE_W = 2 + 3 + 4 + 2 + 32;
  localparam int TAG_W = 17;

  logic                rst_tap;
  logic                rst_tap_q;
  logic                gclk;
  logic                gate_enable;
  logic                in_match;

  // ungated input stages
  logic                stage_1_valid;
  logic                stage_2_valid;
  logic [STAGE_W-1:0]  stage_1_word;
  logic [STAGE_W-1:0]  stage_2_word;
  logic                stage_sop;
  logic                stage_eop;
  logic [2:0]          stage_carrier;
  logic [3:0]          stage_user;
  logic [1:0]          stage_rxport;
  logic [31:0]         stage_re;

  logic [15:0]         busy;

  logic                stage_1_sop;
  logic                stage_1_eop;
  logic [2:0]          stage_1_carrier;
  logic [3:0]          stage_1_user;
  logic [1:0]          stage_1_rxport;
  logic [31:0]         stage_1_re;

  // shape of the sop in the second stage
  logic [10:0]         shape_root;
  logic [10:0]         shape_length;
  logic [23:0]         shape_recip;
  logic [3:0]          shape_ncs;
  logic                shape_comb4;
  logic [3:0]          shape_groups_m1;
  logic [7:0]          shape_res_per_group;
  logic [23:0]         shape_noise;
  logic [1:0]          shape_coherence;
  logic                first_last;
  logic                first_over;
  logic                first_used;
  logic [3:0]          first_after_group;
  logic [7:0]          first_after_left;
  logic                first_after_last;

  // table read for the first stage
  logic [10:0]         table_root;
  logic [10:0]         table_length;
  logic [23:0]         table_recip;
  logic [3:0]          table_ncs;
  logic                table_comb4;
  logic [3:0]          table_groups_m1;
  logic [7:0]          table_res_per_group;
  logic                capture;

  // reference control
  logic                ref_start;
  logic                ref_step;

  // accepted REs
  logic                re_valid;
  logic                re_first;
  logic [1:0]          re_phase;
  logic                re_used;
  logic                re_group_start;
  logic [3:0]          re_group;
  logic                re_final;
  logic                re_complete;
  logic [3:0]          re_user;
  logic [1:0]          re_rxport;
  logic [31:0]         re_data;
  logic [TAG_W-1:0]    re_tag;

  // aligned with the reference
  logic                mix_valid;
  logic [31:0]         mix_re;
  logic                ref_valid;
  logic signed [15:0]  ref_cos;
  logic signed [15:0]  ref_sin;

  // conjugate products with their tags
  logic                z_valid;
  logic signed [17:0]  z_real;
  logic signed [17:0]  z_imag;
  logic                tag_valid;
  logic [TAG_W-1:0]    z_tag;
  logic                z_first;
  logic [1:0]          z_phase;
  logic                z_used;
  logic                z_group_start;
  logic [3:0]          z_group;
  logic                z_final;
  logic                z_complete;
  logic [3:0]          z_user;
  logic [1:0]          z_rxport;

  // finished groups
  logic                group_valid;
  logic [8*25-1:0]     group_sums;
  logic [5:0]          group_blocks;
  logic [3:0]          group_user;
  logic [1:0]          group_rxport;
  logic [3:0]          group_index;
  logic                group_complete;

  logic                check_active;
  logic                ref_active;
  logic                mix_active;
  logic                tag_active;
  logic                conj_active;
  logic                accum_active;
  logic                average_active;

  // tap the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // filter the carrier
  assign in_match = in_valid && in_carrier == cfg_carrier;

  // pass the stream through two ungated stages
  // They keep the gate open ahead of the first RE of a run.
  always_ff @(posedge clk) begin
    if (rst_tap) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      stage_1_valid <= in_match;
      stage_2_valid <= stage_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_match)
      stage_1_word <= {in_sop, in_eop, in_carrier, in_user, in_rxport, in_re};
  end

  always_ff @(posedge clk) begin
    if (stage_1_valid)
      stage_2_word <= stage_1_word;
  end

  assign {stage_sop, stage_eop, stage_carrier, stage_user, stage_rxport, stage_re} = stage_2_word;
  assign {stage_1_sop, stage_1_eop, stage_1_carrier, stage_1_user, stage_1_rxport, stage_1_re} = stage_1_word;

  // open the unit gate
  assign gate_enable = in_match || stage_1_valid || stage_2_valid ||
                       check_active || ref_active || mix_active || tag_active || conj_active || accum_active ||
                       average_active || rst_tap || rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // register the busy users at the unit
  always_ff @(posedge gclk) begin
    if (rst_tap)
      busy <= '0;
    else
      busy <= busy_users;
  end

  // choose the shape of each sop a stage ahead
  tpmi_est_shape u_shape (
    .clk(gclk),
    .first_valid(stage_1_valid),
    .first_sop(stage_1_sop),
    .first_user(stage_1_user),
    .first_rxport(stage_1_rxport),
    .second_valid(stage_2_valid),
    .second_sop(stage_sop),
    .second_user(stage_user),
    .second_rxport(stage_rxport),
    .cfg_zc_root(cfg_zc_root),
    .cfg_zc_len(cfg_zc_len),
    .cfg_zc_recip(cfg_zc_recip),
    .cfg_ncs(cfg_ncs),
    .cfg_comb4(cfg_comb4),
    .cfg_groups_m1(cfg_groups_m1),
    .cfg_res_per_group(cfg_res_per_group),
    .cfg_noise(cfg_noise),
    .cfg_coherence(cfg_coherence),
    .table_root(table_root),
    .table_length(table_length),
    .table_recip(table_recip),
    .table_ncs(table_ncs),
    .table_comb4(table_comb4),
    .table_groups_m1(table_groups_m1),
    .table_res_per_group(table_res_per_group),
    .root(shape_root),
    .length(shape_length),
    .recip(shape_recip),
    .ncs(shape_ncs),
    .comb4(shape_comb4),
    .groups_m1(shape_groups_m1),
    .res_per_group(shape_res_per_group),
    .noise(shape_noise),
    .coherence(shape_coherence),
    .first_last(first_last),
    .first_over(first_over),
    .first_used(first_used),
    .after_group(first_after_group),
    .after_left(first_after_left),
    .after_last(first_after_last)
  );

  // check runs and occasions
  tpmi_est_check u_check (
    .clk(gclk),
    .rst(rst_tap),
    .in_valid(stage_2_valid),
    .in_sop(stage_sop),
    .in_eop(stage_eop),
    .in_user(stage_user),
    .in_rxport(stage_rxport),
    .in_re(stage_re),
    .cfg_user_en(cfg_user_en),
    .busy(busy),
    .shape_groups_m1(shape_groups_m1),
    .shape_res_per_group(shape_res_per_group),
    .first_last(first_last),
    .first_over(first_over),
    .first_used(first_used),
    .first_after_group(first_after_group),
    .first_after_left(first_after_left),
    .first_after_last(first_after_last),
    .capture(capture),
    .ref_start(ref_start),
    .ref_step(ref_step),
    .re_valid(re_valid),
    .re_first(re_first),
    .re_phase(re_phase),
    .re_used(re_used),
    .re_group_start(re_group_start),
    .re_group(re_group),
    .re_final(re_final),
    .re_complete(re_complete),
    .re_user(re_user),
    .re_rxport(re_rxport),
    .re_data(re_data),
    .run_drops(run_drops),
    .occ_drops(occ_drops),
    .active(check_active)
  );

  // keep each user's captured parameters
  tpmi_est_table u_table (
    .clk(gclk),
    .write(capture),
    .write_user(stage_user),
    .write_root(shape_root),
    .write_length(shape_length),
    .write_recip(shape_recip),
    .write_ncs(shape_ncs),
    .write_comb4(shape_comb4),
    .write_groups_m1(shape_groups_m1),
    .write_res_per_group(shape_res_per_group),
    .write_noise(shape_noise),
    .write_coherence(shape_coherence),
    .write_carrier(stage_carrier),
    .run_user(stage_1_user),
    .run_root(table_root),
    .run_length(table_length),
    .run_recip(table_recip),
    .run_ncs(table_ncs),
    .run_comb4(table_comb4),
    .run_groups_m1(table_groups_m1),
    .run_res_per_group(table_res_per_group),
    .param_user(param_user),
    .param_groups_m1(param_groups_m1),
    .param_coherence(param_coherence),
    .param_noise(param_noise),
    .param_carrier(param_carrier)
  );

  // generate the conjugate reference
  tpmi_est_ref u_ref (
    .clk(gclk),
    .rst(rst_tap),
    .start(ref_start),
    .step(ref_step),
    .start_root(shape_root),
    .start_length(shape_length),
    .start_recip(shape_recip),
    .start_ncs(shape_ncs),
    .start_comb4(shape_comb4),
    .in_valid(re_valid),
    .out_valid(ref_valid),
    .out_cos(ref_cos),
    .out_sin(ref_sin),
    .active(ref_active)
  );

  // hold the RE until its reference is ready
  tpmi_est_delay #(
    .WIDTH(32),
    .DEPTH(5)
  ) u_re_delay (
    .clk(gclk),
    .rst(rst_tap),
    .in_valid(re_valid),
    .in_data(re_data),
    .out_valid(mix_valid),
    .out_data(mix_re),
    .active(mix_active)
  );

  // multiply by the conjugate
  tpmi_est_conj u_conj (
    .clk(gclk),
    .rst(rst_tap),
    .in_valid(mix_valid),
    .in_re(mix_re),
    .in_cos(ref_cos),
    .in_sin(ref_sin),
    .out_valid(z_valid),
    .out_real(z_real),
    .out_imag(z_imag),
    .active(conj_active)
  );

  // synthesis translate_off
  // Check only once a reset held for two edges has acted. Every flop starts
  // at a random value, the reset taps included, and a tap that starts at 1
  // resets one unit alone.
  logic reset_held = 1'b0;
  logic reset_acted = 1'b0;

  always_ff @(posedge gclk) begin
    reset_held <= rst_tap;
    if (rst_tap && reset_held)
      reset_acted <= 1'b1;
  end

  // The RE delay and the tag delay must match the reference and the multiply.
  assert property (@(posedge gclk) disable iff (rst_tap || !reset_acted) ref_valid == mix_valid && tag_valid == z_valid);
  // synthesis translate_on

  // carry the block and group tags along
  assign re_tag = {re_first, re_phase, re_used, re_group_start, re_group, re_final, re_complete, re_user, re_rxport};

  tpmi_est_delay #(
    .WIDTH(TAG_W),
    .DEPTH(9)
  ) u_tag_delay (
    .clk(gclk),
    .rst(rst_tap),
    .in_valid(re_valid),
    .in_data(re_tag),
    .out_valid(tag_valid),
    .out_data(z_tag),
    .active(tag_active)
  );

  assign {z_first, z_phase, z_used, z_group_start, z_group, z_final, z_complete, z_user, z_rxport} = z_tag;

  // separate the UE ports and sum each group
  tpmi_est_accum u_accum (
    .clk(gclk),
    .rst(rst_tap),
    .in_valid(z_valid),
    .in_first(z_first),
    .in_phase(z_phase),
    .in_used(z_used),
    .in_group_start(z_group_start),
    .in_group(z_group),
    .in_final(z_final),
    .in_complete(z_complete),
    .in_user(z_user),
    .in_rxport(z_rxport),
    .in_real(z_real),
    .in_imag(z_imag),
    .group_valid(group_valid),
    .group_sums(group_sums),
    .group_blocks(group_blocks),
    .group_user(group_user),
    .group_rxport(group_rxport),
    .group_index(group_index),
    .group_complete(group_complete),
    .active(accum_active)
  );

  // average each group and write it
  tpmi_est_average u_average (
    .clk(gclk),
    .rst(rst_tap),
    .group_valid(group_valid),
    .group_sums(group_sums),
    .group_blocks(group_blocks),
    .group_user(group_user),
    .group_rxport(group_rxport),
    .group_index(group_index),
    .group_complete(group_complete),
    .wr_valid(wr_valid),
    .wr_rxport(wr_rxport),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .occ_done(occ_done),
    .occ_user(occ_user),
    .active(average_active)
  );

endmodule
