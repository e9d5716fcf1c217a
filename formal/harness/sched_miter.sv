// Scheduler miter with the captured rank limits

module miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        occ_done,
  input  logic [3:0]  occ_user,
  input  logic [3:0]  param_groups_m1,
  input  logic [1:0]  param_coherence,
  input  logic [23:0] param_noise,
  input  logic [2:0]  param_carrier,
  input  logic        rd_ready,
  input  logic        done_valid,
  input  logic        done_bank,
  input  logic [3:0]  done_user,
  input  logic        capture,
  input  logic [3:0]  capture_user,
  input  logic [1:0]  capture_limit
);

  logic [3:0]  gold_param_user, gate_param_user;
  logic [3:0]  gold_bank_limit, gate_bank_limit;
  logic [15:0] gold_busy_users, gate_busy_users;
  logic        gold_status_busy, gate_status_busy;
  logic        gold_rd_valid, gate_rd_valid;
  logic [7:0]  gold_rd_addr, gate_rd_addr;
  logic [38:0] gold_rd_ctx, gate_rd_ctx;
  logic        gold_rst_tap, gate_rst_tap;

  // Keep the limit that the estimator captured for each user. A limit is
  // written only at an edge whose previous cycle showed its user not busy
  // (assumption T, proved by est_capture), and freely at the first edge.
  logic [31:0] limit;
  logic [15:0] busy_before;
  logic        started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    busy_before <= gold_busy_users;
    if (capture && (!started || !busy_before[capture_user]))
      limit[capture_user*2 +: 2] <= capture_limit;
  end

  formal_gold gold (
    .clk(clk), .rst(rst), .scan_en(scan_en), .occ_done(occ_done), .occ_user(occ_user),
    .param_user(gold_param_user), .param_groups_m1(param_groups_m1), .param_coherence(param_coherence),
    .param_noise(param_noise), .param_carrier(param_carrier),
    .param_max_rank(limit[gold_param_user*2 +: 2]), .bank_limit(gold_bank_limit),
    .busy_users(gold_busy_users), .status_busy(gold_status_busy),
    .rd_valid(gold_rd_valid), .rd_ready(rd_ready), .rd_addr(gold_rd_addr), .rd_ctx(gold_rd_ctx),
    .done_valid(done_valid), .done_bank(done_bank), .done_user(done_user), .rst_tap(gold_rst_tap)
  );

  formal_gate gate (
    .clk(clk), .rst(rst), .scan_en(scan_en), .occ_done(occ_done), .occ_user(occ_user),
    .param_user(gate_param_user), .param_groups_m1(param_groups_m1), .param_coherence(param_coherence),
    .param_noise(param_noise), .param_carrier(param_carrier),
    .param_max_rank(limit[gate_param_user*2 +: 2]), .bank_limit(gate_bank_limit),
    .busy_users(gate_busy_users), .status_busy(gate_status_busy),
    .rd_valid(gate_rd_valid), .rd_ready(rd_ready), .rd_addr(gate_rd_addr), .rd_ctx(gate_rd_ctx),
    .done_valid(done_valid), .done_bank(done_bank), .done_user(done_user), .rst_tap(gate_rst_tap)
  );

  // start at the first edge of the power-up reset in the unit
  always @* begin
    if ($initstate) assume (gold_rst_tap);
  end

  // Track the window of each bank, from the handshake of the read of the
  // last group of the bank's user to the scorer's done for that bank. The
  // scorer loads a bank's limit and gives its done only inside the window
  // (assumption W). The core reset, which the scorer and the read path take
  // in the same cycle, closes both and voids a read in that cycle.
  logic [1:0] window = 2'b00;

  always @(posedge clk) begin
    if (gold_rst_tap)
      window <= 2'b00;
    else begin
      if (gold_rd_valid && rd_ready && gold_rd_ctx[8] && !gold_rd_ctx[9])
        window[0] <= 1'b1;
      else if (done_valid && !done_bank)
        window[0] <= 1'b0;
      if (gold_rd_valid && rd_ready && gold_rd_ctx[8] && gold_rd_ctx[9])
        window[1] <= 1'b1;
      else if (done_valid && done_bank)
        window[1] <= 1'b0;
    end
  end

  // take the scorer's done only inside the bank's window
  always @* begin
    if (done_valid && !gold_rst_tap) assume (window[done_bank]);
  end

  // compare the limits in their windows and every other output always
  always @* begin
    assert (gold_param_user == gate_param_user);
    assert (gold_busy_users == gate_busy_users);
    assert (gold_status_busy == gate_status_busy);
    assert (gold_rd_valid == gate_rd_valid);
    assert (gold_rd_addr == gate_rd_addr);
    assert (gold_rd_ctx == gate_rd_ctx);
    if (window[0]) assert (gold_bank_limit[1:0] == gate_bank_limit[1:0]);
    if (window[1]) assert (gold_bank_limit[3:2] == gate_bank_limit[3:2]);
  end

endmodule
