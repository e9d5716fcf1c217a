// Projection and scorer testbench

`timescale 1ns / 1ps

module tb;
  import tpmi_pkg::*;

  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_GROUPS = 256;
  localparam int MAX_REPORTS = 256;
  localparam int MAX_DIRECT = 16384;
  localparam int ENGINE_LATENCY = 20;
  localparam int THROUGHPUT_LIMIT = 215;
  localparam int SEGMENT_TIMEOUT = 40000;

  localparam int KIND_CHAINED = 0;
  localparam int KIND_RESET = 1;
  localparam int KIND_DIRECT = 2;
  localparam int KIND_THROUGHPUT = 3;
  localparam int ENGINES_BOTH = 0;
  localparam int ENGINE_LOW = 1;
  localparam int ENGINE_HIGH = 2;
  localparam int ENGINES_RANDOM = 3;
  localparam int LOC_ALWAYS = 0;
  localparam int LOC_RANDOM = 1;
  localparam int LOC_BLOCKED = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // units under test
  logic g_valid = 1'b0;
  logic g_ready;
  logic [4*G_W-1:0] g_diag = '0;
  logic [6*G_W-1:0] g_off_re = '0;
  logic [6*G_W-1:0] g_off_im = '0;
  ctx_t g_ctx = '0;
  logic [N_ENG-1:0] cand_valid;
  logic [N_ENG-1:0] cand_ready = '0;
  logic [5:0] cand_index;
  logic [1:0] cand_rank_m1;
  logic [1:0] cand_scale;
  logic [4*A_W-1:0] cand_diag;
  logic [6*A_W-1:0] cand_off_re;
  logic [6*A_W-1:0] cand_off_im;
  ctx_t cand_ctx;

  logic [N_ENG-1:0] res_valid = '0;
  logic [N_ENG*6-1:0] res_index = '0;
  logic [N_ENG*SCORE_W-1:0] res_score = '0;
  logic [N_ENG*CTX_W-1:0] res_ctx = '0;
  logic loc_valid;
  logic loc_ready = 1'b0;
  logic [63:0] loc_data;
  logic done_valid;
  logic done_bank;
  logic [3:0] done_user;
  logic report_event;

  tpmi_proj u_proj (
    .clk(clk),
    .rst(rst),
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

  tpmi_score u_score (
    .clk(clk),
    .rst(rst),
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

  logic [5:0] rom_index = '0;
  logic [1:0] rom_rank_m1;
  logic [1:0] rom_scale;
  logic [47:0] rom_matrix;
  logic [5:0] order_position = '0;
  logic [5:0] order_index;
  logic [1:0] order_rank_m1;

  tpmi_codebook u_codebook (
    .index(rom_index),
    .rank_m1(rom_rank_m1),
    .scale(rom_scale),
    .matrix(rom_matrix)
  );

  tpmi_proj_order u_order (
    .position(order_position),
    .index(order_index),
    .rank_m1(order_rank_m1)
  );

  logic model_ren = 1'b0;
  logic model_wen = 1'b0;
  logic [5:0] model_raddr = '0;
  logic [5:0] model_waddr = '0;
  logic [63:0] model_wdata = '0;
  logic [63:0] model_wmask = '0;
  logic [63:0] model_rdata;

  fakeregfile_64x64 u_model (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(model_rdata),
    .wen_in(model_wen),
    .ren_in(model_ren),
    .raddr_in(model_raddr),
    .waddr_in(model_waddr),
    .wdata_in(model_wdata),
    .wmask_in(model_wmask)
  );

  // expected data
  logic [95:0] segments [MAX_SEGMENTS];
  logic [471:0] groups [MAX_GROUPS];
  logic [499:0] candidates [MAX_GROUPS*64];
  logic [14:0] scores [MAX_GROUPS*64];
  logic [71:0] reports [MAX_REPORTS];
  logic [121:0] direct [MAX_DIRECT];
  logic [51:0] codebook [62];
  logic [63:0] subsets [4];
  logic [31:0] counts [4];

  int passed = 0;
  int failed = 0;

  // count one check
  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 25) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // engine stand-ins
  typedef struct {
    int due;
    logic [5:0] index;
    logic [SCORE_W-1:0] score;
    logic [CTX_W-1:0] ctx;
  } result_t;

  result_t pending_results [N_ENG][$];
  int engine_mode = ENGINES_BOTH;
  int cooldown [N_ENG];
  bit engines_enabled = 1'b1;
  bit direct_mode = 1'b0;
  int direct_first = 0;
  int direct_length = 0;
  int direct_step = 0;
  int expect_group = 0;
  int group_seen = 0;
  logic [63:0] group_mask = '0;
  int accepted = 0;
  int results_sent = 0;

  // check a candidate against the model
  function automatic void check_candidate(input int engine);
    logic [471:0] group_word;
    logic [499:0] expected;
    logic [499:0] actual;
    logic [1:0] coherence;
    group_word = groups[expect_group];
    coherence = group_word[16*G_W+10 +: 2];
    expected = candidates[expect_group*64 + int'(cand_index)];
    actual = {cand_rank_m1, cand_scale, cand_off_im, cand_off_re, cand_diag};
    check(subsets[coherence][cand_index] && !group_mask[cand_index],
          $sformatf("candidate %0d of group %0d outside its subset or repeated", cand_index, expect_group));
    check(actual == expected, $sformatf("candidate %0d of group %0d: A %h, expected %h", cand_index, expect_group,
                                        actual, expected));
    check(cand_ctx == group_word[16*G_W +: CTX_W], $sformatf("context of candidate %0d", cand_index));
    group_mask[cand_index] = 1'b1;
    group_seen++;
    pending_results[engine].push_back('{cycle + ENGINE_LATENCY, cand_index, scores[expect_group*64 + int'(cand_index)],
                                        cand_ctx});
    if (group_seen == (coherence == 2'd0 ? 12 : coherence == 2'd1 ? 32 : 62)) begin
      expect_group++;
      group_seen = 0;
      group_mask = '0;
    end
  endfunction

  always @(posedge clk) begin
    logic lower_ready;
    lower_ready = 1'b0;
    for (int k = 0; k < N_ENG; k++) begin
      if (cand_valid[k] && !cand_ready[k]) begin
        check(1'b0, $sformatf("engine %0d offered a candidate while not ready", k));
      end
      if (cand_valid[k] && lower_ready) begin
        check(1'b0, $sformatf("engine %0d offered a candidate while a lower engine is ready", k));
      end
      lower_ready = lower_ready | cand_ready[k];
    end
    if (!$onehot0(cand_valid)) begin
      check(1'b0, "candidate offered to more than one engine");
    end

    // accept candidates
    for (int k = 0; k < N_ENG; k++) begin
      if (cand_valid[k] && cand_ready[k]) begin
        accepted++;
        check_candidate(k);
        cooldown[k] = 5;
      end else if (cooldown[k] > 0) begin
        cooldown[k]--;
      end
    end

    // ready for the next cycle
    for (int k = 0; k < N_ENG; k++) begin
      bit allow;
      case (engine_mode)
        ENGINE_LOW: allow = k == 0;
        ENGINE_HIGH: allow = k == N_ENG - 1;
        ENGINES_RANDOM: allow = ($urandom % 8) < 5;
        default: allow = 1'b1;
      endcase
      cand_ready[k] <= engines_enabled && allow && cooldown[k] == 0;
    end

    // results after the fixed latency, or the direct stimulus
    if (direct_mode) begin
      logic [121:0] line;
      line = direct_step < direct_length ? direct[direct_first + direct_step] : '0;
      direct_step++;
      res_valid <= line[1:0];
      res_index <= {line[67:62], line[7:2]};
      res_score <= {line[82:68], line[22:8]};
      res_ctx <= {line[121:83], line[61:23]};
      results_sent += int'(line[0]) + int'(line[1]);
    end else begin
      for (int k = 0; k < N_ENG; k++) begin
        if (pending_results[k].size() > 0 && pending_results[k][0].due <= cycle) begin
          res_valid[k] <= 1'b1;
          res_index[k*6 +: 6] <= pending_results[k][0].index;
          res_score[k*SCORE_W +: SCORE_W] <= pending_results[k][0].score;
          res_ctx[k*CTX_W +: CTX_W] <= pending_results[k][0].ctx;
          void'(pending_results[k].pop_front());
          results_sent++;
        end else begin
          res_valid[k] <= 1'b0;
        end
      end
    end
  end

  // report sink
  int loc_mode = LOC_ALWAYS;
  int expect_report = 0;
  int expect_done = 0;
  int report_limit = 0;
  int last_done_cycle = 0;
  int done_count = 0;
  int worst_interval = 0;
  bit measuring = 1'b0;
  logic held_valid = 1'b0;
  logic [63:0] held_data = '0;

  always @(posedge clk) begin
    if (loc_valid && loc_ready) begin
      check(expect_report < report_limit, $sformatf("unexpected report %h", loc_data));
      check(loc_data == reports[expect_report][63:0],
            $sformatf("report %0d: %h, expected %h", expect_report, loc_data, reports[expect_report][63:0]));
      expect_report++;
    end
    if (held_valid && !(loc_valid && loc_data == held_data)) begin
      check(1'b0, "report word changed or withdrawn before it was taken");
    end
    held_valid <= loc_valid && !loc_ready;
    held_data <= loc_data;

    if (done_valid) begin
      check(report_event, "done without report event");
      check(expect_done < report_limit && done_user == reports[expect_done][68:65]
            && done_bank == reports[expect_done][64],
            $sformatf("done for user %0d bank %0d, expected user %0d bank %0d", done_user, done_bank,
                      reports[expect_done][68:65], reports[expect_done][64]));
      expect_done++;
      if (measuring && done_count > 1 && cycle - last_done_cycle > worst_interval) begin
        worst_interval = cycle - last_done_cycle;
      end
      last_done_cycle = cycle;
      done_count++;
    end else if (report_event) begin
      check(1'b0, "report event without done");
    end

    case (loc_mode)
      LOC_RANDOM: loc_ready <= $urandom % 2;
      LOC_BLOCKED: loc_ready <= cycle % 500 > 495;
      default: loc_ready <= 1'b1;
    endcase
  end

  // group feed, standing in for the scheduler and Gram unit
  logic [1:0] bank_busy = '0;
  bit abort_feed = 1'b0;
  int bank_waits = 0;
  int feed_handshakes = 0;
  int last_handshake = 0;
  int worst_group_interval = 0;

  int feed_total = 0;

  always @(posedge clk) begin
    if (g_valid && g_ready) begin
      feed_total++;
      feed_handshakes++;
      if (measuring && feed_handshakes > 2 && cycle - last_handshake > worst_group_interval) begin
        worst_group_interval = cycle - last_handshake;
      end
      last_handshake = cycle;
    end
  end

  // Inputs change at the falling edge, away from the gated clocks.
  task automatic feed(input int first, input int count, input int gap);
    for (int n = first; n < first + count && !abort_feed; n++) begin
      ctx_t ctx;
      int handshakes;
      ctx = groups[n][16*G_W +: CTX_W];
      if (gap > 0) begin
        repeat ($urandom % (gap + 1)) @(negedge clk);
      end
      while (ctx.group == 4'd0 && bank_busy[ctx.bank] && !abort_feed) begin
        bank_waits++;
        @(negedge clk);
      end
      if (abort_feed) begin
        break;
      end
      if (ctx.group == 4'd0) begin
        bank_busy[ctx.bank] = 1'b1;
      end
      handshakes = feed_total;
      g_valid = 1'b1;
      g_diag = groups[n][0 +: 4*G_W];
      g_off_re = groups[n][4*G_W +: 6*G_W];
      g_off_im = groups[n][10*G_W +: 6*G_W];
      g_ctx = ctx;
      do begin
        @(negedge clk);
      end while (feed_total == handshakes && !abort_feed);
      g_valid = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (done_valid) begin
      bank_busy[done_bank] = 1'b0;
    end
  end

  // coverage
  int interlock_waits = 0;
  int double_results = 0;
  int proj_stalls = 0;
  int queue_full_waits = 0;

  always @(posedge clk) begin
    if (!rst) begin
      interlock_waits += int'(u_score.queue_valid[0] && u_score.hazard);
      double_results += int'(&res_valid);
      proj_stalls += int'(u_proj.stall);
      queue_full_waits += int'(u_score.scan_finished && u_score.queue_two);
    end
  end

  // check both ROMs
  task automatic check_roms();
    logic [61:0] seen;
    seen = '0;
    for (int index = 0; index < 62; index++) begin
      rom_index = 6'(index);
      #0.1;
      check({rom_rank_m1, rom_scale, rom_matrix} == codebook[index],
            $sformatf("codebook entry %0d: %h, expected %h", index, {rom_rank_m1, rom_scale, rom_matrix},
                      codebook[index]));
    end
    for (int position = 0; position < 62; position++) begin
      order_position = 6'(position);
      #0.1;
      seen[order_index] = 1'b1;
      check(order_index < 62 && order_rank_m1 == codebook[order_index][51:50],
            $sformatf("issue order position %0d: index %0d rank %0d", position, order_index, order_rank_m1 + 1));
      check(position >= 12 || subsets[0][order_index], $sformatf("position %0d outside the first subset", position));
      check(position >= 32 || subsets[1][order_index], $sformatf("position %0d outside the second subset", position));
    end
    check(&seen, "issue order is no permutation");
  endtask

  // one access of the register file model, inputs set at the falling edge
  task automatic model_access(input logic read, input logic [5:0] raddr, input logic write, input logic [5:0] waddr,
                              input logic [63:0] wdata, input logic [63:0] wmask);
    @(negedge clk);
    model_ren = read;
    model_raddr = raddr;
    model_wen = write;
    model_waddr = waddr;
    model_wdata = wdata;
    model_wmask = wmask;
    @(negedge clk);
    model_ren = 1'b0;
    model_wen = 1'b0;
  endtask

  // check the register file model (bit mask, read hold, read and write of one word)
  task automatic check_model();
    model_access(1'b0, 6'd0, 1'b1, 6'd9, 64'h0123_4567_89ab_cdef, '1);
    model_access(1'b0, 6'd0, 1'b1, 6'd9, 64'hffff_0000_ffff_0000, 64'h00ff_00ff_00ff_00ff);
    model_access(1'b1, 6'd9, 1'b0, 6'd0, '0, '0);
    check(model_rdata == 64'h01ff_4500_89ff_cd00, $sformatf("register file model, masked write: %h", model_rdata));
    model_access(1'b0, 6'd9, 1'b1, 6'd10, 64'h5555, '1);
    check(model_rdata == 64'h01ff_4500_89ff_cd00, "register file model, data held while not read");
    model_access(1'b1, 6'd9, 1'b1, 6'd9, 64'h7777, '1);
    check(model_rdata == 64'h01ff_4500_89ff_cd00, "register file model, read and write of one word return the old word");
    model_access(1'b1, 6'd9, 1'b0, 6'd0, '0, '0);
    check(model_rdata == 64'h7777, "register file model, word written");
    model_access(1'b1, 6'd10, 1'b0, 6'd0, '0, '0);
    check(model_rdata == 64'h5555, "register file model, second word");
  endtask

  // wait until every unit is idle
  task automatic drain(input int reports_end, input string name);
    int start;
    bit idle;
    start = cycle;
    do begin
      @(negedge clk);
      idle = expect_report == reports_end && expect_done == reports_end && !g_valid
             && (direct_mode ? direct_step >= direct_length : expect_group_done())
             && pending_results[0].size() == 0 && pending_results[N_ENG-1].size() == 0;
    end while (!idle && cycle - start < SEGMENT_TIMEOUT);
    check(idle, $sformatf("%s: drained (%0d of %0d reports)", name, expect_report, reports_end));
    repeat (12) @(negedge clk);
    check(!u_proj.gate_enable && !u_score.gate_enable, $sformatf("%s: unit gates closed when idle", name));
  endtask

  int groups_end = 0;

  function automatic bit expect_group_done();
    return expect_group == groups_end && group_seen == 0;
  endfunction

  // run the segments
  initial begin
    int segment_count;
    $readmemh("segments.hex", segments);
    $readmemh("groups.hex", groups);
    $readmemh("candidates.hex", candidates);
    $readmemh("scores.hex", scores);
    $readmemh("reports.hex", reports);
    $readmemh("direct.hex", direct);
    $readmemh("codebook.hex", codebook);
    $readmemh("subsets.hex", subsets);
    $readmemh("counts.hex", counts);
    segment_count = int'(counts[0]);
    $display("tb: %0d segments, %0d groups, %0d reports", segment_count, counts[1], counts[2]);

    check_roms();
    check_model();
    $display("tb: ROMs and register file model checked, %0d passed, %0d failed", passed, failed);

    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int s = 0; s < segment_count; s++) begin
      logic [95:0] word;
      int kind;
      int group_count;
      int first_group;
      int report_count;
      int first_report;
      string name;
      word = segments[s];
      kind = int'(word[3:0]);
      group_count = int'(word[15:4]);
      first_group = int'(word[31:16]);
      report_count = int'(word[39:32]);
      first_report = int'(word[47:40]);
      engine_mode = int'(word[51:48]);
      loc_mode = int'(word[55:52]);
      name = $sformatf("segment %0d", s);
      expect_group = first_group;
      groups_end = first_group + group_count;
      expect_report = first_report;
      expect_done = first_report;
      report_limit = first_report + report_count;
      $display("tb: %s kind %0d, %0d groups, %0d reports, engines %0d, reports ready %0d at cycle %0d", name, kind,
               group_count, report_count, engine_mode, loc_mode, cycle);

      case (kind)
        KIND_DIRECT: begin
          direct_first = int'(word[95:80]);
          direct_length = int'(word[79:64]);
          direct_step = 0;
          results_sent = 0;
          direct_mode = 1'b1;
          drain(report_limit, name);
          direct_mode = 1'b0;
        end
        KIND_RESET: begin
          int reset_after;
          reset_after = int'(word[95:64]);
          fork
            feed(first_group, group_count, int'(word[63:56]));
            begin
              repeat (reset_after) @(negedge clk);
              abort_feed = 1'b1;
            end
          join
          rst = 1'b1;
          repeat (3) @(negedge clk);
          check(cand_valid == '0 && !loc_valid && !done_valid && !report_event,
                "valid outputs low three cycles into the reset");
          repeat (2) @(negedge clk);
          rst = 1'b0;
          abort_feed = 1'b0;
          g_valid = 1'b0;
          for (int k = 0; k < N_ENG; k++) begin
            pending_results[k].delete();
          end
          bank_busy = '0;
          expect_group = groups_end;
          group_seen = 0;
          group_mask = '0;
          expect_report = report_limit;
          expect_done = report_limit;
          repeat (3) @(negedge clk);
          drain(report_limit, name);
        end
        default: begin
          measuring = kind == KIND_THROUGHPUT;
          done_count = 0;
          feed_handshakes = 0;
          feed(first_group, group_count, int'(word[63:56]));
          drain(report_limit, name);
          if (kind == KIND_THROUGHPUT) begin
            $display("tb: largest report interval %0d cycles, largest group interval %0d cycles",
                     worst_interval, worst_group_interval);
            check(worst_interval > 0 && worst_interval <= THROUGHPUT_LIMIT,
                  $sformatf("62-candidate report interval %0d cycles, limit %0d", worst_interval,
                            THROUGHPUT_LIMIT));
          end
          measuring = 1'b0;
        end
      endcase
      $display("tb: %s done at cycle %0d, %0d passed, %0d failed", name, cycle, passed, failed);
    end

    check(expect_group == int'(counts[1]), "every group fed");
    $display("tb: coverage: %0d interlock waits, %0d double results, %0d projection stalls, %0d report queue waits, %0d bank waits",
             interlock_waits, double_results, proj_stalls, queue_full_waits, bank_waits);
    check(interlock_waits > 0 && double_results > 0 && proj_stalls > 0 && queue_full_waits > 0 && bank_waits > 0,
          "coverage of interlock, double results, stalls, a full report queue and bank waits");
    $display("tb: %0d candidates accepted, %0d results sent", accepted, results_sent);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
