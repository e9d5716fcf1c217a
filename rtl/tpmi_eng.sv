// Inverse engine

module tpmi_eng
  import tpmi_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [5:0]         in_index,
  input  logic [1:0]         in_rank_m1,
  input  logic [1:0]         in_scale,
  input  logic [4*A_W-1:0]   in_diag,
  input  logic [6*A_W-1:0]   in_off_re,
  input  logic [6*A_W-1:0]   in_off_im,
  input  ctx_t               in_ctx,
  output logic               res_valid,
  output logic [5:0]         res_index,
  output logic [SCORE_W-1:0] res_score,
  output ctx_t               res_ctx
);

  // Offsets below count cycles from the slot in which a candidate enters the
  // locked pipeline. Every register loaded at offset t is read in t+1 to t+6.
  localparam int SLOTS = 12;
  localparam int SPAN = 6 * SLOTS;
  localparam int META_W = CTX_W + 11;

  logic rst_tap;
  logic rst_tap_q;
  logic gate_enable;
  logic gclk;
  logic busy;

  logic       accept;
  logic [9:1] front;
  logic       ready_q;
  logic [2:0] phase;
  logic       waiting;
  logic       enter;
  logic [SLOTS-1:0] slot;
  logic [SPAN-1:0]  live;
  logic       pending;
  logic [2:0] count;
  logic       result_q;

  logic [3:0][A_W-1:0] diag_q;
  logic [5:0][A_W-1:0] re_q;
  logic [5:0][A_W-1:0] im_q;
  logic [1:0]          rank_q;
  logic [1:0]          scale_q;
  logic [5:0]          index_q;
  ctx_t                ctx_q;

  logic [23:0]      noise_floor;
  logic [25:0]      noise_triple;
  logic [27:0]      noise_term;
  logic [27:0]      noise_q;
  logic [3:0][31:0] sum_q;
  logic [30:0]      spread;
  logic [4:0]       width;
  logic [3:0]       shift;
  logic [3:0]       shift_q;
  logic [31:0]      first_source;
  logic [31:0]      first_q;

  logic [31:0]      diag_value;
  logic             diag_floor;
  logic             diag_load;
  logic [19:0]      diag_result;
  logic             off_load;
  logic [3:0][31:0] off_value;
  logic [3:0][19:0] off_result;

  logic [19:0]       floor_f;
  logic [19:0]       pivot1_f;
  logic [19:0]       m22_f;
  logic [19:0]       m33_f;
  logic [19:0]       m44_f;
  logic [39:0]       m21_f;
  logic [39:0]       m31_f;
  logic [39:0]       m41_f;
  logic [39:0]       m32_f;
  logic [39:0]       m42_f;
  logic [39:0]       m43_f;
  logic [META_W-1:0] meta_f;

  logic [2:0][39:0]        m21;
  logic [2:0][39:0]        m31;
  logic [2:0][39:0]        m41;
  logic [3:0][39:0]        m32;
  logic [3:0][39:0]        m42;
  logic [3:0][39:0]        m43;
  logic [2:0][19:0]        m22;
  logic [2:0][19:0]        m33;
  logic [2:0][19:0]        m44;
  logic [7:0][19:0]        floor;
  logic [11:0][META_W-1:0] meta;

  logic [19:0]       m22_1;
  logic [3:0][19:0]  m33_1;
  logic [2:0][39:0]  m32_1;
  logic [3:0][19:0]  m44_1;
  logic [2:0][19:0]  m42_1_re;
  logic [2:0][19:0]  m42_1_im;
  logic [3:0][39:0]  m43_1;
  logic [19:0]       m33_2;
  logic [3:0][19:0]  m44_2;
  logic [2:0][39:0]  m43_2;
  logic [19:0]       m44_3;

  logic [19:0] pivot2_q;
  logic [19:0] pivot3_q;
  logic [19:0] last_q;

  logic        recip_valid;
  logic [18:0] recip_pivot;
  logic        recip_done;
  logic [17:0] recip_rho;
  logic [4:0]  recip_exp;
  logic [17:0] rho1_q;
  logic [17:0] rho2_q;
  logic [17:0] rho3_q;
  logic [4:0]  exp1_q;
  logic [4:0]  exp2_q;
  logic [4:0]  exp3_q;

  logic        log_valid;
  logic [18:0] log_value;
  logic [12:0] log_out;
  logic [11:0][12:0] floor_log;
  logic [12:0] log_base;
  logic [13:0] log_gap;
  logic [12:0] layer_q;
  logic [3:0][14:0] score1;
  logic [3:0][14:0] score2;
  logic [3:0][14:0] score3;
  logic [1:0]  rank_at;
  logic [14:0] score_base;
  logic        layer_used;
  logic [14:0] score_next;

  logic        factor_load;
  logic [39:0] factor_source;
  logic [17:0] factor_rho;
  logic [19:0] factor_a_re;
  logic [19:0] factor_a_im;
  logic [18:0] factor_b;
  logic signed [38:0] factor_product_re;
  logic signed [38:0] factor_product_im;
  logic        factor_round;
  logic [4:0]  factor_exp;
  logic [19:0] factor_re;
  logic [19:0] factor_im;
  logic [39:0] v2_1;
  logic [39:0] v3_1;
  logic [39:0] v4_1;
  logic [39:0] v3_2;
  logic [39:0] v4_2;
  logic [39:0] v4_3;

  logic [4:0]              schur_load;
  logic [4:0][19:0]        schur_a_next;
  logic [4:0][19:0]        schur_b_next;
  logic [4:0][19:0]        schur_a;
  logic [4:0][19:0]        schur_b;
  logic signed [4:0][39:0] schur_product;
  logic [4:0]              schur_hold;
  logic [4:0]              schur_low;
  logic [4:0]              schur_high;
  logic [4:0]              schur_subtract;
  logic [4:0][19:0]        schur_target;
  logic [4:0][19:0]        schur_out;

  // register the reset taps
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // gate the unit clock
  assign busy = (|front) | waiting | (|slot) | pending | result_q;
  assign gate_enable = in_valid | busy | rst_tap | rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // accept at most one candidate in 6 cycles
  assign accept = in_valid & ready_q;
  assign in_ready = ready_q;

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      front <= '0;
      ready_q <= 1'b0;
    end else begin
      front <= {front[8:1], accept};
      ready_q <= !(accept | front[1] | front[2] | front[3] | front[4]);
    end
  end

  // A candidate enters the locked pipeline at the first phase 0 that follows
  // its normalization, so that it shares the multipliers with the candidates
  // in flight. The wait of 0 to 5 cycles is given back at the result.
  assign enter = (front[5] | waiting) && phase == 3'd5;

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      phase <= 3'd0;
      waiting <= 1'b0;
      slot <= '0;
    end else begin
      phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
      waiting <= (front[5] | waiting) && phase != 3'd5;
      if (phase == 3'd5) begin
        slot <= {slot[SLOTS-2:0], enter};
      end
    end
  end

  for (genvar t = 0; t < SPAN; t++) begin : g_live
    assign live[t] = slot[t / 6] && phase == 3'(t % 6);
  end

  // capture the candidate
  always_ff @(posedge gclk) begin
    if (accept) begin
      diag_q <= in_diag;
      re_q <= in_off_re;
      im_q <= in_off_im;
      rank_q <= in_rank_m1;
      scale_q <= in_scale;
      index_q <= in_index;
      ctx_q <= in_ctx;
    end
  end

  // form the noise term s max(sigma^2, 1)
  always_comb begin
    noise_floor = (ctx_q.noise == '0) ? 24'd1 : ctx_q.noise;
    noise_triple = (ctx_q.noise == '0) ? 26'd3 : {1'b0, ctx_q.noise, 1'b0} + {2'b0, ctx_q.noise};
    case (scale_q)
      2'd0: noise_term = {2'b0, noise_floor, 2'b0};
      2'd1: noise_term = {1'b0, noise_floor, 3'b0};
      2'd2: noise_term = {noise_triple, 2'b0};
      default: noise_term = {noise_floor, 4'b0};
    endcase
  end

  always_ff @(posedge gclk) begin
    if (front[1]) begin
      noise_q <= noise_term;
    end
  end

  // add the noise term to the diagonal
  always_ff @(posedge gclk) begin
    if (front[2]) begin
      for (int k = 0; k < 4; k++) begin
        sum_q[k] <= {diag_q[k][A_W-1], diag_q[k]} + {4'b0, noise_q};
      end
    end
  end

  // find the normalization shift over the candidate's rank
  always_comb begin
    spread = '0;
    for (int k = 0; k < 4; k++) begin
      if (k <= int'(rank_q) && !sum_q[k][31]) begin
        spread = spread | sum_q[k][30:0];
      end
    end
    width = 5'd0;
    for (int b = 0; b < 31; b++) begin
      if (spread[b]) begin
        width = 5'(b + 1);
      end
    end
    shift = (width > 5'd18) ? 4'(width - 5'd18) : 4'd0;
    first_source = ($signed(sum_q[0]) > $signed({4'b0, noise_q})) ? sum_q[0] : {4'b0, noise_q};
  end

  always_ff @(posedge gclk) begin
    if (front[3]) begin
      shift_q <= shift;
      first_q <= first_source;
    end
  end

  // normalize the floor, the first pivot and the diagonal
  always_comb begin
    diag_value = sum_q[3];
    diag_floor = 1'b0;
    if (front[4]) begin
      diag_value = {4'b0, noise_q};
      diag_floor = 1'b1;
    end else if (front[5]) begin
      diag_value = first_q;
      diag_floor = 1'b1;
    end else if (front[6]) begin
      diag_value = sum_q[1];
    end else if (front[7]) begin
      diag_value = sum_q[2];
    end
  end

  assign diag_load = front[4] | front[5] | front[6] | front[7] | front[8];

  tpmi_eng_norm u_norm_diag (
    .clk(gclk),
    .load(diag_load),
    .value(diag_value),
    .shift(shift_q),
    .floor_one(diag_floor),
    .result(diag_result)
  );

  // normalize four off-diagonal parts a cycle
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      off_value[2*j] = {re_q[4+j][A_W-1], re_q[4+j]};
      off_value[2*j+1] = {im_q[4+j][A_W-1], im_q[4+j]};
      if (front[4]) begin
        off_value[2*j] = {re_q[j][A_W-1], re_q[j]};
        off_value[2*j+1] = {im_q[j][A_W-1], im_q[j]};
      end else if (front[5]) begin
        off_value[2*j] = {re_q[2+j][A_W-1], re_q[2+j]};
        off_value[2*j+1] = {im_q[2+j][A_W-1], im_q[2+j]};
      end
    end
  end

  assign off_load = front[4] | front[5] | front[6];

  for (genvar j = 0; j < 4; j++) begin : g_norm_off
    tpmi_eng_norm u_norm (
      .clk(gclk),
      .load(off_load),
      .value(off_value[j]),
      .shift(shift_q),
      .floor_one(1'b0),
      .result(off_result[j])
    );
  end

  // hold the normalized candidate
  always_ff @(posedge gclk) begin
    if (front[5]) begin
      floor_f <= diag_result;
      m21_f <= {off_result[1], off_result[0]};
      m31_f <= {off_result[3], off_result[2]};
      meta_f <= {ctx_q, index_q, rank_q, phase};
    end
    if (front[6]) begin
      pivot1_f <= diag_result;
      m41_f <= {off_result[1], off_result[0]};
      m32_f <= {off_result[3], off_result[2]};
    end
    if (front[7]) begin
      m22_f <= diag_result;
      m42_f <= {off_result[1], off_result[0]};
      m43_f <= {off_result[3], off_result[2]};
    end
    if (front[8]) begin
      m33_f <= diag_result;
    end
    if (front[9]) begin
      m44_f <= diag_result;
    end
  end

  // delay the entries for step 1
  tpmi_eng_chain #(.WIDTH(40), .DEPTH(3)) u_m21 (
    .clk(gclk),
    .load({live[12], live[6], live[0]}),
    .head(m21_f),
    .tap(m21)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(3)) u_m31 (
    .clk(gclk),
    .load({live[12], live[6], live[0]}),
    .head(m31_f),
    .tap(m31)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(3)) u_m41 (
    .clk(gclk),
    .load({live[13], live[7], live[1]}),
    .head(m41_f),
    .tap(m41)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(4)) u_m32 (
    .clk(gclk),
    .load({live[19], live[13], live[7], live[1]}),
    .head(m32_f),
    .tap(m32)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(4)) u_m42 (
    .clk(gclk),
    .load({live[20], live[14], live[8], live[2]}),
    .head(m42_f),
    .tap(m42)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(4)) u_m43 (
    .clk(gclk),
    .load({live[20], live[14], live[8], live[2]}),
    .head(m43_f),
    .tap(m43)
  );

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(3)) u_m22 (
    .clk(gclk),
    .load({live[14], live[8], live[2]}),
    .head(m22_f),
    .tap(m22)
  );

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(3)) u_m33 (
    .clk(gclk),
    .load({live[15], live[9], live[3]}),
    .head(m33_f),
    .tap(m33)
  );

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(3)) u_m44 (
    .clk(gclk),
    .load({live[16], live[10], live[4]}),
    .head(m44_f),
    .tap(m44)
  );

  // keep the floor for steps 2 and 3
  tpmi_eng_chain #(.WIDTH(20), .DEPTH(8)) u_floor (
    .clk(gclk),
    .load({live[42], live[36], live[30], live[24], live[18], live[12], live[6], live[0]}),
    .head(floor_f),
    .tap(floor)
  );

  // carry index, rank, context and delay
  tpmi_eng_chain #(.WIDTH(META_W), .DEPTH(12)) u_meta (
    .clk(gclk),
    .load({live[66], live[60], live[54], live[48], live[42], live[36],
           live[30], live[24], live[18], live[12], live[6], live[0]}),
    .head(meta_f),
    .tap(meta)
  );

  // clamp the pivots of steps 2 to 4
  always_ff @(posedge gclk) begin
    if (live[22]) begin
      pivot2_q <= ($signed(m22_1) > $signed(floor[3])) ? m22_1 : floor[3];
    end
    if (live[44]) begin
      pivot3_q <= ($signed(m33_2) > $signed(floor[7])) ? m33_2 : floor[7];
    end
    if (live[67]) begin
      last_q <= (m44_3[19] || m44_3 == 20'd0) ? 20'd1 : m44_3;
    end
  end

  // start reciprocals at 1, 23 and 45
  always_comb begin
    recip_valid = live[1] | live[23] | live[45];
    recip_pivot = pivot1_f[18:0];
    if (live[23]) begin
      recip_pivot = pivot2_q[18:0];
    end else if (live[45]) begin
      recip_pivot = pivot3_q[18:0];
    end
  end

  tpmi_recip u_recip (
    .clk(gclk),
    .rst(rst_tap),
    .in_valid(recip_valid),
    .in_pivot(recip_pivot),
    .out_valid(recip_done),
    .out_rho(recip_rho),
    .out_exp(recip_exp)
  );

  // expect answers at 8, 30 and 52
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
    if (!rst_tap && reset_acted)
      assert (recip_done == (live[8] | live[30] | live[52]));
  end
  // synthesis translate_on

  always_ff @(posedge gclk) begin
    if (live[8]) begin
      rho1_q <= recip_rho;
      exp1_q <= recip_exp;
    end
    if (live[30]) begin
      rho2_q <= recip_rho;
      exp2_q <= recip_exp;
    end
    if (live[52]) begin
      rho3_q <= recip_rho;
      exp3_q <= recip_exp;
    end
  end

  // Factor multipliers, real part on one and imaginary part on the other.
  // Operands load at 9, 10, 11 (step 1), 31, 32 (step 2) and 54 (step 3).
  always_comb begin
    factor_load = live[9] | live[10] | live[11] | live[31] | live[32] | live[54];
    factor_source = m21[1];
    factor_rho = rho1_q;
    if (live[10]) begin
      factor_source = m31[1];
    end else if (live[11]) begin
      factor_source = m41[1];
    end else if (live[31]) begin
      factor_source = m32_1[1];
      factor_rho = rho2_q;
    end else if (live[32]) begin
      factor_source = {m42_1_im[1], m42_1_re[1]};
      factor_rho = rho2_q;
    end else if (live[54]) begin
      factor_source = m43_2[1];
      factor_rho = rho3_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (factor_load) begin
      factor_a_re <= factor_source[19:0];
      factor_a_im <= factor_source[39:20];
      factor_b <= {1'b0, factor_rho};
    end
  end

  tpmi_mult #(.A_W(20), .B_W(19)) u_factor_re (
    .clk(gclk),
    .a(factor_a_re),
    .b(factor_b),
    .p(factor_product_re)
  );

  tpmi_mult #(.A_W(20), .B_W(19)) u_factor_im (
    .clk(gclk),
    .a(factor_a_im),
    .b(factor_b),
    .p(factor_product_im)
  );

  always_comb begin
    factor_round = live[12] | live[13] | live[14] | live[34] | live[35] | live[57];
    factor_exp = exp1_q;
    if (live[34] | live[35]) begin
      factor_exp = exp2_q;
    end else if (live[57]) begin
      factor_exp = exp3_q;
    end
  end

  tpmi_eng_vround u_vround_re (
    .clk(gclk),
    .load(factor_round),
    .product(factor_product_re),
    .exponent(factor_exp),
    .factor(factor_re)
  );

  tpmi_eng_vround u_vround_im (
    .clk(gclk),
    .load(factor_round),
    .product(factor_product_im),
    .exponent(factor_exp),
    .factor(factor_im)
  );

  always_ff @(posedge gclk) begin
    if (live[13]) begin
      v2_1 <= {factor_im, factor_re};
    end
    if (live[14]) begin
      v3_1 <= {factor_im, factor_re};
    end
    if (live[15]) begin
      v4_1 <= {factor_im, factor_re};
    end
    if (live[35]) begin
      v3_2 <= {factor_im, factor_re};
    end
    if (live[36]) begin
      v4_2 <= {factor_im, factor_re};
    end
    if (live[58]) begin
      v4_3 <= {factor_im, factor_re};
    end
  end

  // Schur operands. A pair loaded at L and L+1 leaves the lane at L+6.
  //   lane 0: (2,2) at 14, (4,4) at 16, step 2 (3,3) at 36
  //   lane 1: (3,3) at 15, (4,2) imaginary at 17, step 2 (4,4) at 37
  //   lane 2: (3,2) real at 15, (4,3) real at 17, step 2 (4,3) real at 37
  //   lane 3: (3,2) imaginary at 15, (4,3) imaginary at 17, step 2 (4,3) imaginary at 37
  //   lane 4: (4,2) real at 16, step 3 (4,4) at 60
  always_comb begin
    schur_a_next[0] = v3_2[39:20];
    schur_b_next[0] = m32_1[2][39:20];
    if (live[14]) begin
      schur_a_next[0] = v2_1[19:0];
      schur_b_next[0] = m21[2][19:0];
    end else if (live[15]) begin
      schur_a_next[0] = v2_1[39:20];
      schur_b_next[0] = m21[2][39:20];
    end else if (live[16]) begin
      schur_a_next[0] = v4_1[19:0];
      schur_b_next[0] = m41[2][19:0];
    end else if (live[17]) begin
      schur_a_next[0] = v4_1[39:20];
      schur_b_next[0] = m41[2][39:20];
    end else if (live[36]) begin
      schur_a_next[0] = v3_2[19:0];
      schur_b_next[0] = m32_1[2][19:0];
    end

    schur_a_next[1] = v4_2[39:20];
    schur_b_next[1] = m42_1_im[2];
    if (live[15]) begin
      schur_a_next[1] = v3_1[19:0];
      schur_b_next[1] = m31[2][19:0];
    end else if (live[16]) begin
      schur_a_next[1] = v3_1[39:20];
      schur_b_next[1] = m31[2][39:20];
    end else if (live[17]) begin
      schur_a_next[1] = v4_1[39:20];
      schur_b_next[1] = m21[2][19:0];
    end else if (live[18]) begin
      schur_a_next[1] = v4_1[19:0];
      schur_b_next[1] = m21[2][39:20];
    end else if (live[37]) begin
      schur_a_next[1] = v4_2[19:0];
      schur_b_next[1] = m42_1_re[2];
    end

    schur_a_next[2] = v4_2[39:20];
    schur_b_next[2] = m32_1[2][39:20];
    if (live[15]) begin
      schur_a_next[2] = v3_1[19:0];
      schur_b_next[2] = m21[2][19:0];
    end else if (live[16]) begin
      schur_a_next[2] = v3_1[39:20];
      schur_b_next[2] = m21[2][39:20];
    end else if (live[17]) begin
      schur_a_next[2] = v4_1[19:0];
      schur_b_next[2] = m31[2][19:0];
    end else if (live[18]) begin
      schur_a_next[2] = v4_1[39:20];
      schur_b_next[2] = m31[2][39:20];
    end else if (live[37]) begin
      schur_a_next[2] = v4_2[19:0];
      schur_b_next[2] = m32_1[2][19:0];
    end

    schur_a_next[3] = v4_2[19:0];
    schur_b_next[3] = m32_1[2][39:20];
    if (live[15]) begin
      schur_a_next[3] = v3_1[39:20];
      schur_b_next[3] = m21[2][19:0];
    end else if (live[16]) begin
      schur_a_next[3] = v3_1[19:0];
      schur_b_next[3] = m21[2][39:20];
    end else if (live[17]) begin
      schur_a_next[3] = v4_1[39:20];
      schur_b_next[3] = m31[2][19:0];
    end else if (live[18]) begin
      schur_a_next[3] = v4_1[19:0];
      schur_b_next[3] = m31[2][39:20];
    end else if (live[37]) begin
      schur_a_next[3] = v4_2[39:20];
      schur_b_next[3] = m32_1[2][19:0];
    end

    schur_a_next[4] = v4_3[39:20];
    schur_b_next[4] = m43_2[2][39:20];
    if (live[16]) begin
      schur_a_next[4] = v4_1[19:0];
      schur_b_next[4] = m21[2][19:0];
    end else if (live[17]) begin
      schur_a_next[4] = v4_1[39:20];
      schur_b_next[4] = m21[2][39:20];
    end else if (live[60]) begin
      schur_a_next[4] = v4_3[19:0];
      schur_b_next[4] = m43_2[2][19:0];
    end
  end

  // time the lanes from the operand load at L
  always_comb begin
    schur_load[0] = live[14] | live[15] | live[16] | live[17] | live[36] | live[37];
    schur_hold[0] = live[17] | live[19] | live[39];
    schur_low[0] = live[18] | live[20] | live[40];
    schur_high[0] = live[19] | live[21] | live[41];
    schur_subtract[0] = 1'b0;
    schur_target[0] = m33_1[3];
    if (live[20]) begin
      schur_target[0] = m22[2];
    end else if (live[22]) begin
      schur_target[0] = m44[2];
    end

    schur_load[1] = live[15] | live[16] | live[17] | live[18] | live[37] | live[38];
    schur_hold[1] = live[18] | live[20] | live[40];
    schur_low[1] = live[19] | live[21] | live[41];
    schur_high[1] = live[20] | live[22] | live[42];
    schur_subtract[1] = live[21];
    schur_target[1] = m44_1[3];
    if (live[21]) begin
      schur_target[1] = m33[2];
    end else if (live[23]) begin
      schur_target[1] = m42[3][39:20];
    end

    for (int n = 2; n < 4; n++) begin
      schur_load[n] = schur_load[1];
      schur_hold[n] = schur_hold[1];
      schur_low[n] = schur_low[1];
      schur_high[n] = schur_high[1];
    end
    schur_subtract[2] = 1'b0;
    schur_subtract[3] = 1'b1;
    schur_target[2] = m43_1[3][19:0];
    schur_target[3] = m43_1[3][39:20];
    if (live[21]) begin
      schur_target[2] = m32[3][19:0];
      schur_target[3] = m32[3][39:20];
    end else if (live[23]) begin
      schur_target[2] = m43[3][19:0];
      schur_target[3] = m43[3][39:20];
    end

    schur_load[4] = live[16] | live[17] | live[60] | live[61];
    schur_hold[4] = live[19] | live[63];
    schur_low[4] = live[20] | live[64];
    schur_high[4] = live[21] | live[65];
    schur_subtract[4] = 1'b0;
    schur_target[4] = live[22] ? m42[3][19:0] : m44_2[3];
  end

  for (genvar n = 0; n < 5; n++) begin : g_schur
    always_ff @(posedge gclk) begin
      if (schur_load[n]) begin
        schur_a[n] <= schur_a_next[n];
        schur_b[n] <= schur_b_next[n];
      end
    end

    tpmi_mult #(.A_W(20), .B_W(20)) u_mult (
      .clk(gclk),
      .a(schur_a[n]),
      .b(schur_b[n]),
      .p(schur_product[n])
    );

    tpmi_eng_schur u_lane (
      .clk(gclk),
      .hold(schur_hold[n]),
      .load_low(schur_low[n]),
      .load_high(schur_high[n]),
      .subtract(schur_subtract[n]),
      .product(schur_product[n]),
      .target(schur_target[n]),
      .updated(schur_out[n])
    );
  end

  // store the updated entries
  always_ff @(posedge gclk) begin
    if (live[20]) begin
      m22_1 <= schur_out[0];
    end
    if (live[42]) begin
      m33_2 <= schur_out[0];
    end
    if (live[66]) begin
      m44_3 <= schur_out[4];
    end
  end

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(4)) u_m33_1 (
    .clk(gclk),
    .load({live[39], live[33], live[27], live[21]}),
    .head(schur_out[1]),
    .tap(m33_1)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(3)) u_m32_1 (
    .clk(gclk),
    .load({live[33], live[27], live[21]}),
    .head({schur_out[3], schur_out[2]}),
    .tap(m32_1)
  );

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(4)) u_m44_1 (
    .clk(gclk),
    .load({live[40], live[34], live[28], live[22]}),
    .head(schur_out[0]),
    .tap(m44_1)
  );

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(3)) u_m42_1_re (
    .clk(gclk),
    .load({live[34], live[28], live[22]}),
    .head(schur_out[4]),
    .tap(m42_1_re)
  );

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(3)) u_m42_1_im (
    .clk(gclk),
    .load({live[35], live[29], live[23]}),
    .head(schur_out[1]),
    .tap(m42_1_im)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(4)) u_m43_1 (
    .clk(gclk),
    .load({live[41], live[35], live[29], live[23]}),
    .head({schur_out[3], schur_out[2]}),
    .tap(m43_1)
  );

  tpmi_eng_chain #(.WIDTH(20), .DEPTH(4)) u_m44_2 (
    .clk(gclk),
    .load({live[61], live[55], live[49], live[43]}),
    .head(schur_out[1]),
    .tap(m44_2)
  );

  tpmi_eng_chain #(.WIDTH(40), .DEPTH(3)) u_m43_2 (
    .clk(gclk),
    .load({live[55], live[49], live[43]}),
    .head({schur_out[3], schur_out[2]}),
    .tap(m43_2)
  );

  // Logarithms of the floor (0) and of the pivots (1, 23, 45, 68). The last
  // pivot enters as max(M44, 1): below the floor its layer score is 0 either way.
  always_comb begin
    log_valid = live[0] | live[1] | live[23] | live[45] | live[68];
    log_value = floor_f[18:0];
    if (live[1]) begin
      log_value = pivot1_f[18:0];
    end else if (live[23]) begin
      log_value = pivot2_q[18:0];
    end else if (live[45]) begin
      log_value = pivot3_q[18:0];
    end else if (live[68]) begin
      log_value = last_q[18:0];
    end
  end

  tpmi_log2 u_log2 (
    .clk(gclk),
    .rst(rst_tap),
    .in_valid(log_valid),
    .in_value(log_value),
    .out_log(log_out)
  );

  tpmi_eng_chain #(.WIDTH(13), .DEPTH(12)) u_floor_log (
    .clk(gclk),
    .load({live[68], live[62], live[56], live[50], live[44], live[38],
           live[32], live[26], live[20], live[14], live[8], live[2]}),
    .head(log_out),
    .tap(floor_log)
  );

  // limit the layer scores to [0, 4096]
  always_comb begin
    log_base = floor_log[11];
    if (live[3]) begin
      log_base = floor_log[0];
    end else if (live[25]) begin
      log_base = floor_log[3];
    end else if (live[47]) begin
      log_base = floor_log[7];
    end
    log_gap = {1'b0, log_out} - {1'b0, log_base};
  end

  always_ff @(posedge gclk) begin
    if (live[3] | live[25] | live[47] | live[70]) begin
      if (log_gap[13]) begin
        layer_q <= 13'd0;
      end else if (log_gap[12:0] > 13'd4096) begin
        layer_q <= 13'd4096;
      end else begin
        layer_q <= log_gap[12:0];
      end
    end
  end

  // add the layer scores within the rank
  always_comb begin
    rank_at = meta[11][4:3];
    score_base = score3[3];
    layer_used = (rank_at == 2'd3);
    if (live[26]) begin
      rank_at = meta[4][4:3];
      score_base = score1[3];
      layer_used = (rank_at != 2'd0);
    end else if (live[48]) begin
      rank_at = meta[7][4:3];
      score_base = score2[3];
      layer_used = (rank_at[1] == 1'b1);
    end
    score_next = score_base + (layer_used ? 15'(layer_q) : 15'd0);
  end

  tpmi_eng_chain #(.WIDTH(15), .DEPTH(4)) u_score1 (
    .clk(gclk),
    .load({live[22], live[16], live[10], live[4]}),
    .head(15'(layer_q)),
    .tap(score1)
  );

  tpmi_eng_chain #(.WIDTH(15), .DEPTH(4)) u_score2 (
    .clk(gclk),
    .load({live[44], live[38], live[32], live[26]}),
    .head(score_next),
    .tap(score2)
  );

  tpmi_eng_chain #(.WIDTH(15), .DEPTH(4)) u_score3 (
    .clk(gclk),
    .load({live[66], live[60], live[54], live[48]}),
    .head(score_next),
    .tap(score3)
  );

  // Hold each result back by the wait at entry, so that every candidate
  // leaves the same number of cycles after its accept.
  always_ff @(posedge gclk) begin
    if (live[71]) begin
      res_score <= score_next;
      res_index <= meta[11][10:5];
      res_ctx <= meta[11][META_W-1:11];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      pending <= 1'b0;
      count <= 3'd0;
      result_q <= 1'b0;
    end else if (live[71]) begin
      pending <= (meta[11][2:0] != 3'd0);
      count <= meta[11][2:0] - 3'd1;
      result_q <= (meta[11][2:0] == 3'd0);
    end else begin
      pending <= pending && count != 3'd0;
      count <= count - 3'd1;
      result_q <= pending && count == 3'd0;
    end
  end

  assign res_valid = result_q;

endmodule
