// Engine unit testbench

module tb_eng;
  import tpmi_pkg::*;

  localparam int WORD_W = 576;
  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY = 83;
  localparam int DIAG_LSB = 0;
  localparam int RE_LSB = DIAG_LSB + 4 * A_W;
  localparam int IM_LSB = RE_LSB + 6 * A_W;
  localparam int RANK_LSB = IM_LSB + 6 * A_W;
  localparam int SCALE_LSB = RANK_LSB + 2;
  localparam int INDEX_LSB = SCALE_LSB + 2;
  localparam int CTX_LSB = INDEX_LSB + 6;
  localparam int SCORE_LSB = CTX_LSB + CTX_W;
  localparam int GAP_LSB = SCORE_LSB + SCORE_W;
  localparam int VALID_BIT = GAP_LSB + 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [5:0] in_index = '0;
  logic [1:0] in_rank_m1 = '0;
  logic [1:0] in_scale = '0;
  logic [4*A_W-1:0] in_diag = '0;
  logic [6*A_W-1:0] in_off_re = '0;
  logic [6*A_W-1:0] in_off_im = '0;
  ctx_t in_ctx = '0;
  logic res_valid;
  logic [5:0] res_index;
  logic [SCORE_W-1:0] res_score;
  ctx_t res_ctx;

  logic [WORD_W-1:0] vectors [MAX_VECTORS];
  logic [WORD_W-1:0] expected [2 * MAX_VECTORS];
  logic [WORD_W-1:0] offered;
  int vector_count;
  longint cycle = 0;
  longint accept_cycle [2 * MAX_VECTORS];
  logic in_reset = 1'b0;
  int flushed = 0;
  longint last_accept = -100;
  longint ready_due = 0;
  int accepted = 0;
  int checked = 0;
  int passed = 0;
  int failed = 0;
  int protocol_errors = 0;
  int rate_accepts = 0;
  string path;
  int wanted;

  tpmi_eng dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_index(in_index),
    .in_rank_m1(in_rank_m1),
    .in_scale(in_scale),
    .in_diag(in_diag),
    .in_off_re(in_off_re),
    .in_off_im(in_off_im),
    .in_ctx(in_ctx),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_score(res_score),
    .res_ctx(res_ctx)
  );

  always #1 clk = ~clk;

  // count cycles and accepts
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      if (cycle - last_accept < 6) begin
        $display("FAIL accept %0d at cycle %0d, %0d cycles after the previous one", accepted, cycle, cycle - last_accept);
        protocol_errors++;
      end
      if (cycle - last_accept == 6) begin
        rate_accepts++;
      end
      accept_cycle[accepted] = cycle;
      expected[accepted] = offered;
      last_accept = cycle;
      ready_due = cycle + 6;
      accepted++;
    end
    if (in_valid && !in_ready && !rst && cycle >= ready_due) begin
      $display("FAIL in_ready low at cycle %0d, %0d cycles after an accept", cycle, cycle - last_accept);
      protocol_errors++;
    end
  end

  // control outputs are known once the first reset is over
  always @(posedge clk) begin
    if (cycle > 8 && ($isunknown(res_valid) || $isunknown(in_ready))) begin
      $display("FAIL unknown control output at cycle %0d", cycle);
      protocol_errors++;
    end
  end

  // check each result against the next expected candidate
  always @(posedge clk) begin
    if (res_valid && in_reset) begin
      $display("FAIL result at cycle %0d while the engine is reset", cycle);
      failed++;
    end else if (res_valid) begin
      logic [WORD_W-1:0] word;
      logic [SCORE_W-1:0] score;
      logic [5:0] index;
      ctx_t ctx;
      longint latency;
      if (checked >= accepted) begin
        $display("FAIL result at cycle %0d with no candidate in flight", cycle);
        failed++;
      end else begin
        word = expected[checked];
        score = word[SCORE_LSB +: SCORE_W];
        index = word[INDEX_LSB +: 6];
        ctx = word[CTX_LSB +: CTX_W];
        latency = cycle - accept_cycle[checked];
        if (res_score == score && res_index == index && res_ctx == ctx && latency == LATENCY) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL candidate %0d rank %0d: score %0d expected %0d, index %0d expected %0d, ctx %s, latency %0d expected %0d",
                     checked, word[RANK_LSB +: 2] + 1, res_score, score, res_index, index,
                     (res_ctx == ctx) ? "equal" : "differs", latency, LATENCY);
          end
        end
      end
      checked++;
      if (checked % 1000 == 0) begin
        $display("checked %0d results, %0d failed", checked, failed);
      end
    end
  end

  // offer one candidate after a gap and wait for its accept
  task automatic offer(input logic [WORD_W-1:0] word, input int gap);
    int previous;
    repeat (gap) @(negedge clk);
    offered = word;
    in_valid = 1'b1;
    in_index = word[INDEX_LSB +: 6];
    in_rank_m1 = word[RANK_LSB +: 2];
    in_scale = word[SCALE_LSB +: 2];
    in_diag = word[DIAG_LSB +: 4 * A_W];
    in_off_re = word[RE_LSB +: 6 * A_W];
    in_off_im = word[IM_LSB +: 6 * A_W];
    in_ctx = word[CTX_LSB +: CTX_W];
    previous = accepted;
    do begin
      @(negedge clk);
    end while (accepted == previous);
    in_valid = 1'b0;
    in_diag = 'x;
    in_off_re = 'x;
    in_off_im = 'x;
  endtask

  // offer the candidates, each after its gap
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    for (int n = 0; n < MAX_VECTORS; n++) begin
      vectors[n] = '0;
    end
    if (!$value$plusargs("count=%d", wanted)) begin
      wanted = 0;
    end
    if (wanted > MAX_VECTORS) begin
      $display("%0d candidates asked for, the testbench holds %0d", wanted, MAX_VECTORS);
      $display("0 passed, 1 failed");
      $fatal(1, "too many vectors");
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][VALID_BIT]) begin
      vector_count++;
    end
    $display("read %0d candidates from %s", vector_count, path);
    if (vector_count == 0 || (wanted != 0 && vector_count != wanted)) begin
      $display("0 passed, 1 failed");
      $fatal(1, "vector file incomplete");
    end

    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // drive on the falling edge, so that the rising edge samples settled values
    for (int n = 0; n < vector_count; n++) begin
      offer(vectors[n], vectors[n][GAP_LSB +: 8]);
      if ((n + 1) % 1000 == 0) begin
        $display("offered %0d candidates by cycle %0d", n + 1, cycle);
      end
    end

    // reset with candidates in flight, at a different point each round
    repeat (LATENCY + 20) @(negedge clk);
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 8; n++) begin
        offer(vectors[round * 8 + n], 0);
      end
      repeat (round * 17) @(negedge clk);
      $display("reset %0d at cycle %0d with %0d results outstanding", round, cycle, accepted - checked);
      rst = 1'b1;
      repeat (2) @(negedge clk);
      in_reset = 1'b1;
      flushed += accepted - checked;
      checked = accepted;
      repeat (4 + round) @(negedge clk);
      if (in_ready) begin
        $display("FAIL in_ready high during reset at cycle %0d", cycle);
        protocol_errors++;
      end
      rst = 1'b0;
      in_reset = 1'b0;
      last_accept = -100;
      ready_due = cycle + 3;
      repeat (round) @(negedge clk);
    end

    // run again after the resets
    for (int n = 0; n < 200 && n < vector_count; n++) begin
      offer(vectors[vector_count - 1 - n], vectors[n][GAP_LSB +: 8] % 20);
    end

    repeat (LATENCY + 20) @(posedge clk);
    if (checked != accepted) begin
      $display("FAIL %0d results for %0d candidates", checked, accepted);
      failed += accepted - checked;
    end
    $display("%0d candidates flushed by resets", flushed);
    if (protocol_errors != 0) begin
      failed += protocol_errors;
    end
    $display("%0d accepts came 6 cycles after the previous one", rate_accepts);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
