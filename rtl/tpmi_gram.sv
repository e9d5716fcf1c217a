// Gram unit

module tpmi_gram import tpmi_pkg::*; (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             h_valid,
  output logic             h_ready,
  input  logic [511:0]     h_data,
  input  ctx_t             h_ctx,
  output logic             g_valid,
  input  logic             g_ready,
  output logic [4*G_W-1:0] g_diag,
  output logic [6*G_W-1:0] g_off_re,
  output logic [6*G_W-1:0] g_off_im,
  output ctx_t             g_ctx
);

  localparam int ACC_W = 35;
  localparam int LOW_W = 18;
  localparam int HIGH_W = ACC_W - LOW_W;
  localparam int LAST_ENTRY = 9;

  logic                     rst_tap;
  logic                     rst_tap_q;
  logic                     gate_enable;
  logic                     gclk;
  logic                     start;
  logic                     running;
  logic                     final_step;
  logic [3:0]               entry;
  logic [1:0]               port;
  logic [1:0]               column_i;
  logic [1:0]               column_j;
  logic                     operand_valid;
  logic [5:0]               operand_tag;
  logic [31:0]              operand_x;
  logic [31:0]              operand_y;
  logic                     middle_valid;
  logic [5:0]               middle_tag;
  logic                     product_valid;
  logic [5:0]               product_tag;
  logic signed [31:0]       product_re_re;
  logic signed [31:0]       product_im_im;
  logic signed [31:0]       product_re_im;
  logic signed [31:0]       product_im_re;
  logic                     product_first;
  logic [ACC_W-1:0]         re_term_a;
  logic [ACC_W-1:0]         re_term_b;
  logic [ACC_W-1:0]         im_term_a;
  logic [ACC_W-1:0]         im_term_b;
  logic [ACC_W-1:0]         re_base_sum;
  logic [ACC_W-1:0]         re_base_carry;
  logic [ACC_W-1:0]         im_base_sum;
  logic [ACC_W-1:0]         im_base_carry;
  logic [ACC_W-1:0]         re_half_sum;
  logic [ACC_W-1:0]         re_half_carry;
  logic [ACC_W-1:0]         im_half_sum;
  logic [ACC_W-1:0]         im_half_carry;
  logic                     acc_valid;
  logic                     acc_last;
  logic [3:0]               acc_entry;
  logic [ACC_W-1:0]         re_sum;
  logic [ACC_W-1:0]         re_carry;
  logic [ACC_W-1:0]         im_sum;
  logic [ACC_W-1:0]         im_carry;
  logic [LOW_W:0]           re_low_total;
  logic [LOW_W:0]           im_low_total;
  logic                     low_valid;
  logic [3:0]               low_entry;
  logic [LOW_W-9:0]         low_re_bits;
  logic [LOW_W-9:0]         low_im_bits;
  logic                     low_re_carry;
  logic                     low_im_carry;
  logic [HIGH_W-1:0]        low_re_high_sum;
  logic [HIGH_W-1:0]        low_re_high_carry;
  logic [HIGH_W-1:0]        low_im_high_sum;
  logic [HIGH_W-1:0]        low_im_high_carry;
  logic [G_W-1:0]           re_value;
  logic [G_W-1:0]           im_value;
  logic                     buffer_busy;
  logic                     result_full;
  logic                     transfer;
  logic [4*G_W-1:0]         next_diag;
  logic [6*G_W-1:0]         next_off_re;
  logic [6*G_W-1:0]         next_off_im;
  ctx_t                     next_ctx;

  // tap the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // unit clock gate
  assign gate_enable = (h_valid & !buffer_busy) | running | operand_valid | middle_valid | product_valid | acc_valid | low_valid | (result_full & !g_valid) | (g_valid & g_ready) | rst_tap | rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Read H in place: h_ready is asserted with the last operand load, so the
  // channel buffer holds h_data until then. It comes from a register because
  // it enables the whole output bank of the channel buffer.
  assign start = h_valid & !buffer_busy;
  assign final_step = running & entry == 4'(LAST_ENTRY) & port == 2'd3;

  // step through ten entries and four receive ports
  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      running <= 1'b0;
      entry <= 4'd0;
      port <= 2'd0;
      h_ready <= 1'b0;
    end else begin
      running <= start | (running & !final_step);
      h_ready <= running & entry == 4'(LAST_ENTRY) & port == 2'd2;
      if (start) begin
        entry <= 4'd0;
        port <= 2'd0;
      end else if (running) begin
        port <= port + 2'd1;
        if (port == 2'd3) begin
          entry <= entry + 4'd1;
        end
      end
    end
  end

  // map the entry to its columns, diagonal first
  always_comb begin
    case (entry)
      4'd0: {column_i, column_j} = {2'd0, 2'd0};
      4'd1: {column_i, column_j} = {2'd1, 2'd1};
      4'd2: {column_i, column_j} = {2'd2, 2'd2};
      4'd3: {column_i, column_j} = {2'd3, 2'd3};
      4'd4: {column_i, column_j} = {2'd0, 2'd1};
      4'd5: {column_i, column_j} = {2'd0, 2'd2};
      4'd6: {column_i, column_j} = {2'd0, 2'd3};
      4'd7: {column_i, column_j} = {2'd1, 2'd2};
      4'd8: {column_i, column_j} = {2'd1, 2'd3};
      default: {column_i, column_j} = {2'd2, 2'd3};
    endcase
  end

  // select H_ri and H_rj
  always_ff @(posedge gclk) begin
    if (running) begin
      operand_x <= h_data[{port, column_i, 5'd0} +: 32];
      operand_y <= h_data[{port, column_j, 5'd0} +: 32];
      operand_tag <= {entry, port};
    end
  end

  // conj(x) y as four real products
  tpmi_mult #(.A_W(16), .B_W(16)) u_mult_re_re (
    .clk(gclk),
    .a(operand_x[15:0]),
    .b(operand_y[15:0]),
    .p(product_re_re)
  );

  tpmi_mult #(.A_W(16), .B_W(16)) u_mult_im_im (
    .clk(gclk),
    .a(operand_x[31:16]),
    .b(operand_y[31:16]),
    .p(product_im_im)
  );

  tpmi_mult #(.A_W(16), .B_W(16)) u_mult_re_im (
    .clk(gclk),
    .a(operand_x[15:0]),
    .b(operand_y[31:16]),
    .p(product_re_im)
  );

  tpmi_mult #(.A_W(16), .B_W(16)) u_mult_im_re (
    .clk(gclk),
    .a(operand_x[31:16]),
    .b(operand_y[15:0]),
    .p(product_im_re)
  );

  // carry the step tag alongside the multipliers
  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      operand_valid <= 1'b0;
      middle_valid <= 1'b0;
      product_valid <= 1'b0;
      acc_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      operand_valid <= running;
      middle_valid <= operand_valid;
      product_valid <= middle_valid;
      acc_valid <= product_valid;
      low_valid <= acc_valid & acc_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (operand_valid) begin
      middle_tag <= operand_tag;
    end
  end

  always_ff @(posedge gclk) begin
    if (middle_valid) begin
      product_tag <= middle_tag;
    end
  end

  // Accumulate in carry-save form to keep the 35-bit sums off a carry chain.
  // The first port seeds the sum with 128 for the rounding, and the spare
  // carry bit 0 of the imaginary part adds the 1 of each negated product.
  assign product_first = product_tag[1:0] == 2'd0;
  assign re_term_a = ACC_W'(product_re_re);
  assign re_term_b = ACC_W'(product_im_im);
  assign im_term_a = ACC_W'(product_re_im);
  assign im_term_b = ~ACC_W'(product_im_re);

  assign re_base_sum = product_first ? ACC_W'(128) : re_sum;
  assign re_base_carry = product_first ? '0 : re_carry;
  assign im_base_sum = product_first ? ACC_W'(128) : im_sum;
  assign im_base_carry = product_first ? '0 : im_carry;

  assign re_half_sum = re_base_sum ^ re_base_carry ^ re_term_a;
  assign re_half_carry = {(re_base_sum[ACC_W-2:0] & re_base_carry[ACC_W-2:0]) | (re_base_sum[ACC_W-2:0] & re_term_a[ACC_W-2:0]) | (re_base_carry[ACC_W-2:0] & re_term_a[ACC_W-2:0]), 1'b0};
  assign im_half_sum = im_base_sum ^ im_base_carry ^ im_term_a;
  assign im_half_carry = {(im_base_sum[ACC_W-2:0] & im_base_carry[ACC_W-2:0]) | (im_base_sum[ACC_W-2:0] & im_term_a[ACC_W-2:0]) | (im_base_carry[ACC_W-2:0] & im_term_a[ACC_W-2:0]), 1'b1};

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      re_sum <= re_half_sum ^ re_half_carry ^ re_term_b;
      re_carry <= {(re_half_sum[ACC_W-2:0] & re_half_carry[ACC_W-2:0]) | (re_half_sum[ACC_W-2:0] & re_term_b[ACC_W-2:0]) | (re_half_carry[ACC_W-2:0] & re_term_b[ACC_W-2:0]), 1'b0};
      im_sum <= im_half_sum ^ im_half_carry ^ im_term_b;
      im_carry <= {(im_half_sum[ACC_W-2:0] & im_half_carry[ACC_W-2:0]) | (im_half_sum[ACC_W-2:0] & im_term_b[ACC_W-2:0]) | (im_half_carry[ACC_W-2:0] & im_term_b[ACC_W-2:0]), 1'b0};
      acc_last <= product_tag[1:0] == 2'd3;
      acc_entry <= product_tag[5:2];
    end
  end

  // resolve the low 18 bits
  assign re_low_total = {1'b0, re_sum[LOW_W-1:0]} + {1'b0, re_carry[LOW_W-1:0]};
  assign im_low_total = {1'b0, im_sum[LOW_W-1:0]} + {1'b0, im_carry[LOW_W-1:0]};

  always_ff @(posedge gclk) begin
    if (acc_valid && acc_last) begin
      low_entry <= acc_entry;
      low_re_bits <= re_low_total[LOW_W-1:8];
      low_im_bits <= im_low_total[LOW_W-1:8];
      low_re_carry <= re_low_total[LOW_W];
      low_im_carry <= im_low_total[LOW_W];
      low_re_high_sum <= re_sum[ACC_W-1:LOW_W];
      low_re_high_carry <= re_carry[ACC_W-1:LOW_W];
      low_im_high_sum <= im_sum[ACC_W-1:LOW_W];
      low_im_high_carry <= im_carry[ACC_W-1:LOW_W];
    end
  end

  // resolve the high 17 bits, which drops the 8 rounded bits
  assign re_value = {low_re_high_sum + low_re_high_carry + HIGH_W'(low_re_carry), low_re_bits};
  assign im_value = {low_im_high_sum + low_im_high_carry + HIGH_W'(low_im_carry), low_im_bits};

  // fill the next result, entry by entry
  for (genvar k = 0; k < 4; k++) begin : g_fill_diag
    always_ff @(posedge gclk) begin
      if (low_valid && low_entry == 4'(k)) begin
        next_diag[G_W*k +: G_W] <= re_value;
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_fill_off
    always_ff @(posedge gclk) begin
      if (low_valid && low_entry == 4'(k + 4)) begin
        next_off_re[G_W*k +: G_W] <= re_value;
        next_off_im[G_W*k +: G_W] <= im_value;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      next_ctx <= h_ctx;
    end
  end

  // hand the result to the output buffer once it is free
  assign transfer = result_full & (!g_valid | g_ready);

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      buffer_busy <= 1'b0;
      result_full <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      buffer_busy <= start | (buffer_busy & !transfer);
      result_full <= (low_valid & low_entry == 4'(LAST_ENTRY)) | (result_full & !transfer);
      g_valid <= transfer | (g_valid & !g_ready);
    end
  end

  always_ff @(posedge gclk) begin
    if (transfer) begin
      g_diag <= next_diag;
      g_off_re <= next_off_re;
      g_off_im <= next_off_im;
      g_ctx <= next_ctx;
    end
  end

endmodule
