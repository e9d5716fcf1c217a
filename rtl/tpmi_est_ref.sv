// SRS reference generator

module tpmi_est_ref (
  input  logic               clk,
  input  logic               rst,

  // run control from the checks
  input  logic               start,
  input  logic               step,
  input  logic [10:0]        start_root,
  input  logic [10:0]        start_length,
  input  logic [23:0]        start_recip,
  input  logic [3:0]         start_ncs,
  input  logic               start_comb4,

  // conjugate reference of each accepted RE
  input  logic               in_valid,
  output logic               out_valid,
  output logic signed [15:0] out_cos,
  output logic signed [15:0] out_sin,
  output logic               active
);

  // shape of the run
  logic [10:0] root;
  logic [10:0] length;
  logic [23:0] recip;
  logic [3:0]  ncs;
  logic        comb4;

  // recurrences, aligned with the RE in the first stage
  logic [10:0] zc_phase;
  logic [10:0] zc_step;
  logic [10:0] zc_left;
  logic [3:0]  shift;

  logic [11:0] phase_sum;
  logic [11:0] phase_less;
  logic [11:0] step_sum;
  logic [11:0] step_less;
  logic [4:0]  shift_sum;
  logic [3:0]  shift_next;

  // pipeline
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic [3:0]         shift_2;
  logic [3:0]         shift_3;
  logic               comb4_2;
  logic               comb4_3;
  logic signed [36:0] product;
  logic [9:0]         shift_phase;
  logic [9:0]         psi;
  logic [7:0]         sin_offset;
  logic [14:0]        sin_table;
  logic [14:0]        cos_table;
  logic [14:0]        sin_magnitude;
  logic [14:0]        cos_magnitude;
  logic               sin_negative;
  logic               cos_negative;

  // hold the run's shape
  always_ff @(posedge clk) begin
    if (start) begin
      root <= start_root;
      length <= start_length;
      recip <= start_recip;
      ncs <= start_ncs;
      comb4 <= start_comb4;
    end
  end

  // add modulo N_ZC
  assign phase_sum = 12'(zc_phase) + 12'(zc_step);
  assign phase_less = phase_sum - 12'(length);
  assign step_sum = 12'(zc_step) + 12'(root);
  assign step_less = step_sum - 12'(length);

  // add the cyclic shift modulo 8 or 12
  assign shift_sum = 5'(shift) + 5'(ncs);

  always_comb begin
    if (!comb4)
      shift_next = {1'b0, shift_sum[2:0]};
    else if (shift_sum >= 5'd24)
      shift_next = 4'(shift_sum - 5'd24);
    else if (shift_sum >= 5'd12)
      shift_next = 4'(shift_sum - 5'd12);
    else
      shift_next = shift_sum[3:0];
  end

  // step both recurrences, restarting where m wraps to 0
  always_ff @(posedge clk) begin
    if (start) begin
      zc_phase <= 11'd0;
      zc_step <= start_root;
      zc_left <= start_length - 11'd1;
      shift <= 4'd0;
    end else if (step) begin
      if (zc_left == 11'd0) begin
        zc_phase <= 11'd0;
        zc_step <= root;
        zc_left <= length - 11'd1;
      end else begin
        zc_phase <= phase_less[11] ? phase_sum[10:0] : phase_less[10:0];
        zc_step <= step_less[11] ? step_sum[10:0] : step_less[10:0];
        zc_left <= zc_left - 11'd1;
      end
      shift <= shift_next;
    end
  end

  // multiply P by R
  tpmi_mult #(
    .A_W(25),
    .B_W(12)
  ) u_phase_mult (
    .clk(clk),
    .a({1'b0, recip}),
    .b({1'b0, zc_phase}),
    .p(product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_2 <= in_valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      out_valid <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      shift_2 <= shift;
      comb4_2 <= comb4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      shift_3 <= shift_2;
      comb4_3 <= comb4_2;
    end
  end

  // look up round(1024 c / M)
  always_comb begin
    if (!comb4_3) begin
      shift_phase = {shift_3[2:0], 7'd0};
    end else begin
      case (shift_3)
        4'd0: shift_phase = 10'd0;
        4'd1: shift_phase = 10'd85;
        4'd2: shift_phase = 10'd171;
        4'd3: shift_phase = 10'd256;
        4'd4: shift_phase = 10'd341;
        4'd5: shift_phase = 10'd427;
        4'd6: shift_phase = 10'd512;
        4'd7: shift_phase = 10'd597;
        4'd8: shift_phase = 10'd683;
        4'd9: shift_phase = 10'd768;
        4'd10: shift_phase = 10'd853;
        default: shift_phase = 10'd939;
      endcase
    end
  end

  // round P R to 1/1024 turn and take the shift off
  always_ff @(posedge clk) begin
    if (valid_3)
      psi <= product[23:14] + 10'(product[13]) - shift_phase;
  end

  // fold the phase into the first quadrant
  // The cosine offset is always 255 minus the sine offset.
  assign sin_offset = psi[8] ? ~psi[7:0] : psi[7:0];

  tpmi_est_sine u_table (
    .offset(sin_offset),
    .value(sin_table),
    .mirror(cos_table)
  );

  always_ff @(posedge clk) begin
    if (valid_4) begin
      sin_magnitude <= sin_table;
      cos_magnitude <= cos_table;
      sin_negative <= psi[9];
      cos_negative <= psi[9] ^ psi[8];
    end
  end

  // apply the quadrant's sign
  always_ff @(posedge clk) begin
    if (valid_5) begin
      out_sin <= sin_negative ? -signed'({1'b0, sin_magnitude}) : signed'({1'b0, sin_magnitude});
      out_cos <= cos_negative ? -signed'({1'b0, cos_magnitude}) : signed'({1'b0, cos_magnitude});
    end
  end

  assign active = in_valid || valid_2 || valid_3 || valid_4 || valid_5 || out_valid;

endmodule
