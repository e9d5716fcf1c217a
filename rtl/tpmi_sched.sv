// Scheduler

module tpmi_sched import tpmi_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        occ_done,
  input  logic [3:0]  occ_user,
  output logic [3:0]  param_user,
  input  logic [3:0]  param_groups_m1,
  input  logic [1:0]  param_coherence,
  input  logic [23:0] param_noise,
  input  logic [2:0]  param_carrier,
  output logic [15:0] busy_users,
  output logic        status_busy,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [7:0]  rd_addr,
  output ctx_t        rd_ctx,
  input  logic        done_valid,
  input  logic        done_bank,
  input  logic [3:0]  done_user
);

  logic        rst_tap;
  logic        rst_tap_q;
  logic        gate_enable;
  logic        gclk;
  logic [15:0] queued;
  logic [15:0] queued_next;
  logic [3:0]  pick_user;
  logic        start;
  logic        next_bank;
  logic [1:0]  bank_busy;
  logic [1:0]  bank_busy_next;
  logic [3:0]  bank_user [2];
  logic [3:0]  bank_user_next [2];
  logic [15:0] busy_next;
  logic        issuing;
  logic [1:0]  lookup_count;
  logic        bank;
  logic [3:0]  group;
  logic        last_group;
  logic        issue;
  logic [3:0]  groups_m1;
  logic [1:0]  coherence;
  logic [23:0] noise;
  logic [2:0]  carrier;

  // tap the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // start when the read port is idle and the next bank is free
  assign start = !issuing & (|queued) & !bank_busy[next_bank];

  // unit clock gate, left closed while a queued user waits for its bank
  assign gate_enable = occ_done | done_valid | start | issuing | rd_valid | rst_tap | rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // pick the lowest queued user
  always_comb begin
    pick_user = 4'd0;
    for (int u = N_USERS - 1; u >= 0; u--) begin
      if (queued[u]) begin
        pick_user = 4'(u);
      end
    end
  end

  // queue, banks and busy users
  always_comb begin
    queued_next = queued;
    if (start) begin
      queued_next[pick_user] = 1'b0;
    end
    if (occ_done) begin
      queued_next[occ_user] = 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy_next[b] = bank_busy[b];
      bank_user_next[b] = bank_user[b];
      if (done_valid && done_bank == 1'(b)) begin
        bank_busy_next[b] = 1'b0;
      end
      if (start && next_bank == 1'(b)) begin
        bank_busy_next[b] = 1'b1;
        bank_user_next[b] = pick_user;
      end
    end
  end

  always_comb begin
    busy_next = queued_next;
    for (int b = 0; b < 2; b++) begin
      if (bank_busy_next[b]) begin
        busy_next[bank_user_next[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      queued <= '0;
      bank_busy <= '0;
      next_bank <= 1'b0;
      busy_users <= '0;
      status_busy <= 1'b0;
    end else begin
      queued <= queued_next;
      bank_busy <= bank_busy_next;
      next_bank <= next_bank ^ start;
      busy_users <= busy_next;
      status_busy <= |bank_busy_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      bank_user[next_bank] <= pick_user;
    end
  end

  // check the user that the scorer frees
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
    if (!rst_tap && reset_acted && done_valid)
      done_user_check : assert (done_user == bank_user[done_bank]);
  end
  // synthesis translate_on

  // look up the user's parameters
  // The estimator may take one register stage each way, so the parameters
  // are sampled at the third edge after param_user changes.
  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      param_user <= 4'd0;
      issuing <= 1'b0;
      lookup_count <= 2'd0;
    end else begin
      if (start) begin
        param_user <= pick_user;
      end
      issuing <= start | (issuing & !(issue & last_group));
      if (start) begin
        lookup_count <= 2'd3;
      end else if (lookup_count != 2'd0) begin
        lookup_count <= lookup_count - 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      bank <= next_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (lookup_count == 2'd1) begin
      groups_m1 <= param_groups_m1;
      coherence <= param_coherence;
      noise <= param_noise;
      carrier <= param_carrier;
    end
  end

  // issue one read per group
  assign last_group = group == groups_m1;
  assign issue = issuing & lookup_count == 2'd0 & (!rd_valid | rd_ready);

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      group <= 4'd0;
      rd_valid <= 1'b0;
    end else begin
      if (start) begin
        group <= 4'd0;
      end else if (issue) begin
        group <= group + 4'd1;
      end
      rd_valid <= issue | (rd_valid & !rd_ready);
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      rd_addr <= {param_user, group};
      rd_ctx.noise <= noise;
      rd_ctx.carrier <= carrier;
      rd_ctx.coherence <= coherence;
      rd_ctx.bank <= bank;
      rd_ctx.last <= last_group;
      rd_ctx.group <= group;
      rd_ctx.user <= param_user;
    end
  end

endmodule
