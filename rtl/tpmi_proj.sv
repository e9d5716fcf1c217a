// Candidate projection

module tpmi_proj
  import tpmi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   g_valid,
  output logic                   g_ready,
  input  logic [4*G_W-1:0]       g_diag,
  input  logic [6*G_W-1:0]       g_off_re,
  input  logic [6*G_W-1:0]       g_off_im,
  input  ctx_t                   g_ctx,
  output logic [N_ENG-1:0]       cand_valid,
  input  logic [N_ENG-1:0]       cand_ready,
  output logic [5:0]             cand_index,
  output logic [1:0]             cand_rank_m1,
  output logic [1:0]             cand_scale,
  output logic [4*A_W-1:0]       cand_diag,
  output logic [6*A_W-1:0]       cand_off_re,
  output logic [6*A_W-1:0]       cand_off_im,
  output ctx_t                   cand_ctx
);

  logic rst_tap;
  logic rst_tap_q;
  logic gate_enable;
  logic gclk;
  logic busy;

  // take the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // unit gate
  assign gate_enable = g_valid | busy | rst_tap | rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  logic stall;

  // group input
  logic have_group;
  logic group_take;
  logic group_done;
  logic write_slot;
  logic [4*G_W-1:0] group_diag;
  logic [6*G_W-1:0] group_off_re;
  logic [6*G_W-1:0] group_off_im;
  ctx_t group_context [2];

  assign g_ready = !have_group;
  assign group_take = g_valid & !have_group;

  // Hold G until the last entry of its group has left stage P, because
  // stage T reads it.
  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      have_group <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      have_group <= group_take | (have_group & !group_done);
      write_slot <= write_slot ^ group_take;
    end
  end

  always_ff @(posedge gclk) begin
    if (group_take) begin
      group_diag <= g_diag;
      group_off_re <= g_off_re;
      group_off_im <= g_off_im;
      group_context[write_slot] <= g_ctx;
    end
  end

  // entry sequencer
  logic running;
  logic issue;
  logic [5:0] position;
  logic [5:0] position_last;
  logic [3:0] entry;
  logic [3:0] entry_last;
  logic [5:0] index;
  logic [1:0] rank_m1;
  logic running_slot;
  logic [5:0] order_position;
  logic [5:0] order_index;
  logic [1:0] order_rank_m1;
  logic candidate_end;
  logic group_end;

  assign issue = running & !stall;

  // last entry of a candidate
  always_comb begin
    case (rank_m1)
      2'd0: entry_last = 4'd0;
      2'd1: entry_last = 4'd2;
      2'd2: entry_last = 4'd5;
      default: entry_last = 4'd9;
    endcase
  end

  assign candidate_end = entry == entry_last;
  assign group_end = candidate_end & (position == position_last);

  // look up the next candidate
  assign order_position = group_take ? 6'd0 : position + 6'd1;

  tpmi_proj_order u_order (
    .position(order_position),
    .index(order_index),
    .rank_m1(order_rank_m1)
  );

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      running <= 1'b0;
      running_slot <= 1'b0;
      position <= '0;
      position_last <= '0;
      entry <= '0;
      index <= '0;
      rank_m1 <= '0;
    end else if (group_take) begin
      running <= 1'b1;
      running_slot <= write_slot;
      position <= '0;
      entry <= '0;
      index <= order_index;
      rank_m1 <= order_rank_m1;
      case (g_ctx.coherence)
        2'd0: position_last <= 6'd11;
        2'd1: position_last <= 6'd31;
        default: position_last <= 6'd61;
      endcase
    end else if (issue & candidate_end) begin
      running <= !group_end;
      position <= position + 6'd1;
      entry <= '0;
      index <= order_index;
      rank_m1 <= order_rank_m1;
    end else if (issue) begin
      entry <= entry + 4'd1;
    end
  end

  // stage C, codebook columns
  logic [1:0] codebook_rank_m1;
  logic [1:0] scale;
  logic [47:0] matrix;
  logic [3:0] slot;
  logic [1:0] column_a;
  logic [1:0] column_b;
  logic [11:0] codes_a;
  logic [11:0] codes_b;

  tpmi_codebook u_codebook (
    .index(index),
    .rank_m1(codebook_rank_m1),
    .scale(scale),
    .matrix(matrix)
  );

  // Slots 0 to 3 hold A_kk and slots 4 to 9 the lower entries in the
  // order of cand_off. A candidate gives its diagonal first.
  always_comb begin
    slot = entry;
    if (rank_m1 == 2'd1 && entry == 4'd2) begin
      slot = 4'd4;
    end
    if (rank_m1 == 2'd2 && entry == 4'd3) begin
      slot = 4'd4;
    end
    if (rank_m1 == 2'd2 && entry == 4'd4) begin
      slot = 4'd5;
    end
    if (rank_m1 == 2'd2 && entry == 4'd5) begin
      slot = 4'd7;
    end
  end

  // columns a and b of A_ab
  always_comb begin
    case (slot)
      4'd0: {column_a, column_b} = {2'd0, 2'd0};
      4'd1: {column_a, column_b} = {2'd1, 2'd1};
      4'd2: {column_a, column_b} = {2'd2, 2'd2};
      4'd3: {column_a, column_b} = {2'd3, 2'd3};
      4'd4: {column_a, column_b} = {2'd1, 2'd0};
      4'd5: {column_a, column_b} = {2'd2, 2'd0};
      4'd6: {column_a, column_b} = {2'd3, 2'd0};
      4'd7: {column_a, column_b} = {2'd2, 2'd1};
      4'd8: {column_a, column_b} = {2'd3, 2'd1};
      default: {column_a, column_b} = {2'd3, 2'd2};
    endcase
  end

  // pick the two columns of V
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      codes_a[3*row +: 3] = matrix[47 - 3*(4*row + int'(column_a)) -: 3];
      codes_b[3*row +: 3] = matrix[47 - 3*(4*row + int'(column_b)) -: 3];
    end
  end

  logic c_valid;
  logic [11:0] c_codes_a;
  logic [11:0] c_codes_b;
  logic [5:0] c_index;
  logic [1:0] c_rank_m1;
  logic [1:0] c_scale;
  logic [3:0] c_slot;
  logic c_first;
  logic c_last;
  logic c_group_last;
  logic c_context_slot;

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= stall ? c_valid : running;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      c_codes_a <= codes_a;
      c_codes_b <= codes_b;
      c_index <= index;
      c_rank_m1 <= codebook_rank_m1;
      c_scale <= scale;
      c_slot <= slot;
      c_first <= entry == 4'd0;
      c_last <= candidate_end;
      c_group_last <= group_end;
      c_context_slot <= running_slot;
    end
  end

  // stage P, term coefficients
  // count ones of a 16-bit word
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int k = 0; k < 8; k++) begin
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      octets[k] = {1'b0, quads[2*k]} + {1'b0, quads[2*k+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [15:0] re_use;
  logic [15:0] re_use_y;
  logic [15:0] re_negate;
  logic [15:0] im_use;
  logic [15:0] im_use_y;
  logic [15:0] im_negate;

  // Term 4i+j is conj(V_ia) V_jb G_ij. Below the diagonal G_ij is
  // conj(G_ji), which flips the sign of its imaginary part, and on the
  // diagonal G_ii is real.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [2:0] first;
        logic [2:0] second;
        logic nonzero;
        logic imaginary;
        logic negative;
        logic lower;
        logic diagonal;
        first = c_codes_a[3*i +: 3];
        second = c_codes_b[3*j +: 3];
        lower = i > j;
        diagonal = i == j;
        nonzero = first[0] & second[0];
        imaginary = first[2] ^ second[2];
        negative = first[1] ^ first[2] ^ second[1] ^ (first[2] & second[2]);
        re_use[4*i+j] = nonzero & !(diagonal & imaginary);
        re_use_y[4*i+j] = imaginary;
        re_negate[4*i+j] = re_use[4*i+j] & (imaginary ? !(negative ^ lower) : negative);
        im_use[4*i+j] = nonzero & !(diagonal & !imaginary);
        im_use_y[4*i+j] = !imaginary;
        im_negate[4*i+j] = im_use[4*i+j] & (imaginary ? negative : negative ^ lower);
      end
    end
  end

  logic p_valid;
  logic [15:0] p_re_use;
  logic [15:0] p_re_use_y;
  logic [15:0] p_re_negate;
  logic [4:0] p_re_count;
  logic [15:0] p_im_use;
  logic [15:0] p_im_use_y;
  logic [15:0] p_im_negate;
  logic [4:0] p_im_count;
  logic [5:0] p_index;
  logic [1:0] p_rank_m1;
  logic [1:0] p_scale;
  logic [3:0] p_slot;
  logic p_first;
  logic p_last;
  logic p_group_last;
  logic p_context_slot;
  logic p_load;

  assign p_load = c_valid & !stall;

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= stall ? p_valid : c_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (p_load) begin
      p_re_use <= re_use;
      p_re_use_y <= re_use_y;
      p_re_negate <= re_negate;
      p_re_count <= count_ones(re_negate);
      p_im_use <= im_use;
      p_im_use_y <= im_use_y;
      p_im_negate <= im_negate;
      p_im_count <= count_ones(im_negate);
      p_index <= c_index;
      p_rank_m1 <= c_rank_m1;
      p_scale <= c_scale;
      p_slot <= c_slot;
      p_first <= c_first;
      p_last <= c_last;
      p_group_last <= c_group_last;
      p_context_slot <= c_context_slot;
    end
  end

  assign group_done = p_valid & p_group_last & !stall;

  // stages T and S, 16-term sums
  logic [16*G_W-1:0] term_x;
  logic [16*G_W-1:0] term_y;

  // position of G_ij, i < j, in g_off
  function automatic int pair_of(input int low, input int high);
    if (low == 0) begin
      return high - 1;
    end
    if (low == 1) begin
      return high + 1;
    end
    return 5;
  endfunction

  // route G to the 16 terms
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i == j) begin : g_diagonal
        assign term_x[(4*i+j)*G_W +: G_W] = group_diag[i*G_W +: G_W];
        assign term_y[(4*i+j)*G_W +: G_W] = '0;
      end else begin : g_off
        localparam int PAIR = i < j ? pair_of(i, j) : pair_of(j, i);
        assign term_x[(4*i+j)*G_W +: G_W] = group_off_re[PAIR*G_W +: G_W];
        assign term_y[(4*i+j)*G_W +: G_W] = group_off_im[PAIR*G_W +: G_W];
      end
    end
  end

  logic t_valid;
  logic t_load;
  logic [5:0] t_index;
  logic [1:0] t_rank_m1;
  logic [1:0] t_scale;
  logic [3:0] t_slot;
  logic t_first;
  logic t_last;
  logic t_context_slot;

  assign t_load = p_valid & !stall;

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= stall ? t_valid : p_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (t_load) begin
      t_index <= p_index;
      t_rank_m1 <= p_rank_m1;
      t_scale <= p_scale;
      t_slot <= p_slot;
      t_first <= p_first;
      t_last <= p_last;
      t_context_slot <= p_context_slot;
    end
  end

  logic s_valid;
  logic s_load;
  logic [A_W-1:0] s_re;
  logic [A_W-1:0] s_im;
  logic [5:0] s_index;
  logic [1:0] s_rank_m1;
  logic [1:0] s_scale;
  logic [3:0] s_slot;
  logic s_first;
  logic s_last;
  logic s_context_slot;

  assign s_load = t_valid & !stall;

  tpmi_proj_adder u_re (
    .clk(gclk),
    .term_load(t_load),
    .sum_load(s_load),
    .term_x(term_x),
    .term_y(term_y),
    .use_term(p_re_use),
    .use_y(p_re_use_y),
    .negate(p_re_negate),
    .negate_count(p_re_count),
    .sum(s_re)
  );

  tpmi_proj_adder u_im (
    .clk(gclk),
    .term_load(t_load),
    .sum_load(s_load),
    .term_x(term_x),
    .term_y(term_y),
    .use_term(p_im_use),
    .use_y(p_im_use_y),
    .negate(p_im_negate),
    .negate_count(p_im_count),
    .sum(s_im)
  );

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= stall ? s_valid : t_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s_load) begin
      s_index <= t_index;
      s_rank_m1 <= t_rank_m1;
      s_scale <= t_scale;
      s_slot <= t_slot;
      s_first <= t_first;
      s_last <= t_last;
      s_context_slot <= t_context_slot;
    end
  end

  // assembly and output registers
  logic assemble;
  logic assembled;
  logic transfer;
  logic taken;
  logic out_valid;
  logic [A_W-1:0] asm_diag [4];
  logic [A_W-1:0] asm_off_re [6];
  logic [A_W-1:0] asm_off_im [6];
  logic [5:0] asm_index;
  logic [1:0] asm_rank_m1;
  logic [1:0] asm_scale;
  logic asm_context_slot;

  assign taken = out_valid & (|cand_ready);
  assign stall = assembled & out_valid & !taken;
  assign transfer = assembled & !stall;
  assign assemble = s_valid & !stall;

  // The first entry of a candidate clears the other slots, so a candidate
  // of lower rank leaves zeros in the entries it does not use.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (assemble && (s_first || s_slot == 4'(k))) begin
        asm_diag[k] <= s_slot == 4'(k) ? s_re : '0;
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (assemble && (s_first || s_slot == 4'(k + 4))) begin
        asm_off_re[k] <= s_slot == 4'(k + 4) ? s_re : '0;
        asm_off_im[k] <= s_slot == 4'(k + 4) ? s_im : '0;
      end
    end
    if (assemble && s_first) begin
      asm_index <= s_index;
      asm_rank_m1 <= s_rank_m1;
      asm_scale <= s_scale;
      asm_context_slot <= s_context_slot;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      assembled <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      assembled <= (assemble & s_last) | (assembled & !transfer);
      out_valid <= transfer | (out_valid & !taken);
    end
  end

  always_ff @(posedge gclk) begin
    if (transfer) begin
      for (int k = 0; k < 4; k++) begin
        cand_diag[k*A_W +: A_W] <= asm_diag[k];
      end
      for (int k = 0; k < 6; k++) begin
        cand_off_re[k*A_W +: A_W] <= asm_off_re[k];
        cand_off_im[k*A_W +: A_W] <= asm_off_im[k];
      end
      cand_index <= asm_index;
      cand_rank_m1 <= asm_rank_m1;
      cand_scale <= asm_scale;
      cand_ctx <= group_context[asm_context_slot];
    end
  end

  // offer to the ready engine of lowest index
  always_comb begin
    logic lower_ready;
    lower_ready = 1'b0;
    for (int k = 0; k < N_ENG; k++) begin
      cand_valid[k] = out_valid & cand_ready[k] & !lower_ready;
      lower_ready = lower_ready | cand_ready[k];
    end
  end

  assign busy = have_group | c_valid | p_valid | t_valid | s_valid | assembled | out_valid;

endmodule
