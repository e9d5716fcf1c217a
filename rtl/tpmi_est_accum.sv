// Port separation and group sums

module tpmi_est_accum (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_phase,
  input  logic               in_used,
  input  logic               in_group_start,
  input  logic [3:0]         in_group,
  input  logic               in_final,
  input  logic               in_complete,
  input  logic [3:0]         in_user,
  input  logic [1:0]         in_rxport,
  input  logic signed [17:0] in_real,
  input  logic signed [17:0] in_imag,

  // finished group, eight sums with UE port p in lanes 2p (I) and 2p+1 (Q)
  // At most 64 blocks of terms below 2^18 keep each sum within 25 bits.
  output logic               group_valid,
  output logic [8*25-1:0]    group_sums,
  output logic [5:0]         group_blocks,
  output logic [3:0]         group_user,
  output logic [1:0]         group_rxport,
  output logic [3:0]         group_index,
  output logic               group_complete,
  output logic               active
);

  logic signed [24:0] sum [8];
  logic signed [24:0] sum_next [8];
  logic signed [24:0] term [8];
  logic [5:0]         blocks;
  logic [5:0]         blocks_next;
  logic [3:0]         sum_user;
  logic [1:0]         sum_rxport;
  logic [3:0]         sum_group;
  logic               restart;
  logic signed [24:0] z_real;
  logic signed [24:0] z_imag;
  logic               final_valid;
  logic               final_complete;

  assign restart = in_first || in_group_start;
  assign z_real = 25'(in_real);
  assign z_imag = 25'(in_imag);

  // turn the RE by (-j)^(p k) for each UE port p
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      case (2'(port * in_phase))
        2'd0: begin
          term[2*port] = z_real;
          term[2*port+1] = z_imag;
        end
        2'd1: begin
          term[2*port] = z_imag;
          term[2*port+1] = -z_real;
        end
        2'd2: begin
          term[2*port] = -z_real;
          term[2*port+1] = -z_imag;
        end
        default: begin
          term[2*port] = -z_imag;
          term[2*port+1] = z_real;
        end
      endcase
    end
  end

  // add the RE into its group, skipping the partial last block
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sum_next[lane] = (restart ? 25'sd0 : sum[lane]) + (in_used ? term[lane] : 25'sd0);
    end
  end

  // count the used blocks, modulo 64
  always_comb begin
    blocks_next = blocks;
    if (in_phase == 2'd0)
      blocks_next = (restart ? 6'd0 : blocks) + 6'(in_used);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum <= sum_next;
      blocks <= blocks_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && restart) begin
      sum_user <= in_user;
      sum_rxport <= in_rxport;
      sum_group <= in_group;
    end
  end

  // hand over a group when the next one starts, or after its run's correct eop
  // A run that is dropped later keeps the groups that it handed over. Its
  // user is not busy, and the next complete occasion writes every group again.
  always_ff @(posedge clk) begin
    if (rst)
      final_valid <= 1'b0;
    else
      final_valid <= in_valid && in_final;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      final_complete <= in_complete;
  end

  assign group_valid = (in_valid && in_group_start) || final_valid;
  assign group_blocks = blocks;
  assign group_user = sum_user;
  assign group_rxport = sum_rxport;
  assign group_index = sum_group;
  assign group_complete = final_valid && final_complete;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign group_sums[lane*25 +: 25] = sum[lane];
  end

  assign active = final_valid;

endmodule
